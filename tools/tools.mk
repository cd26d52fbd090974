# tools and their command lines; the Makefile names only the variables and recipes below

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

TOOL_VERSIONS := $(shell for tool in $(SYNTH) $(PNR) $(EQUIV); do $$tool --version 2>/dev/null | head -1; done; $(SIM) --version 2>/dev/null | head -1)

# synthesis of one level: $(1) top, $(2) output folder, $(3) RTL, $(4) SDC, $(5) black boxes, $(6) parameters
define SYNTH_RUN
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_RTL='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_PARAMETERS='$(6)' \
	SYNTH_LIBS='$(SYNTH_LIBERTY)' SYNTH_LEFS='$(SYNTH_LEF)' \
	SYNTH_DONT_USE='$(REMOVED_CELLS)' SYNTH_THREADS='$(THREADS)' \
	$(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
	grep -E '^(Warning|Note|Error)' $(2)/synth.log | grep -v BASE-00 || true
endef

SYNTH_SETTINGS = $(SYNTH) tools/synth.tcl $(SYNTH_LIBERTY) $(SYNTH_LEF) $(REMOVED_CELLS) $(THREADS) CORE_PERIOD=$(CORE_PERIOD)
SYNTH_SCRIPTS := tools/synth.tcl

# ports of a level as a ports-only module: $(1) top, $(2) output .sv, $(3) RTL
define PORTS_RUN
	$(SYNTH) ports --top $(1) -o $(2).json $(3) > $(2).log 2>&1 || { cat $(2).log; exit 1; }
	$(PYTHON) scripts/port_stub.py $(2).json $(2) --module $(1)
endef

# equivalence of a level's netlist and its RTL, with scan held off and its outputs left out:
# $(1) top, $(2) level folder holding synth/, $(3) RTL, $(4) job template,
# $(5) netlist (default the synthesized one), $(6) work folder under $(2) (default equiv), $(7) black boxes
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# level's real folder and reads synth/ and equiv/ below it.
define EQUIV_RUN
	mkdir -p $(2)/$(or $(6),equiv)
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(abspath $(SYNTH_LIBERTY))) $(addprefix --blackbox ,$(7)) --remove-port scan_out \
	  --findings $(2)/$(or $(6),equiv)/findings.txt -o $(2)/$(or $(6),equiv)/ref.v $(3) > $(2)/$(or $(6),equiv)/ref.log 2>&1 || { cat $(2)/$(or $(6),equiv)/ref.log; exit 1; }
	$(PYTHON) tools/strip_ports.py $(or $(5),$(2)/synth/netlist.v) $(2)/$(or $(6),equiv)/netlist.v --top $(1) --port scan_out
	libraries=$$(for lib in $(SYNTH_LIBERTY); do printf "'%s', " "$$(realpath $$lib)"; done); \
	  sed -e "s|@LIBERTY@|$${libraries%, }|" -e "s|'equiv/|'$(or $(6),equiv)/|g" $(4) > $(2)/$(or $(6),equiv)/job.yaml
	cd "$$(realpath $(2))" && $(EQUIV) --config $(or $(6),equiv)/job.yaml > $(or $(6),equiv)/result.txt 2>&1; \
	  status=$$?; tail -3 $(or $(6),equiv)/result.txt; echo "equivalence exit $$status"; exit $$status
endef

# a layout database as DEF, for the removed-cell check
ODB_TO_DEF = ODB_FILE={odb} DEF_FILE={out} $(PNR) -no_init -exit -threads $(THREADS) tools/odb_to_def.tcl > {out}.log 2>&1

# four-state simulation, which exits non-zero on $fatal or a failed assertion: $(1) top, $(2) sources,
# $(3) plusargs, $(4) log; $(5) set when the sources hold cell models, whose timing is then left out
SIM_RUN = $(SIM) sim --threads $(THREADS) $(if $(5),-nospecify,-notimingchecks) --top $(1) $(2) $(3) > $(4) 2>&1

# place and route in batch, one script a stage
PNR_LAYOUT = $(PNR) -no_init -exit -threads $(THREADS)

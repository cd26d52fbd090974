THREADS := 8
PYTHON := python3
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

BUILD := build
KIT := $(BUILD)/kit
STDCELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

.PHONY: signoff equiv-top all kit synth-band synth-top synth check-removed equiv-band equiv-band-placed tool-versions FORCE
all: synth check-removed

# restricted kit

REMOVED_CELLS := $(shell sed -e 's/\#.*//' scripts/removed_cells.txt)
CORNERS := fast_1p32V_m40C fast_1p65V_m40C slow_1p08V_125C slow_1p35V_125C typ_1p20V_25C typ_1p50V_25C
KIT_SOURCES := $(foreach corner,$(CORNERS),$(STDCELL)/lib/sg13g2_stdcell_$(corner).lib) \
  $(STDCELL)/lef/sg13g2_stdcell.lef $(STDCELL)/lef/sg13g2_tech.lef \
  $(STDCELL)/verilog/sg13g2_stdcell.v $(STDCELL)/verilog/sg13g2_udp.v \
  $(STDCELL)/cdl/sg13g2_stdcell.cdl $(STDCELL)/spice/sg13g2_stdcell.spice
KIT_DONE := $(addprefix $(KIT)/,$(notdir $(KIT_SOURCES))) $(KIT)/kit_report.txt

kit: $(KIT_DONE)

$(KIT)/inputs.hash: FORCE
	@$(PYTHON) scripts/input_hash.py $@ scripts/restrict_kit.py scripts/removed_cells.txt $(KIT_SOURCES)

$(KIT_DONE) &: $(KIT)/inputs.hash
	$(PYTHON) scripts/restrict_kit.py --out $(KIT)

# views that synthesis reads: slow corner first, then the memories
SYNTH_LIBERTY := $(KIT)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
SYNTH_LEF := $(KIT)/sg13g2_tech.lef $(KIT)/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(SRAM)/lef/$(macro).lef)

include tools/tools.mk
-include flow/layout.mk
-include flow/backend.mk
-include tests/checks.mk

# the design descriptions list each level's RTL; the top reads the partition as ports alone
BAND_RTL := $(shell $(PYTHON) scripts/design_files.py designs/band_correlator.json)
TOP_RTL := $(shell $(PYTHON) scripts/design_files.py designs/vendome_corr.json --without designs/band_correlator.json)

# partition, flat, with TAPS at its RTL default

BAND := $(BUILD)/band_correlator
BAND_SDC := constraints/band_correlator.func.sdc
BAND_NETLIST := $(BAND)/synth/netlist.v

synth-band: $(BAND_NETLIST)
synth: synth-band synth-top

$(BAND)/synth/inputs.hash: FORCE | $(KIT_DONE)
	@$(PYTHON) scripts/input_hash.py $@ $(BAND_RTL) $(BAND_SDC) $(SYNTH_SCRIPTS) $(SYNTH_LIBERTY) $(SYNTH_LEF) \
	  --text '$(SYNTH_SETTINGS)' --text '$(TOOL_VERSIONS)'

$(BAND_NETLIST): $(BAND)/synth/inputs.hash
	$(call SYNTH_RUN,band_correlator,$(BAND)/synth,$(BAND_RTL),$(BAND_SDC),,)

# top, with the partition as a black box known by its ports alone

TOP := $(BUILD)/vendome_corr
TOP_SDC := constraints/vendome_corr.func.sdc
TOP_NETLIST := $(TOP)/synth/netlist.v
BAND_PORTS := $(TOP)/synth/band_correlator_ports.sv

synth-top: $(TOP_NETLIST)

$(TOP)/synth/band_inputs.hash: FORCE
	@$(PYTHON) scripts/input_hash.py $@ $(BAND_RTL) --text '$(TOOL_VERSIONS)'

$(BAND_PORTS): $(TOP)/synth/band_inputs.hash
	$(call PORTS_RUN,band_correlator,$@,$(BAND_RTL))

$(TOP)/synth/inputs.hash: FORCE $(BAND_PORTS) | $(KIT_DONE)
	@$(PYTHON) scripts/input_hash.py $@ $(TOP_RTL) $(BAND_PORTS) $(TOP_SDC) $(SYNTH_SCRIPTS) $(SYNTH_LIBERTY) $(SYNTH_LEF) \
	  --text '$(SYNTH_SETTINGS)' --text '$(TOOL_VERSIONS)'

$(TOP_NETLIST): $(TOP)/synth/inputs.hash
	$(call SYNTH_RUN,vendome_corr,$(TOP)/synth,$(TOP_RTL) $(BAND_PORTS),$(TOP_SDC),band_correlator,)

# equivalence of the top netlist with its RTL, the partitions as black boxes

equiv-top: $(TOP)/equiv/passed

$(TOP)/equiv/inputs.hash: FORCE
	@$(PYTHON) scripts/input_hash.py $@ $(TOP_RTL) $(BAND_PORTS) $(TOP_NETLIST) $(SYNTH_LIBERTY) tools/vendome_corr.equiv.yaml tools/strip_ports.py \
	  --text '$(TOOL_VERSIONS)'

$(TOP)/equiv/passed: $(TOP)/equiv/inputs.hash $(TOP_NETLIST)
	rm -f $@
	$(call EQUIV_RUN,vendome_corr,$(TOP),$(TOP_RTL) $(BAND_PORTS),tools/vendome_corr.equiv.yaml,,,band_correlator)
	touch $@

# equivalence of the partition netlist with its RTL

equiv-band: $(BAND)/equiv/passed

$(BAND)/equiv/inputs.hash: FORCE
	@$(PYTHON) scripts/input_hash.py $@ $(BAND_RTL) $(BAND_NETLIST) $(SYNTH_LIBERTY) tools/band_correlator.equiv.yaml tools/strip_ports.py \
	  --text '$(TOOL_VERSIONS)'

$(BAND)/equiv/passed: $(BAND)/equiv/inputs.hash $(BAND_NETLIST)
	rm -f $@
	$(call EQUIV_RUN,band_correlator,$(BAND),$(BAND_RTL),tools/band_correlator.equiv.yaml)
	touch $@

# equivalence of the last netlist of the flow through global placement and scan stitching, with scan held off

BAND_PLACED_NETLIST := $(BAND)/equiv_placed/stitched.v

$(BAND_PLACED_NETLIST): $(BUILD)/band_correlator/layout/stitched.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	INPUT_DB=$< OUTPUT_NETLIST=$@ $(PNR_LAYOUT) scripts/write_netlist.tcl > $(@D)/write.log 2>&1 || { tail -20 $(@D)/write.log; exit 1; }

equiv-band-placed: $(BAND_PLACED_NETLIST)
	$(call EQUIV_RUN,band_correlator,$(BAND),$(BAND_RTL),tools/band_correlator.equiv.yaml,$(BAND_PLACED_NETLIST),equiv_placed)

# no removed cell in any saved netlist, DEF or database of the flow
# Only the flow's folders are searched: the sign-off command's own output folders are not
# checkpoints of the flow. Synthesis stages, references and copies of tests/ (whose bad cases
# must fail) are left out too.

SAVED_FOLDERS := $(BAND) $(TOP) $(BUILD)/checks $(BUILD)/flat_timing $(BUILD)/handoff
SAVED := $(shell find -L $(SAVED_FOLDERS) -type f \( -name '*.v' -o -name '*.v.gz' -o -name '*.def' -o -name '*.def.gz' -o -name '*.odb' \) \
  -not -path '$(KIT)/*' -not -path '*/stages/*' -not -path '*/equiv/ref.v' -not -path '*/tests/*' 2>/dev/null | sort)

check-removed:
	$(PYTHON) scripts/check_removed_cells.py --odb-to-def '$(ODB_TO_DEF)' $(SAVED)

tool-versions:
	@printf '%s\n' $(TOOL_VERSIONS)

# early sign-off of each level's constraints, on its netlist unless the layout names a placed view

EARLY_BAND_INPUT ?= $(BAND_NETLIST)
EARLY_TOP_INPUT ?= $(TOP_NETLIST)
.PHONY: early-band early-top

early-band: $(EARLY_BAND_INPUT)
	signoff run signoff/band_correlator.toml --early $(EARLY_BAND_INPUT) --out $(KIT)/early-band_correlator

early-top: $(EARLY_TOP_INPUT)
	signoff run signoff/vendome_corr.toml --early $(EARLY_TOP_INPUT) --out $(KIT)/early-vendome_corr

# sizing record: the partition at each accepted tap count, outside the flow
taps-sweep: | $(KIT_DONE)
	$(call SYNTH_RUN,band_correlator,$(BAND)/taps7,$(BAND_RTL),$(BAND_SDC),,TAPS=7)
	$(call SYNTH_RUN,band_correlator,$(BAND)/taps9,$(BAND_RTL),$(BAND_SDC),,TAPS=9)
	$(call SYNTH_RUN,band_correlator,$(BAND)/taps11,$(BAND_RTL),$(BAND_SDC),,TAPS=11)
	grep -h FLOW-040 $(BAND)/taps*/synth.log

# hand-off views of each level, from its final database, with a manifest
HANDOFF := $(BUILD)/handoff

# The SPEF of each corner is the final extraction with its *C_UNIT line
# scaled, the same scaling that flow/corners.tcl gives the routed design's
# timing and the abstract views, so the SPEF matches the Liberty of its corner.
HANDOFF_SCALE_slow := 1.12
HANDOFF_SCALE_typ := 1.0
HANDOFF_SCALE_fast := 0.88

# $(1) level
define HANDOFF_LEVEL
	mkdir -p $(HANDOFF)/$(1)
	cp -p $(BUILD)/$(1)/backend/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp -p $(BUILD)/$(1)/backend/final.v $(HANDOFF)/$(1)/$(1).v
	cp -p $(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,slow typ fast,$(BUILD)/$(1)/abstract/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	cp -p constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF)/$(1)/
	for pair in $(foreach corner,slow typ fast,$(corner):$(HANDOFF_SCALE_$(corner))); do \
	  corner=$${pair%:*}; scale=$${pair#*:}; \
	  sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(BUILD)/$(1)/backend/final.spef > $(HANDOFF)/$(1)/$(1)_$$corner.spef; \
	  grep -qx "\*C_UNIT $$scale PF" $(HANDOFF)/$(1)/$(1)_$$corner.spef \
	    || { echo "$(1): no *C_UNIT 1 PF line in final.spef"; exit 1; }; \
	done
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/$(1) --level $(1) --build $(BUILD)
	$(PYTHON) scripts/check_abstract_metal.py $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).gds --top $(1) \
	  --layer-map $(BACKEND_LAYER_MAP) > $(HANDOFF)/$(1)/abstract_metal.txt || { cat $(HANDOFF)/$(1)/abstract_metal.txt; exit 1; }
	tail -1 $(HANDOFF)/$(1)/abstract_metal.txt
endef

handoff: backend-band backend-top check-abstract-metal-case
	rm -rf $(HANDOFF)
	$(call HANDOFF_LEVEL,band_correlator)
	$(call HANDOFF_LEVEL,vendome_corr)
	mkdir -p $(HANDOFF)/kit
	cp -p scripts/restrict_kit.py scripts/removed_cells.txt $(HANDOFF)/kit/
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/kit --level kit

.PHONY: handoff

# every level rebuilt to GDS, signed off whole and checked, with the thread
# count pinned; RECORD=1 renews the sign-off figures in runs/signoff.csv
SIGNOFF_THREADS := $(THREADS)

signoff:
	THREADS=$(SIGNOFF_THREADS) RECORD=$(RECORD) bash scripts/full_signoff.sh

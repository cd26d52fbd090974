THREADS := 8
PYTHON := python3
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

BUILD := build

# The grade that the layout closes at: clk_core's period in ns, which every constraint file
# reads. Revision 2 has one layout a level, closed at the fast grade of 160 MHz and signed
# off at both grades (each sign-off configuration sets the period of its own grade).
CORE_PERIOD ?= 6.25
export CORE_PERIOD

# The grades that the checks and the hand-off serve, by clk_core's period, with the suffix
# of each grade's sign-off configuration and record. GRADE picks the one that a check times.
GRADES := standard fast
GRADE_PERIOD_standard := 7.272
GRADE_PERIOD_fast := 6.25
GRADE_SUFFIX_standard :=
GRADE_SUFFIX_fast := _160
GRADE ?= fast
GRADE_PERIOD = $(or $(GRADE_PERIOD_$(GRADE)),$(error GRADE is standard or fast, not '$(GRADE)'))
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
# EARLY_GRADE picks the configurations: standard (7.272 ns) or fast (6.25 ns).

EARLY_BAND_INPUT ?= $(BAND_NETLIST)
EARLY_TOP_INPUT ?= $(TOP_NETLIST)
EARLY_GRADE ?= standard
EARLY_SUFFIX_standard :=
EARLY_SUFFIX_fast := _160
EARLY_SUFFIX = $(if $(filter standard fast,$(EARLY_GRADE)),$(EARLY_SUFFIX_$(EARLY_GRADE)),$(error EARLY_GRADE must be standard or fast))
.PHONY: early-band early-top

early-band: $(EARLY_BAND_INPUT)
	signoff run signoff/band_correlator$(EARLY_SUFFIX).toml --early $(EARLY_BAND_INPUT) --out $(KIT)/early-band_correlator$(EARLY_SUFFIX)

early-top: $(EARLY_TOP_INPUT)
	signoff run signoff/vendome_corr$(EARLY_SUFFIX).toml --early $(EARLY_TOP_INPUT) --out $(KIT)/early-vendome_corr$(EARLY_SUFFIX)

# sizing record: the partition at each accepted tap count, outside the flow
taps-sweep: | $(KIT_DONE)
	$(call SYNTH_RUN,band_correlator,$(BAND)/taps7,$(BAND_RTL),$(BAND_SDC),,TAPS=7)
	$(call SYNTH_RUN,band_correlator,$(BAND)/taps9,$(BAND_RTL),$(BAND_SDC),,TAPS=9)
	$(call SYNTH_RUN,band_correlator,$(BAND)/taps11,$(BAND_RTL),$(BAND_SDC),,TAPS=11)
	grep -h FLOW-040 $(BAND)/taps*/synth.log

# hand-off views of each level, from its final database, with a manifest
# The SPEF of each corner is the extraction that sign-off timed, with its
# capacitance already scaled for the corner, so the handed-off files time
# the macro as it was signed off.
HANDOFF := $(BUILD)/handoff
HANDOFF_RECORD ?= $(BUILD)/signoff
HANDOFF_CORNER_slow := slow_1p08V_125C
HANDOFF_CORNER_typ := typ_1p20V_25C
HANDOFF_CORNER_fast := fast_1p32V_m40C
HANDOFF_MEMORY_slow := slow_1p08V_125C
HANDOFF_MEMORY_typ := typ_1p20V_25C
HANDOFF_MEMORY_fast := fast_1p32V_m55C

# The folder under build/ that each level is handed off from, and its sign-off
# record of each grade: $(1) level, $(2) grade
HANDOFF_FROM_band_correlator := band_correlator
HANDOFF_FROM_vendome_corr := vendome_corr
HANDOFF_RECORD_OF = $(HANDOFF_RECORD)/$(HANDOFF_FROM_$(1))$(GRADE_SUFFIX_$(2))

# Both grades time one layout on one extraction, so the SPEF and the timing
# views are handed off from the record of the grade that the layout closes
# at, and the other grade's extraction must match it.
HANDOFF_VIEW_GRADE := fast

# $(1) level
define HANDOFF_LEVEL
	mkdir -p $(HANDOFF)/$(1)
	cp -p $(BUILD)/$(HANDOFF_FROM_$(1))/backend/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp -p $(BUILD)/$(HANDOFF_FROM_$(1))/backend/final.v $(HANDOFF)/$(1)/$(1).v
	cp -p $(BUILD)/$(HANDOFF_FROM_$(1))/abstract/$(1).lef $(call HANDOFF_VIEWS_OF,$(1)) $(HANDOFF)/$(1)/
	cp -p $(call HANDOFF_SDC_OF,$(1)) $(HANDOFF)/$(1)/
	$(foreach corner,slow typ fast,cp -p $(call HANDOFF_RECORD_OF,$(1),$(HANDOFF_VIEW_GRADE))/parasitics/$(HANDOFF_CORNER_$(corner)).spef \
	  $(HANDOFF)/$(1)/$(1)_$(corner).spef;)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/$(1) --level $(1) --build $(BUILD) --record $(HANDOFF_RECORD) --source $(HANDOFF_FROM_$(1)) \
	  --extraction $(HANDOFF_FROM_$(1))$(GRADE_SUFFIX_$(HANDOFF_VIEW_GRADE)) \
	  --same-extraction $(foreach grade,$(filter-out $(HANDOFF_VIEW_GRADE),$(GRADES)),$(HANDOFF_FROM_$(1))$(GRADE_SUFFIX_$(grade)))
	$(PYTHON) scripts/check_abstract_metal.py $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).gds --top $(1) \
	  --layer-map $(BACKEND_LAYER_MAP) > $(HANDOFF)/$(1)/abstract_metal.txt || { cat $(HANDOFF)/$(1)/abstract_metal.txt; exit 1; }
	tail -1 $(HANDOFF)/$(1)/abstract_metal.txt
endef


# constraints of each mode at each corner, as plain SDC
# The project's constraints count the port budgets from the register nearest
# each clock's mean arrival, which sign-off picks in a session of one corner
# on its own extraction and Liberty. Each mode is therefore written once a
# corner from those same inputs. In a trial on the flow's own extraction
# (with the Liberty revision that sign-off read before 1.2) other registers
# were picked, which moved the partition's setup by up to 5.5 ps.
# The files are written in OpenROAD from the final DEF, as sign-off reads the
# layout in OpenROAD. The router's own session measures the arrivals through
# public commands alone, and on the layouts of 1.2 it picked other registers
# than sign-off at the typical corner (partition 3.8 ps and top 3.3 ps off
# sign-off's setup), while OpenROAD picked sign-off's own.
HANDOFF_SDC := $(BUILD)/handoff_sdc
STA ?= sta

# $(1) level; the files of the fast grade carry the suffix of its configuration
HANDOFF_SDC_OF = $(foreach grade,$(GRADES),$(foreach corner,slow typ fast,$(foreach mode,func shift, \
  $(HANDOFF_SDC)/$(1)/$(1)$(GRADE_SUFFIX_$(grade))_$(corner).$(mode).sdc)))
HANDOFF_SDC_FILES := $(call HANDOFF_SDC_OF,band_correlator) $(call HANDOFF_SDC_OF,vendome_corr)

# Liberty as sign-off reads it, the restricted kit's at each corner: $(1)
# corner, $(2) level, $(3) folder of the partition's views (default the back
# end's)
HANDOFF_LIBERTY = $(KIT)/sg13g2_stdcell_$(HANDOFF_CORNER_$(1)).lib \
  $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_$(HANDOFF_MEMORY_$(1)).lib) \
  $(if $(filter vendome_corr,$(2)),$(or $(3),$(ABSTRACT_BAND))/band_correlator_$(1).lib)
HANDOFF_MACRO_LEFS = $(LAYOUT_MACRO_LEFS) $(if $(filter vendome_corr,$(1)),$(ABSTRACT_BAND)/band_correlator.lef)

# $(1) level, $(2) grade
define HANDOFF_RECORD_RULE
$(HANDOFF_SDC)/$(1)/record$(GRADE_SUFFIX_$(2)).hash: FORCE
	@$(PYTHON) scripts/input_hash.py $$@ $(call HANDOFF_RECORD_OF,$(1),$(2))/report.json \
	  $(foreach corner,slow typ fast,$(call HANDOFF_RECORD_OF,$(1),$(2))/parasitics/$(HANDOFF_CORNER_$(corner)).spef)
endef
$(foreach level,band_correlator vendome_corr,$(foreach grade,$(GRADES),$(eval $(call HANDOFF_RECORD_RULE,$(level),$(grade)))))

# the check that a record was made on this layout: $(1) level, $(2) grade
HANDOFF_RECORD_CHECK = $(PYTHON) scripts/check_handoff_sdc.py --level $(1) --grade $(2) \
  --record $(call HANDOFF_RECORD_OF,$(1),$(2))/report.json --build $(BUILD) --source $(HANDOFF_FROM_$(1))

# $(1) level, $(2) mode, $(3) corner, $(4) grade; each grade is written on its own record
define HANDOFF_SDC_RULE
$(HANDOFF_SDC)/$(1)/$(1)$(GRADE_SUFFIX_$(4))_$(3).$(2).sdc: $(BUILD)/$(HANDOFF_FROM_$(1))/backend/final.def \
  $(HANDOFF_SDC)/$(1)/record$(GRADE_SUFFIX_$(4)).hash constraints/$(1).$(2).sdc scripts/write_handoff_sdc.tcl scripts/check_handoff_sdc.py
	@mkdir -p $$(@D)
	@$(call HANDOFF_RECORD_CHECK,$(1),$(4))
	CORE_PERIOD=$(GRADE_PERIOD_$(4)) CORNERS=$(3) TECH_LEF=$(LAYOUT_TECH_LEF) CELL_LEF=$(LAYOUT_CELL_LEF) \
	  MACRO_LEFS='$(call HANDOFF_MACRO_LEFS,$(1))' SLOW_LIBS='$(call HANDOFF_LIBERTY,slow,$(1))' \
	  TYP_LIBS='$(call HANDOFF_LIBERTY,typ,$(1))' FAST_LIBS='$(call HANDOFF_LIBERTY,fast,$(1))' \
	  THREADS=$(THREADS) INPUT_DEF=$(BUILD)/$(HANDOFF_FROM_$(1))/backend/final.def \
	  SPEF=$(call HANDOFF_RECORD_OF,$(1),$(4))/parasitics/$(HANDOFF_CORNER_$(3)).spef \
	  SDC=constraints/$(1).$(2).sdc OUTPUT_SDC=$$@ $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/write_handoff_sdc.tcl \
	  > $$(basename $$@).log 2>&1 \
	  || { rm -f $$@; tail -20 $$(basename $$@).log; exit 1; }
endef
$(foreach level,band_correlator vendome_corr,$(foreach mode,func shift,$(foreach corner,slow typ fast,$(foreach grade,$(GRADES), \
  $(eval $(call HANDOFF_SDC_RULE,$(level),$(mode),$(corner),$(grade)))))))

# timing views of each mode at each corner, on sign-off's extraction
# The back end writes each level's views on the flow's own extraction, and
# the top's layout reads the partition's from there. On the top of the
# release run of 1.2 that extraction gave a net beside a partition 27% more
# capacitance than sign-off's (coupling to the partition's blocked metal), and
# the views read up to 100.7 ps less slack than flat timing on sign-off's
# inputs. The handed-off views are therefore written again, one session a
# corner, from the final database on sign-off's extraction of that corner;
# the top's read the partition's handed-off views.
HANDOFF_VIEWS := $(BUILD)/handoff_views
HANDOFF_CAPACITANCE_slow := 1.12
HANDOFF_CAPACITANCE_typ := 1
HANDOFF_CAPACITANCE_fast := 0.88
HANDOFF_VIEW_func = $(1)_$(2).lib
HANDOFF_VIEW_shift = $(1)_shift_$(2).lib
HANDOFF_VIEW_SDC_func := views.sdc
HANDOFF_VIEW_SDC_shift := views.shift.sdc

# $(1) level
HANDOFF_VIEWS_OF = $(foreach corner,slow typ fast,$(foreach mode,func shift,$(HANDOFF_VIEWS)/$(1)/$(call HANDOFF_VIEW_$(mode),$(1),$(corner))))

# $(1) level, $(2) mode, $(3) corner; the top reads the partition's view of
# the same mode and corner
define HANDOFF_VIEW_RULE
$(HANDOFF_VIEWS)/$(1)/$(call HANDOFF_VIEW_$(2),$(1),$(3)): $(BUILD)/$(HANDOFF_FROM_$(1))/backend/final.odb \
  $(HANDOFF_SDC)/$(1)/record$(GRADE_SUFFIX_$(HANDOFF_VIEW_GRADE)).hash \
  $(BUILD)/$(HANDOFF_FROM_$(1))/abstract/$(HANDOFF_VIEW_SDC_$(2)) scripts/handoff_views.tcl \
  $(if $(filter vendome_corr,$(1)),$(HANDOFF_VIEWS)/band_correlator/$(call HANDOFF_VIEW_$(2),band_correlator,$(3)))
	@mkdir -p $$(@D)
	@$(call HANDOFF_RECORD_CHECK,$(1),$(HANDOFF_VIEW_GRADE))
	CORE_PERIOD=$(GRADE_PERIOD_$(HANDOFF_VIEW_GRADE)) CORNERS=$(3) TECH_LEF=$(LAYOUT_TECH_LEF) CELL_LEF=$(LAYOUT_CELL_LEF) \
	  MACRO_LEFS='$(call HANDOFF_MACRO_LEFS,$(1))' $(call HANDOFF_VIEW_LIBS,$(1),$(2),$(3)) THREADS=$(THREADS) \
	  INPUT_DB=$(BUILD)/$(HANDOFF_FROM_$(1))/backend/final.odb \
	  SPEF=$(call HANDOFF_RECORD_OF,$(1),$(HANDOFF_VIEW_GRADE))/parasitics/$(HANDOFF_CORNER_$(3)).spef \
	  CAPACITANCE_SCALE=$(HANDOFF_CAPACITANCE_$(3)) \
	  SDC=$(BUILD)/$(HANDOFF_FROM_$(1))/abstract/$(HANDOFF_VIEW_SDC_$(2)) LIBRARY_NAME=$$(basename $$(@F)) OUTPUT_LIB=$$@ \
	  $(PNR_LAYOUT) scripts/handoff_views.tcl > $$(basename $$@).log 2>&1 || { rm -f $$@; tail -20 $$(basename $$@).log; exit 1; }
endef

# $(1) level, $(2) mode, $(3) corner: the corner's Liberty, and at the top the
# partition's handed-off view of that mode
HANDOFF_VIEW_LIBS = $(shell echo $(3) | tr a-z A-Z)_LIBS='$(call HANDOFF_LIBERTY,$(3),band_correlator) \
  $(if $(filter vendome_corr,$(1)),$(HANDOFF_VIEWS)/band_correlator/$(call HANDOFF_VIEW_$(2),band_correlator,$(3)))'

$(foreach level,band_correlator vendome_corr,$(foreach mode,func shift,$(foreach corner,slow typ fast, \
  $(eval $(call HANDOFF_VIEW_RULE,$(level),$(mode),$(corner))))))

# The handed-off files of each mode and corner, each read alone in a fresh
# session with the handed-off netlist and SPEF, must give sign-off's worst
# setup and hold slack within 1 ps. At the top the partition is read through
# the view that sign-off read, the back end's, since the handed-off one is on
# sign-off's extraction and moves the reset checks at the partition's pins
# (5.7 ps of the top's shift setup at the slow corner in the release run of
# 1.2); the view check judges the handed-off views. The sessions run in
# OpenSTA, the timer that sign-off uses. The router's timer takes the early
# clock arrival of an output's reference register for setup where OpenSTA
# takes the late one, which gave 73 ps less setup on the same inputs.
HANDOFF_CHECK := $(BUILD)/handoff_check

# $(1) level, $(2) mode, $(3) corner, $(4) SDC, $(5) log
HANDOFF_TIMING = DESIGN=$(1) MODE=$(2) CORNER=$(HANDOFF_CORNER_$(3)) NETLIST=$(HANDOFF)/$(1)/$(1).v SDC=$(4) \
  SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef LIBS='$(call HANDOFF_LIBERTY,$(3),$(1))' \
  $(STA) -no_init -exit -threads 1 scripts/handoff_sdc_timing.tcl > $(5) 2>&1 || { tail -5 $(5); exit 1; }

# $(1) level, $(2) mode, $(3) corner, $(4) grade
define HANDOFF_CHECK_RULE
$(HANDOFF_CHECK)/$(1)$(GRADE_SUFFIX_$(4))/$(2)_$(3).log: handoff-files scripts/handoff_sdc_timing.tcl
	@mkdir -p $$(@D)
	$(call HANDOFF_TIMING,$(1),$(2),$(3),$(HANDOFF)/$(1)/$(1)$(GRADE_SUFFIX_$(4))_$(3).$(2).sdc,$$@)
endef

HANDOFF_CHECK_LOGS :=
$(foreach level,band_correlator vendome_corr,$(foreach corner,slow typ fast,$(foreach mode,func shift,$(foreach grade,$(GRADES), \
  $(eval $(call HANDOFF_CHECK_RULE,$(level),$(mode),$(corner),$(grade))) \
  $(eval HANDOFF_CHECK_LOGS += $(HANDOFF_CHECK)/$(level)$(GRADE_SUFFIX_$(grade))/$(mode)_$(corner).log)))))

.PHONY: check-handoff-sdc check-handoff-sdc-case

# The case leaves the early derate out of the partition's functional
# constraints at the fast corner, which must fail on slack.
HANDOFF_CASE := $(HANDOFF_CHECK)/case
check-handoff-sdc-case: handoff-files
	@mkdir -p $(HANDOFF_CASE)
	grep -v '^set_timing_derate -early ' $(HANDOFF)/band_correlator/band_correlator_fast.func.sdc > $(HANDOFF_CASE)/band_correlator_fast.func.sdc
	@test $$(wc -l < $(HANDOFF)/band_correlator/band_correlator_fast.func.sdc) -eq $$(( $$(wc -l < $(HANDOFF_CASE)/band_correlator_fast.func.sdc) + 1 ))
	$(call HANDOFF_TIMING,band_correlator,func,fast,$(HANDOFF_CASE)/band_correlator_fast.func.sdc,$(HANDOFF_CASE)/func_fast.log)
	@! $(call HANDOFF_RECORD_CHECK,band_correlator,standard) --logs $(HANDOFF_CASE) --modes func --corners fast \
	  > $(HANDOFF_CASE)/result.txt 2>&1 \
	  && grep -q 'band_correlator standard func fast .*signed off' $(HANDOFF_CASE)/result.txt \
	  || { cat $(HANDOFF_CASE)/result.txt; echo 'the check passed constraints without their early derate'; exit 1; }
	@grep 'check_handoff_sdc:' $(HANDOFF_CASE)/result.txt
	@echo 'the check turns down constraints without their early derate'

check-handoff-sdc: check-handoff-sdc-case $(HANDOFF_CHECK_LOGS)
	@status=0; $(foreach level,band_correlator vendome_corr,$(foreach grade,$(GRADES), \
	  $(call HANDOFF_RECORD_CHECK,$(level),$(grade)) --logs $(HANDOFF_CHECK)/$(level)$(GRADE_SUFFIX_$(grade)) || status=1;)) \
	  exit $$status

# the files, then the checks that read them
handoff-files: backend-band backend-top check-abstract-metal-case $(HANDOFF_SDC_FILES) \
  $(foreach level,band_correlator vendome_corr,$(foreach grade,$(GRADES),$(HANDOFF_SDC)/$(level)/record$(GRADE_SUFFIX_$(grade)).hash)) \
  $(call HANDOFF_VIEWS_OF,band_correlator) $(call HANDOFF_VIEWS_OF,vendome_corr)
	@$(foreach level,band_correlator vendome_corr,$(foreach grade,$(GRADES),$(call HANDOFF_RECORD_CHECK,$(level),$(grade)) &&)) true
	rm -rf $(HANDOFF)
	$(call HANDOFF_LEVEL,band_correlator)
	$(call HANDOFF_LEVEL,vendome_corr)
	mkdir -p $(HANDOFF)/kit
	cp -p scripts/restrict_kit.py scripts/removed_cells.txt $(HANDOFF)/kit/
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/kit --level kit

# pins and obstructions of each handed-off LEF against those of release 1.3
# The references in tests/lef_shapes are cut from release 1.3's handed-off
# LEFs by make lef-shapes-release13. Antenna figures follow the wiring inside
# and are left out. The case moves one pin shape by 5 nm, which must fail.
LEF_SHAPES = sed -n '/^  PIN /,/^END $(1)$$/p' $(2) | grep -v '^ *ANTENNA' > $(3)
LEF_REFERENCE := tests/lef_shapes
# the build/ of a checkout of release 1.3 (commit bee9444) after its make handoff
RELEASE13_BUILD ?=
LEF_CHECK := $(HANDOFF_CHECK)/lef

.PHONY: check-handoff-lef lef-shapes-release13

lef-shapes-release13:
	@test -n '$(RELEASE13_BUILD)' || { echo 'set RELEASE13_BUILD to the build folder of release 1.3 after its hand-off'; exit 1; }
	@mkdir -p $(LEF_REFERENCE)
	$(foreach level,band_correlator vendome_corr, \
	  $(call LEF_SHAPES,$(level),$(RELEASE13_BUILD)/handoff/$(level)/$(level).lef,$(LEF_REFERENCE)/$(level).shapes);)

# $(1) level
define LEF_CHECK_LEVEL
	$(call LEF_SHAPES,$(1),$(HANDOFF)/$(1)/$(1).lef,$(LEF_CHECK)/$(1).shapes)
	@test -s $(LEF_CHECK)/$(1).shapes && test -s $(LEF_REFERENCE)/$(1).shapes \
	  || { echo '$(1): no pins read from the handed-off LEF or the reference'; exit 1; }
	@awk '/^  PIN / { pin = 1 } pin && /^ *RECT / && !moved { value = $$2; sub(value, value + 0.005); moved = 1 } { print }' \
	  $(HANDOFF)/$(1)/$(1).lef > $(LEF_CHECK)/$(1)_moved.lef
	@! cmp -s $(HANDOFF)/$(1)/$(1).lef $(LEF_CHECK)/$(1)_moved.lef || { echo '$(1): the case moved no pin'; exit 1; }
	@$(call LEF_SHAPES,$(1),$(LEF_CHECK)/$(1)_moved.lef,$(LEF_CHECK)/$(1)_moved.shapes)
	@! cmp -s $(LEF_REFERENCE)/$(1).shapes $(LEF_CHECK)/$(1)_moved.shapes || { echo '$(1): the LEF check passed a moved pin'; exit 1; }
	@cmp -s $(LEF_REFERENCE)/$(1).shapes $(LEF_CHECK)/$(1).shapes \
	  || { diff $(LEF_REFERENCE)/$(1).shapes $(LEF_CHECK)/$(1).shapes | head; \
	       echo '$(1): the handed-off LEF differs from that of release 1.3 in pins or obstructions'; exit 1; }
	@echo "$(1): LEF equal to release 1.3's in $$(grep -c '^  PIN ' $(LEF_CHECK)/$(1).shapes) pins and obstructions, and a pin moved by 5 nm fails"
endef

check-handoff-lef: handoff-files
	@mkdir -p $(LEF_CHECK)
	$(call LEF_CHECK_LEVEL,band_correlator)
	$(call LEF_CHECK_LEVEL,vendome_corr)

handoff: handoff-files check-handoff-lef check-handoff-sdc check-views

.PHONY: handoff handoff-files

# pictures of the layouts for the records, in 256 colours
MAGICK ?= magick
RECORD_PICTURES := runs/band_correlator_routed.png runs/vendome_corr_routed.png runs/vendome_corr_placed.png

runs/band_correlator_routed.png: $(BACKEND_BAND)/final.png
runs/vendome_corr_routed.png: $(BACKEND_TOP)/final.png
runs/vendome_corr_placed.png: $(LAYOUT_TOP)/placed.png
$(RECORD_PICTURES):
	$(MAGICK) $< -colors 256 PNG8:$@

pictures: $(RECORD_PICTURES)

.PHONY: pictures

# workload power of each sign-off configuration by group and by unit, from its own record of
# the same build, with the top's partitions at the partition's run of the same grade
POWER := $(BUILD)/power
POWER_CONFIGURATIONS := $(foreach grade,$(GRADES),band_correlator$(GRADE_SUFFIX_$(grade)) vendome_corr$(GRADE_SUFFIX_$(grade)))

$(POWER)/%.rst: FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/power_breakdown.py --level $(patsubst %$(GRADE_SUFFIX_fast),%,$*) --record $(BUILD)/signoff/$* \
	  $(if $(filter vendome_corr%,$*),--partition-record $(BUILD)/signoff/$(subst vendome_corr,band_correlator,$*)) \
	  --run "$(or $(RUN),build/signoff/$*)" > $@ || { rm -f $@; exit 1; }

power-breakdown: $(foreach name,$(POWER_CONFIGURATIONS),$(POWER)/$(name).rst)

.PHONY: power-breakdown

# every level rebuilt to GDS, signed off whole and checked, with the thread
# count pinned; RECORD=1 renews the sign-off figures in runs/signoff.csv
SIGNOFF_THREADS := $(THREADS)

signoff:
	THREADS=$(SIGNOFF_THREADS) RECORD=$(RECORD) bash scripts/full_signoff.sh

# project checks, after the netlists and folders that they read are named
-include tests/checks.mk

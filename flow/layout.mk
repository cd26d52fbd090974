# layout of the partition and the top, one database per stage

OPENROAD ?= openroad

LAYOUT_BAND := $(BUILD)/band_correlator/layout
LAYOUT_TOP := $(BUILD)/vendome_corr/layout
LAYOUT_BAND_NETLIST := $(BUILD)/band_correlator/synth/netlist.v
LAYOUT_TOP_NETLIST := $(BUILD)/vendome_corr/synth/netlist.v
LAYOUT_BAND_SDC := constraints/band_correlator.func.sdc
LAYOUT_TOP_SDC := constraints/vendome_corr.func.sdc
LAYOUT_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2

LAYOUT_TECH_LEF := $(KIT)/sg13g2_tech.lef
LAYOUT_CELL_LEF := $(KIT)/sg13g2_stdcell.lef
LAYOUT_MACRO_LEFS := $(foreach macro,$(MACROS),$(SRAM)/lef/$(macro).lef)
LAYOUT_LIBERTY := $(KIT)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
LAYOUT_KIT := $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEF) $(LAYOUT_MACRO_LEFS) $(LAYOUT_LIBERTY) flow/kit.tcl flow/settings.tcl

.PHONY: floorplan-band place-band abstract-band floorplan-top place-top ci-place-band
.PHONY: check-floorplan-cases check-floorplan-band check-floorplan-top

floorplan-band: $(LAYOUT_BAND)/grid.odb
place-band: $(LAYOUT_BAND)/placed.def $(LAYOUT_BAND)/placed.png
abstract-band: $(LAYOUT_BAND)/band_correlator.lef $(LAYOUT_BAND)/band_correlator_slow.lib
floorplan-top: $(LAYOUT_TOP)/grid.odb
place-top: $(LAYOUT_TOP)/placed.def $(LAYOUT_TOP)/placed.png
ci-place-band: $(LAYOUT_BAND)/global.odb

# early sign-off reads the placed partition
EARLY_BAND_INPUT := $(LAYOUT_BAND)/placed.def

# One stage: $(1) level folder, $(2) stage, $(3) script, $(4) design, $(5) netlist, $(6) SDC,
# $(7) input database, $(8) and $(9) the partition's LEF and Liberty at the top. The log is kept
# beside the stage's output.
define LAYOUT_RUN
	@echo 'layout $(2): $(3)'
	@cd $(1) && DESIGN='$(4)' NETLIST='$(abspath $(5))' SDC='$(abspath $(6))' \
	INPUT_DB='$(if $(7),$(abspath $(7)))' OUTPUT_DIR='$(abspath $(1))' \
	OUTPUT_DB='$(abspath $(1))/$(2).odb' OUTPUT_DEF='$(abspath $(1))/$(2).def' \
	TECH_LEF='$(abspath $(LAYOUT_TECH_LEF))' CELL_LEF='$(abspath $(LAYOUT_CELL_LEF))' \
	MACRO_LEFS='$(LAYOUT_MACRO_LEFS) $(abspath $(8))' SLOW_LIBS='$(abspath $(LAYOUT_LIBERTY) $(9))' \
	PLATFORM_DIR='$(LAYOUT_PLATFORM)' THREADS='$(THREADS)' \
	$(PNR_LAYOUT) $(abspath $(3)) > $(2).log 2>&1 || { tail -30 $(2).log; exit 1; }
endef

define LAYOUT_HASH
	@$(PYTHON) scripts/input_hash.py $@ $(1) $(LAYOUT_KIT) --text '$(TOOL_VERSIONS)' --text 'CORE_PERIOD=$(CORE_PERIOD)'
endef

# partition

$(LAYOUT_BAND)/floorplan.hash: FORCE $(LAYOUT_BAND_NETLIST)
	$(call LAYOUT_HASH,flow/band_floorplan.tcl $(LAYOUT_BAND_NETLIST) $(LAYOUT_BAND_SDC))

$(LAYOUT_BAND)/floorplan.odb: $(LAYOUT_BAND)/floorplan.hash
	$(call LAYOUT_RUN,$(LAYOUT_BAND),floorplan,flow/band_floorplan.tcl,band_correlator,$(LAYOUT_BAND_NETLIST),$(LAYOUT_BAND_SDC),,)

$(LAYOUT_BAND)/pins.hash: FORCE $(LAYOUT_BAND)/floorplan.odb
	$(call LAYOUT_HASH,flow/pins.tcl tests/lef_shapes/band_correlator.shapes $(LAYOUT_BAND)/floorplan.odb)

$(LAYOUT_BAND)/pins.odb: $(LAYOUT_BAND)/pins.hash $(LAYOUT_BAND)/floorplan.odb
	$(call LAYOUT_RUN,$(LAYOUT_BAND),pins,flow/pins.tcl,band_correlator,,,$(LAYOUT_BAND)/floorplan.odb,)

$(LAYOUT_BAND)/scan.hash: FORCE $(LAYOUT_BAND)/pins.odb
	$(call LAYOUT_HASH,flow/scan_swap.tcl $(LAYOUT_BAND)/pins.odb)

$(LAYOUT_BAND)/scan.odb: $(LAYOUT_BAND)/scan.hash $(LAYOUT_BAND)/pins.odb
	$(call LAYOUT_RUN,$(LAYOUT_BAND),scan,flow/scan_swap.tcl,band_correlator,,,$(LAYOUT_BAND)/pins.odb,)

$(LAYOUT_BAND)/grid.hash: FORCE $(LAYOUT_BAND)/scan.odb
	$(call LAYOUT_HASH,flow/power_grid.tcl $(LAYOUT_BAND)/scan.odb)

$(LAYOUT_BAND)/grid.odb: $(LAYOUT_BAND)/grid.hash $(LAYOUT_BAND)/scan.odb
	$(call LAYOUT_RUN,$(LAYOUT_BAND),grid,flow/power_grid.tcl,band_correlator,,,$(LAYOUT_BAND)/scan.odb,)

$(LAYOUT_BAND)/global.hash: FORCE $(LAYOUT_BAND)/grid.odb
	$(call LAYOUT_HASH,flow/global_place.tcl $(LAYOUT_BAND)/grid.odb $(LAYOUT_BAND_SDC))

$(LAYOUT_BAND)/global.odb: $(LAYOUT_BAND)/global.hash $(LAYOUT_BAND)/grid.odb
	$(call LAYOUT_RUN,$(LAYOUT_BAND),global,flow/global_place.tcl,band_correlator,,$(LAYOUT_BAND_SDC),$(LAYOUT_BAND)/grid.odb,)

$(LAYOUT_BAND)/stitched.hash: FORCE $(LAYOUT_BAND)/global.odb
	$(call LAYOUT_HASH,flow/scan_stitch.tcl $(LAYOUT_BAND)/global.odb)

$(LAYOUT_BAND)/stitched.odb: $(LAYOUT_BAND)/stitched.hash $(LAYOUT_BAND)/global.odb
	$(call LAYOUT_RUN,$(LAYOUT_BAND),stitched,flow/scan_stitch.tcl,band_correlator,,,$(LAYOUT_BAND)/global.odb,)

$(LAYOUT_BAND)/placed.hash: FORCE $(LAYOUT_BAND)/stitched.odb
	$(call LAYOUT_HASH,flow/detail_place.tcl $(LAYOUT_BAND)/stitched.odb $(LAYOUT_BAND_SDC))

$(LAYOUT_BAND)/placed.def: $(LAYOUT_BAND)/placed.hash $(LAYOUT_BAND)/stitched.odb
	$(call LAYOUT_RUN,$(LAYOUT_BAND),placed,flow/detail_place.tcl,band_correlator,,$(LAYOUT_BAND_SDC),$(LAYOUT_BAND)/stitched.odb,)

$(LAYOUT_BAND)/abstract.hash: FORCE $(LAYOUT_BAND)/placed.def
	$(call LAYOUT_HASH,flow/abstract.tcl $(LAYOUT_BAND)/placed.def $(LAYOUT_BAND_SDC))

$(LAYOUT_BAND)/band_correlator.lef $(LAYOUT_BAND)/band_correlator_slow.lib &: $(LAYOUT_BAND)/abstract.hash $(LAYOUT_BAND)/placed.def
	$(call LAYOUT_RUN,$(LAYOUT_BAND),abstract,flow/abstract.tcl,band_correlator,,$(LAYOUT_BAND_SDC),$(LAYOUT_BAND)/placed.odb,,)

# top, with the placed partition's abstract

LAYOUT_BAND_ABSTRACT := $(LAYOUT_BAND)/band_correlator.lef
LAYOUT_BAND_TIMING := $(LAYOUT_BAND)/band_correlator_slow.lib

$(LAYOUT_TOP)/floorplan.hash: FORCE $(LAYOUT_TOP_NETLIST) $(LAYOUT_BAND_ABSTRACT)
	$(call LAYOUT_HASH,flow/top_floorplan.tcl $(LAYOUT_TOP_NETLIST) $(LAYOUT_TOP_SDC) $(LAYOUT_BAND_ABSTRACT))

$(LAYOUT_TOP)/floorplan.odb: $(LAYOUT_TOP)/floorplan.hash
	$(call LAYOUT_RUN,$(LAYOUT_TOP),floorplan,flow/top_floorplan.tcl,vendome_corr,$(LAYOUT_TOP_NETLIST),$(LAYOUT_TOP_SDC),,$(LAYOUT_BAND_ABSTRACT),$(LAYOUT_BAND_TIMING))

$(LAYOUT_TOP)/pins.hash: FORCE $(LAYOUT_TOP)/floorplan.odb
	$(call LAYOUT_HASH,flow/pins.tcl tests/lef_shapes/vendome_corr.shapes $(LAYOUT_TOP)/floorplan.odb)

$(LAYOUT_TOP)/pins.odb: $(LAYOUT_TOP)/pins.hash $(LAYOUT_TOP)/floorplan.odb
	$(call LAYOUT_RUN,$(LAYOUT_TOP),pins,flow/pins.tcl,vendome_corr,,,$(LAYOUT_TOP)/floorplan.odb,$(LAYOUT_BAND_ABSTRACT),$(LAYOUT_BAND_TIMING))

$(LAYOUT_TOP)/scan.hash: FORCE $(LAYOUT_TOP)/pins.odb
	$(call LAYOUT_HASH,flow/scan_swap.tcl $(LAYOUT_TOP)/pins.odb)

$(LAYOUT_TOP)/scan.odb: $(LAYOUT_TOP)/scan.hash $(LAYOUT_TOP)/pins.odb
	$(call LAYOUT_RUN,$(LAYOUT_TOP),scan,flow/scan_swap.tcl,vendome_corr,,,$(LAYOUT_TOP)/pins.odb,$(LAYOUT_BAND_ABSTRACT),$(LAYOUT_BAND_TIMING))

$(LAYOUT_TOP)/grid.hash: FORCE $(LAYOUT_TOP)/scan.odb
	$(call LAYOUT_HASH,flow/power_grid.tcl $(LAYOUT_TOP)/scan.odb)

$(LAYOUT_TOP)/grid.odb: $(LAYOUT_TOP)/grid.hash $(LAYOUT_TOP)/scan.odb
	$(call LAYOUT_RUN,$(LAYOUT_TOP),grid,flow/power_grid.tcl,vendome_corr,,,$(LAYOUT_TOP)/scan.odb,$(LAYOUT_BAND_ABSTRACT),$(LAYOUT_BAND_TIMING))

$(LAYOUT_TOP)/global.hash: FORCE $(LAYOUT_TOP)/grid.odb
	$(call LAYOUT_HASH,flow/global_place.tcl $(LAYOUT_TOP)/grid.odb $(LAYOUT_TOP_SDC) $(LAYOUT_BAND_TIMING))

$(LAYOUT_TOP)/global.odb: $(LAYOUT_TOP)/global.hash $(LAYOUT_TOP)/grid.odb
	$(call LAYOUT_RUN,$(LAYOUT_TOP),global,flow/global_place.tcl,vendome_corr,,$(LAYOUT_TOP_SDC),$(LAYOUT_TOP)/grid.odb,$(LAYOUT_BAND_ABSTRACT),$(LAYOUT_BAND_TIMING))

$(LAYOUT_TOP)/stitched.hash: FORCE $(LAYOUT_TOP)/global.odb
	$(call LAYOUT_HASH,flow/scan_stitch.tcl $(LAYOUT_TOP)/global.odb)

$(LAYOUT_TOP)/stitched.odb: $(LAYOUT_TOP)/stitched.hash $(LAYOUT_TOP)/global.odb
	$(call LAYOUT_RUN,$(LAYOUT_TOP),stitched,flow/scan_stitch.tcl,vendome_corr,,,$(LAYOUT_TOP)/global.odb,$(LAYOUT_BAND_ABSTRACT),$(LAYOUT_BAND_TIMING))

$(LAYOUT_TOP)/placed.hash: FORCE $(LAYOUT_TOP)/stitched.odb
	$(call LAYOUT_HASH,flow/detail_place.tcl $(LAYOUT_TOP)/stitched.odb $(LAYOUT_TOP_SDC))

$(LAYOUT_TOP)/placed.def: $(LAYOUT_TOP)/placed.hash $(LAYOUT_TOP)/stitched.odb
	$(call LAYOUT_RUN,$(LAYOUT_TOP),placed,flow/detail_place.tcl,vendome_corr,,$(LAYOUT_TOP_SDC),$(LAYOUT_TOP)/stitched.odb,$(LAYOUT_BAND_ABSTRACT),$(LAYOUT_BAND_TIMING))

# pictures

%/placed.png: %/placed.def flow/picture.tcl
	cd $* && TECH_LEF='$(abspath $(LAYOUT_TECH_LEF))' CELL_LEF='$(abspath $(LAYOUT_CELL_LEF))' \
	MACRO_LEFS='$(LAYOUT_MACRO_LEFS) $(if $(findstring vendome_corr,$*),$(abspath $(LAYOUT_BAND_ABSTRACT)))' \
	INPUT_DEF=placed.def OUTPUT_PNG=placed.png QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	$(OPENROAD) -exit $(abspath flow/picture.tcl) > picture.log 2>&1 || { tail -20 picture.log; exit 1; }

%/final.png: %/final.def flow/picture.tcl
	cd $* && TECH_LEF='$(abspath $(LAYOUT_TECH_LEF))' CELL_LEF='$(abspath $(LAYOUT_CELL_LEF))' \
	MACRO_LEFS='$(LAYOUT_MACRO_LEFS) $(if $(findstring vendome_corr,$*),$(abspath $(LAYOUT_BAND_ABSTRACT)))' \
	INPUT_DEF=final.def OUTPUT_PNG=final.png QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp \
	$(OPENROAD) -exit $(abspath flow/picture.tcl) > picture.log 2>&1 || { tail -20 picture.log; exit 1; }

# floorplan and scan targets

LAYOUT_CHECK := $(PYTHON) scripts/check_floorplan.py --lef $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEF) $(LAYOUT_MACRO_LEFS)

# the check must turn down a rotated memory, a chain of 700 flops and two memories of the top sharing a channel
check-floorplan-cases:
	@mkdir -p $(LAYOUT_BAND) $(LAYOUT_TOP)
	@$(LAYOUT_CHECK) --level band_correlator --placed tests/cases/rotated_macro.def --only macros --pending /dev/null \
	  > $(LAYOUT_BAND)/case_rotated_macro.txt; test $$? -eq 1 \
	  && grep -q 'u_sample_pong/u_macro is E, not N' $(LAYOUT_BAND)/case_rotated_macro.txt \
	  || { cat $(LAYOUT_BAND)/case_rotated_macro.txt; echo 'check_floorplan passed a rotated memory'; exit 1; }
	@$(LAYOUT_CHECK) --level band_correlator --placed tests/cases/long_chain.def --only chains --pending /dev/null \
	  > $(LAYOUT_BAND)/case_long_chain.txt; test $$? -eq 1 \
	  && grep -q 'holds 700 flops' $(LAYOUT_BAND)/case_long_chain.txt \
	  || { cat $(LAYOUT_BAND)/case_long_chain.txt; echo 'check_floorplan passed a chain of 700 flops'; exit 1; }
	@$(LAYOUT_CHECK) --level vendome_corr --placed tests/cases/paired_memories.def --only macros --pending /dev/null \
	  > $(LAYOUT_TOP)/case_paired_memories.txt; test $$? -eq 1 \
	  && grep -q 'u_history2.u_macro shares its channel with u_history3.u_macro' $(LAYOUT_TOP)/case_paired_memories.txt \
	  && grep -q 'the channel of u_params.u_macro opens into 0.0 um' $(LAYOUT_TOP)/case_paired_memories.txt \
	  || { cat $(LAYOUT_TOP)/case_paired_memories.txt; echo 'check_floorplan passed memories sharing a closed channel'; exit 1; }
	@echo 'check_floorplan turns down the three bad cases'

check-floorplan-band: check-floorplan-cases $(LAYOUT_BAND)/placed.def
	$(LAYOUT_CHECK) --level band_correlator --floorplan $(LAYOUT_BAND)/floorplan.def --placed $(LAYOUT_BAND)/placed.def

check-floorplan-top: $(LAYOUT_TOP)/placed.def
	$(LAYOUT_CHECK) $(LAYOUT_BAND_ABSTRACT) --level vendome_corr --floorplan $(LAYOUT_TOP)/floorplan.def \
	  --placed $(LAYOUT_TOP)/placed.def

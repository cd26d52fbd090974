# back end of each level: clock tree, repair, routing, GDS and abstract views

KLAYOUT ?= klayout

BACKEND_BAND := $(BUILD)/band_correlator/backend
ABSTRACT_BAND := $(BUILD)/band_correlator/abstract
BACKEND_TOP := $(BUILD)/vendome_corr/backend
ABSTRACT_TOP := $(BUILD)/vendome_corr/abstract

BACKEND_SLOW_LIBERTY := $(LAYOUT_LIBERTY)
BACKEND_FAST_LIBERTY := $(KIT)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
BACKEND_TYP_LIBERTY := $(KIT)/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
BACKEND_KIT := $(LAYOUT_KIT) $(BACKEND_FAST_LIBERTY) $(BACKEND_TYP_LIBERTY) flow/corners.tcl flow/port_buffers.tcl

# views of each level's macros: memories, and at the top the routed partition
BACKEND_BAND_LEFS := $(LAYOUT_MACRO_LEFS)
BACKEND_BAND_SLOW := $(BACKEND_SLOW_LIBERTY)
BACKEND_BAND_FAST := $(BACKEND_FAST_LIBERTY)
BACKEND_BAND_TYP := $(BACKEND_TYP_LIBERTY)
BACKEND_BAND_VIEWS :=
BACKEND_TOP_VIEWS := $(ABSTRACT_BAND)/band_correlator.lef $(foreach corner,slow typ fast,$(ABSTRACT_BAND)/band_correlator_$(corner).lib) \
  $(ABSTRACT_BAND)/band_correlator_slow.latency
BACKEND_TOP_LEFS := $(LAYOUT_MACRO_LEFS) $(abspath $(ABSTRACT_BAND)/band_correlator.lef)
BACKEND_TOP_SLOW := $(BACKEND_SLOW_LIBERTY) $(ABSTRACT_BAND)/band_correlator_slow.lib
BACKEND_TOP_FAST := $(BACKEND_FAST_LIBERTY) $(ABSTRACT_BAND)/band_correlator_fast.lib
BACKEND_TOP_TYP := $(BACKEND_TYP_LIBERTY) $(ABSTRACT_BAND)/band_correlator_typ.lib

# the top's shift views read the partition through its shift views
BACKEND_TOPSHIFT_LEFS := $(BACKEND_TOP_LEFS)
BACKEND_TOPSHIFT_SLOW := $(BACKEND_SLOW_LIBERTY) $(ABSTRACT_BAND)/band_correlator_shift_slow.lib
BACKEND_TOPSHIFT_FAST := $(BACKEND_FAST_LIBERTY) $(ABSTRACT_BAND)/band_correlator_shift_fast.lib
BACKEND_TOPSHIFT_TYP := $(BACKEND_TYP_LIBERTY) $(ABSTRACT_BAND)/band_correlator_shift_typ.lib

BACKEND_BAND_SHIFT_SDC := constraints/band_correlator.shift.sdc
BACKEND_TOP_SHIFT_SDC := constraints/vendome_corr.shift.sdc
BACKEND_TOPSHIFT_SHIFT_SDC := $(BACKEND_TOP_SHIFT_SDC)

BACKEND_CELL_GDS := $(STDCELL)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM)/gds/$(macro).gds)
BACKEND_LAYER_MAP := $(LAYOUT_PLATFORM)/sg13g2.map
# the memories' layouts hold placeholder cells with nothing drawn
BACKEND_EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_16x2_.*

.PHONY: clock-tree-band post-cts-band global-route-band route-band eco-band finish-band gds-band
.PHONY: abstract-views-band backend-band
.PHONY: clock-tree-top post-cts-top global-route-top route-top eco-top pin-diodes-top finish-top gds-top
.PHONY: abstract-views-top backend-top

clock-tree-band: $(BACKEND_BAND)/clock_tree.odb
post-cts-band: $(BACKEND_BAND)/post_cts.odb
global-route-band: $(BACKEND_BAND)/global_route.odb
route-band: $(BACKEND_BAND)/detail_route.odb
eco-band: $(BACKEND_BAND)/eco.odb
finish-band: $(BACKEND_BAND)/final.def
gds-band: $(BACKEND_BAND)/final.gds
abstract-views-band: $(ABSTRACT_BAND)/band_correlator.lef $(ABSTRACT_BAND)/band_correlator_slow.lib \
  $(ABSTRACT_BAND)/band_correlator_typ.lib $(ABSTRACT_BAND)/band_correlator_fast.lib \
  $(foreach corner,slow typ fast,$(ABSTRACT_BAND)/band_correlator_shift_$(corner).lib)
backend-band: gds-band abstract-views-band $(BACKEND_BAND)/final.png

clock-tree-top: $(BACKEND_TOP)/clock_tree.odb
post-cts-top: $(BACKEND_TOP)/post_cts.odb
global-route-top: $(BACKEND_TOP)/global_route.odb
route-top: $(BACKEND_TOP)/detail_route.odb
eco-top: $(BACKEND_TOP)/eco.odb
pin-diodes-top: $(BACKEND_TOP)/pin_diodes.odb
finish-top: $(BACKEND_TOP)/final.def
gds-top: $(BACKEND_TOP)/final.gds
abstract-views-top: $(ABSTRACT_TOP)/vendome_corr.lef $(ABSTRACT_TOP)/vendome_corr_slow.lib \
  $(ABSTRACT_TOP)/vendome_corr_typ.lib $(ABSTRACT_TOP)/vendome_corr_fast.lib \
  $(foreach corner,slow typ fast,$(ABSTRACT_TOP)/vendome_corr_shift_$(corner).lib)
backend-top: gds-top abstract-views-top $(BACKEND_TOP)/final.png

# One stage: $(1) level (BAND or TOP), $(2) output folder, $(3) stage, $(4) script, $(5) design, $(6) SDC,
# $(7) input database, $(8) corners, $(9) further environment settings. The log is kept beside the
# stage's output.
define BACKEND_RUN
	@echo 'back end $(3): $(4)'
	@mkdir -p $(2)
	@cd $(2) && DESIGN='$(5)' SDC='$(abspath $(6))' INPUT_DB='$(abspath $(7))' \
	OUTPUT_DIR='$(abspath $(2))' OUTPUT_DB='$(abspath $(2))/$(3).odb' OUTPUT_DEF='$(abspath $(2))/$(3).def' \
	TECH_LEF='$(abspath $(LAYOUT_TECH_LEF))' CELL_LEF='$(abspath $(LAYOUT_CELL_LEF))' MACRO_LEFS='$(BACKEND_$(1)_LEFS)' \
	CORNERS='$(8)' SLOW_LIBS='$(abspath $(BACKEND_$(1)_SLOW))' FAST_LIBS='$(abspath $(BACKEND_$(1)_FAST))' \
	TYP_LIBS='$(abspath $(BACKEND_$(1)_TYP))' SHIFT_SDC='$(abspath $(BACKEND_$(1)_SHIFT_SDC))' \
	PLATFORM_DIR='$(LAYOUT_PLATFORM)' THREADS='$(THREADS)' $(9) \
	$(PNR_LAYOUT) $(abspath $(4)) > $(3).log 2>&1 || { tail -30 $(3).log; exit 1; }
endef

# $(1) level, $(2) inputs of the stage
define BACKEND_HASH
	@$(PYTHON) scripts/input_hash.py $@ $(2) $(BACKEND_KIT) $(BACKEND_$(1)_SHIFT_SDC) $(BACKEND_$(1)_VIEWS) \
	  --text '$(TOOL_VERSIONS)' --text 'CORE_PERIOD=$(CORE_PERIOD)'
endef

# partition stages, each on the database of the one before

$(BACKEND_BAND)/clock_tree.hash: FORCE $(LAYOUT_BAND)/placed.def
	$(call BACKEND_HASH,BAND,flow/clock_tree.tcl $(LAYOUT_BAND)/placed.odb $(LAYOUT_BAND_SDC))

$(BACKEND_BAND)/clock_tree.odb: $(BACKEND_BAND)/clock_tree.hash
	$(call BACKEND_RUN,BAND,$(BACKEND_BAND),clock_tree,flow/clock_tree.tcl,band_correlator,$(LAYOUT_BAND_SDC),$(LAYOUT_BAND)/placed.odb,slow fast)

$(BACKEND_BAND)/post_cts.hash: FORCE $(BACKEND_BAND)/clock_tree.odb
	$(call BACKEND_HASH,BAND,flow/post_cts.tcl flow/reset_tree.tcl $(BACKEND_BAND)/clock_tree.odb $(LAYOUT_BAND_SDC))

$(BACKEND_BAND)/post_cts.odb: $(BACKEND_BAND)/post_cts.hash $(BACKEND_BAND)/clock_tree.odb
	$(call BACKEND_RUN,BAND,$(BACKEND_BAND),post_cts,flow/post_cts.tcl,band_correlator,$(LAYOUT_BAND_SDC),$(BACKEND_BAND)/clock_tree.odb,slow fast)

$(BACKEND_BAND)/global_route.hash: FORCE $(BACKEND_BAND)/post_cts.odb
	$(call BACKEND_HASH,BAND,flow/global_route.tcl $(BACKEND_BAND)/post_cts.odb $(LAYOUT_BAND_SDC))

$(BACKEND_BAND)/global_route.odb: $(BACKEND_BAND)/global_route.hash $(BACKEND_BAND)/post_cts.odb
	$(call BACKEND_RUN,BAND,$(BACKEND_BAND),global_route,flow/global_route.tcl,band_correlator,$(LAYOUT_BAND_SDC),$(BACKEND_BAND)/post_cts.odb,slow fast)

$(BACKEND_BAND)/detail_route.hash: FORCE $(BACKEND_BAND)/global_route.odb
	$(call BACKEND_HASH,BAND,flow/detail_route.tcl $(BACKEND_BAND)/global_route.odb $(LAYOUT_BAND_SDC))

$(BACKEND_BAND)/detail_route.odb: $(BACKEND_BAND)/detail_route.hash $(BACKEND_BAND)/global_route.odb
	$(call BACKEND_RUN,BAND,$(BACKEND_BAND),detail_route,flow/detail_route.tcl,band_correlator,$(LAYOUT_BAND_SDC),$(BACKEND_BAND)/global_route.odb,slow fast)

$(BACKEND_BAND)/eco.hash: FORCE $(BACKEND_BAND)/detail_route.odb
	$(call BACKEND_HASH,BAND,flow/eco.tcl $(BACKEND_BAND)/detail_route.odb $(LAYOUT_BAND_SDC))

$(BACKEND_BAND)/eco.odb: $(BACKEND_BAND)/eco.hash $(BACKEND_BAND)/detail_route.odb
	$(call BACKEND_RUN,BAND,$(BACKEND_BAND),eco,flow/eco.tcl,band_correlator,$(LAYOUT_BAND_SDC),$(BACKEND_BAND)/detail_route.odb,slow fast)

$(BACKEND_BAND)/final.hash: FORCE $(BACKEND_BAND)/eco.odb
	$(call BACKEND_HASH,BAND,flow/finish.tcl $(BACKEND_BAND)/eco.odb $(LAYOUT_BAND_SDC))

$(BACKEND_BAND)/final.def: $(BACKEND_BAND)/final.hash $(BACKEND_BAND)/eco.odb
	$(call BACKEND_RUN,BAND,$(BACKEND_BAND),final,flow/finish.tcl,band_correlator,$(LAYOUT_BAND_SDC),$(BACKEND_BAND)/eco.odb,slow fast)

$(BACKEND_BAND)/final.gds: $(BACKEND_BAND)/final.def flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ -rd layer_map=$(BACKEND_LAYER_MAP) \
	  -rd lef_files='$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEF) $(LAYOUT_MACRO_LEFS)' -rd cell_layouts='$(BACKEND_CELL_GDS)' \
	  -rd allow_empty='$(BACKEND_EMPTY_CELLS)' > $(BACKEND_BAND)/gds.log 2>&1 || { tail -20 $(BACKEND_BAND)/gds.log; exit 1; }

# abstract views, one session a corner

# The views are timed without the driving cell of the inputs, which the
# top's own drivers replace; with it, every arc would count it twice.
$(ABSTRACT_BAND)/views.sdc: $(LAYOUT_BAND_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(ABSTRACT_BAND)/views.hash: FORCE $(BACKEND_BAND)/final.def $(ABSTRACT_BAND)/views.sdc
	$(call BACKEND_HASH,BAND,flow/abstract_views.tcl $(BACKEND_BAND)/final.odb $(ABSTRACT_BAND)/views.sdc)

$(ABSTRACT_BAND)/band_correlator.lef $(ABSTRACT_BAND)/band_correlator_slow.lib $(ABSTRACT_BAND)/band_correlator_slow.latency &: $(ABSTRACT_BAND)/views.hash
	$(call BACKEND_RUN,BAND,$(ABSTRACT_BAND),views_slow,flow/abstract_views.tcl,band_correlator,$(ABSTRACT_BAND)/views.sdc,$(BACKEND_BAND)/final.odb,slow,OUTPUT_LEF='$(abspath $(ABSTRACT_BAND))/band_correlator.lef')

$(ABSTRACT_BAND)/band_correlator_typ.lib: $(ABSTRACT_BAND)/views.hash
	$(call BACKEND_RUN,BAND,$(ABSTRACT_BAND),views_typ,flow/abstract_views.tcl,band_correlator,$(ABSTRACT_BAND)/views.sdc,$(BACKEND_BAND)/final.odb,typ)

$(ABSTRACT_BAND)/band_correlator_fast.lib: $(ABSTRACT_BAND)/views.hash
	$(call BACKEND_RUN,BAND,$(ABSTRACT_BAND),views_fast,flow/abstract_views.tcl,band_correlator,$(ABSTRACT_BAND)/views.sdc,$(BACKEND_BAND)/final.odb,fast)

# shift views, from the shift constraints in the same way
$(ABSTRACT_BAND)/views.shift.sdc: $(BACKEND_BAND_SHIFT_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(ABSTRACT_BAND)/views_shift.hash: FORCE $(BACKEND_BAND)/final.def $(ABSTRACT_BAND)/views.shift.sdc
	$(call BACKEND_HASH,BAND,flow/abstract_views.tcl $(BACKEND_BAND)/final.odb $(ABSTRACT_BAND)/views.shift.sdc)

$(ABSTRACT_BAND)/band_correlator_shift_%.lib: $(ABSTRACT_BAND)/views_shift.hash
	$(call BACKEND_RUN,BAND,$(ABSTRACT_BAND),views_shift_$*,flow/abstract_views.tcl,band_correlator,$(ABSTRACT_BAND)/views.shift.sdc,$(BACKEND_BAND)/final.odb,$*,VIEW=band_correlator_shift)

# top stages, with the routed partition's views

$(BACKEND_TOP)/clock_tree.hash: FORCE $(LAYOUT_TOP)/placed.def $(BACKEND_TOP_VIEWS)
	$(call BACKEND_HASH,TOP,flow/clock_tree.tcl $(LAYOUT_TOP)/placed.odb $(LAYOUT_TOP_SDC))

$(BACKEND_TOP)/clock_tree.odb: $(BACKEND_TOP)/clock_tree.hash
	$(call BACKEND_RUN,TOP,$(BACKEND_TOP),clock_tree,flow/clock_tree.tcl,vendome_corr,$(LAYOUT_TOP_SDC),$(LAYOUT_TOP)/placed.odb,slow fast,PARTITION_LATENCY='$(abspath $(ABSTRACT_BAND))/band_correlator_slow.latency')

$(BACKEND_TOP)/post_cts.hash: FORCE $(BACKEND_TOP)/clock_tree.odb
	$(call BACKEND_HASH,TOP,flow/post_cts.tcl flow/reset_tree.tcl $(BACKEND_TOP)/clock_tree.odb $(LAYOUT_TOP_SDC))

$(BACKEND_TOP)/post_cts.odb: $(BACKEND_TOP)/post_cts.hash $(BACKEND_TOP)/clock_tree.odb
	$(call BACKEND_RUN,TOP,$(BACKEND_TOP),post_cts,flow/post_cts.tcl,vendome_corr,$(LAYOUT_TOP_SDC),$(BACKEND_TOP)/clock_tree.odb,slow fast)

$(BACKEND_TOP)/global_route.hash: FORCE $(BACKEND_TOP)/post_cts.odb
	$(call BACKEND_HASH,TOP,flow/global_route.tcl $(BACKEND_TOP)/post_cts.odb $(LAYOUT_TOP_SDC))

$(BACKEND_TOP)/global_route.odb: $(BACKEND_TOP)/global_route.hash $(BACKEND_TOP)/post_cts.odb
	$(call BACKEND_RUN,TOP,$(BACKEND_TOP),global_route,flow/global_route.tcl,vendome_corr,$(LAYOUT_TOP_SDC),$(BACKEND_TOP)/post_cts.odb,slow fast)

$(BACKEND_TOP)/detail_route.hash: FORCE $(BACKEND_TOP)/global_route.odb
	$(call BACKEND_HASH,TOP,flow/detail_route.tcl $(BACKEND_TOP)/global_route.odb $(LAYOUT_TOP_SDC))

$(BACKEND_TOP)/detail_route.odb: $(BACKEND_TOP)/detail_route.hash $(BACKEND_TOP)/global_route.odb
	$(call BACKEND_RUN,TOP,$(BACKEND_TOP),detail_route,flow/detail_route.tcl,vendome_corr,$(LAYOUT_TOP_SDC),$(BACKEND_TOP)/global_route.odb,slow fast)

$(BACKEND_TOP)/eco.hash: FORCE $(BACKEND_TOP)/detail_route.odb
	$(call BACKEND_HASH,TOP,flow/eco.tcl $(BACKEND_TOP)/detail_route.odb $(LAYOUT_TOP_SDC))

$(BACKEND_TOP)/eco.odb: $(BACKEND_TOP)/eco.hash $(BACKEND_TOP)/detail_route.odb
	$(call BACKEND_RUN,TOP,$(BACKEND_TOP),eco,flow/eco.tcl,vendome_corr,$(LAYOUT_TOP_SDC),$(BACKEND_TOP)/detail_route.odb,slow fast)

$(BACKEND_TOP)/pin_diodes.hash: FORCE $(BACKEND_TOP)/eco.odb
	$(call BACKEND_HASH,TOP,flow/pin_diodes.tcl $(BACKEND_TOP)/eco.odb $(LAYOUT_TOP_SDC))

$(BACKEND_TOP)/pin_diodes.odb: $(BACKEND_TOP)/pin_diodes.hash $(BACKEND_TOP)/eco.odb
	$(call BACKEND_RUN,TOP,$(BACKEND_TOP),pin_diodes,flow/pin_diodes.tcl,vendome_corr,$(LAYOUT_TOP_SDC),$(BACKEND_TOP)/eco.odb,slow fast)

$(BACKEND_TOP)/final.hash: FORCE $(BACKEND_TOP)/pin_diodes.odb
	$(call BACKEND_HASH,TOP,flow/finish.tcl $(BACKEND_TOP)/pin_diodes.odb $(LAYOUT_TOP_SDC))

$(BACKEND_TOP)/final.def: $(BACKEND_TOP)/final.hash $(BACKEND_TOP)/pin_diodes.odb
	$(call BACKEND_RUN,TOP,$(BACKEND_TOP),final,flow/finish.tcl,vendome_corr,$(LAYOUT_TOP_SDC),$(BACKEND_TOP)/pin_diodes.odb,slow fast)

$(BACKEND_TOP)/final.gds: $(BACKEND_TOP)/final.def $(BACKEND_BAND)/final.gds flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ -rd layer_map=$(BACKEND_LAYER_MAP) \
	  -rd lef_files='$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEF) $(BACKEND_TOP_LEFS)' -rd cell_layouts='$(BACKEND_CELL_GDS) $(BACKEND_BAND)/final.gds' \
	  -rd allow_empty='$(BACKEND_EMPTY_CELLS)' > $(BACKEND_TOP)/gds.log 2>&1 || { tail -20 $(BACKEND_TOP)/gds.log; exit 1; }

# abstract views, one session a corner

$(ABSTRACT_TOP)/views.sdc: $(LAYOUT_TOP_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(ABSTRACT_TOP)/views.hash: FORCE $(BACKEND_TOP)/final.def $(ABSTRACT_TOP)/views.sdc
	$(call BACKEND_HASH,TOP,flow/abstract_views.tcl $(BACKEND_TOP)/final.odb $(ABSTRACT_TOP)/views.sdc)

$(ABSTRACT_TOP)/vendome_corr.lef $(ABSTRACT_TOP)/vendome_corr_slow.lib &: $(ABSTRACT_TOP)/views.hash
	$(call BACKEND_RUN,TOP,$(ABSTRACT_TOP),views_slow,flow/abstract_views.tcl,vendome_corr,$(ABSTRACT_TOP)/views.sdc,$(BACKEND_TOP)/final.odb,slow,OUTPUT_LEF='$(abspath $(ABSTRACT_TOP))/vendome_corr.lef')

$(ABSTRACT_TOP)/vendome_corr_typ.lib: $(ABSTRACT_TOP)/views.hash
	$(call BACKEND_RUN,TOP,$(ABSTRACT_TOP),views_typ,flow/abstract_views.tcl,vendome_corr,$(ABSTRACT_TOP)/views.sdc,$(BACKEND_TOP)/final.odb,typ)

$(ABSTRACT_TOP)/vendome_corr_fast.lib: $(ABSTRACT_TOP)/views.hash
	$(call BACKEND_RUN,TOP,$(ABSTRACT_TOP),views_fast,flow/abstract_views.tcl,vendome_corr,$(ABSTRACT_TOP)/views.sdc,$(BACKEND_TOP)/final.odb,fast)

$(ABSTRACT_TOP)/views.shift.sdc: $(BACKEND_TOP_SHIFT_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(ABSTRACT_TOP)/views_shift.hash: FORCE $(BACKEND_TOP)/final.def $(ABSTRACT_TOP)/views.shift.sdc \
  $(foreach corner,slow typ fast,$(ABSTRACT_BAND)/band_correlator_shift_$(corner).lib)
	$(call BACKEND_HASH,TOPSHIFT,flow/abstract_views.tcl $(BACKEND_TOP)/final.odb $(ABSTRACT_TOP)/views.shift.sdc $(BACKEND_TOPSHIFT_SLOW) $(BACKEND_TOPSHIFT_FAST) $(BACKEND_TOPSHIFT_TYP))

$(ABSTRACT_TOP)/vendome_corr_shift_%.lib: $(ABSTRACT_TOP)/views_shift.hash
	$(call BACKEND_RUN,TOPSHIFT,$(ABSTRACT_TOP),views_shift_$*,flow/abstract_views.tcl,vendome_corr,$(ABSTRACT_TOP)/views.shift.sdc,$(BACKEND_TOP)/final.odb,$*,VIEW=vendome_corr_shift)

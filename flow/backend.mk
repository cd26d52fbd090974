# back end of the partition: clock tree, repair, routing, GDS and abstract views

KLAYOUT ?= klayout

BACKEND_BAND := $(BUILD)/band_correlator/backend
ABSTRACT_BAND := $(BUILD)/band_correlator/abstract

BACKEND_SLOW_LIBERTY := $(LAYOUT_LIBERTY)
BACKEND_FAST_LIBERTY := $(KIT)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
BACKEND_TYP_LIBERTY := $(KIT)/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
BACKEND_KIT := $(LAYOUT_KIT) $(BACKEND_FAST_LIBERTY) $(BACKEND_TYP_LIBERTY) flow/corners.tcl

BACKEND_BAND_SHIFT_SDC := constraints/band_correlator.shift.sdc
BACKEND_BAND_MODES := SHIFT_SDC='$(abspath $(BACKEND_BAND_SHIFT_SDC))'

BACKEND_CELL_GDS := $(STDCELL)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM)/gds/$(macro).gds)
BACKEND_LAYER_MAP := $(LAYOUT_PLATFORM)/sg13g2.map
# the memories' layouts hold placeholder cells with nothing drawn
BACKEND_EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_16x2_.*

.PHONY: clock-tree-band post-cts-band global-route-band route-band eco-band finish-band gds-band
.PHONY: abstract-views-band backend-band

clock-tree-band: $(BACKEND_BAND)/clock_tree.odb
post-cts-band: $(BACKEND_BAND)/post_cts.odb
global-route-band: $(BACKEND_BAND)/global_route.odb
route-band: $(BACKEND_BAND)/detail_route.odb
eco-band: $(BACKEND_BAND)/eco.odb
finish-band: $(BACKEND_BAND)/final.def
gds-band: $(BACKEND_BAND)/final.gds
abstract-views-band: $(ABSTRACT_BAND)/band_correlator.lef $(ABSTRACT_BAND)/band_correlator_slow.lib \
  $(ABSTRACT_BAND)/band_correlator_typ.lib $(ABSTRACT_BAND)/band_correlator_fast.lib
backend-band: gds-band abstract-views-band

# One stage: $(1) output folder, $(2) stage, $(3) script, $(4) design, $(5) SDC, $(6) input database,
# $(7) corners, $(8) further environment settings. The log is kept beside the stage's output.
define BACKEND_RUN
	@echo 'back end $(2): $(3)'
	@mkdir -p $(1)
	@cd $(1) && DESIGN='$(4)' SDC='$(abspath $(5))' INPUT_DB='$(abspath $(6))' \
	OUTPUT_DIR='$(abspath $(1))' OUTPUT_DB='$(abspath $(1))/$(2).odb' OUTPUT_DEF='$(abspath $(1))/$(2).def' \
	TECH_LEF='$(abspath $(LAYOUT_TECH_LEF))' CELL_LEF='$(abspath $(LAYOUT_CELL_LEF))' MACRO_LEFS='$(LAYOUT_MACRO_LEFS)' \
	CORNERS='$(7)' SLOW_LIBS='$(abspath $(BACKEND_SLOW_LIBERTY))' FAST_LIBS='$(abspath $(BACKEND_FAST_LIBERTY))' \
	TYP_LIBS='$(abspath $(BACKEND_TYP_LIBERTY))' PLATFORM_DIR='$(LAYOUT_PLATFORM)' THREADS='$(THREADS)' $(8) \
	$(PNR_LAYOUT) $(abspath $(3)) > $(2).log 2>&1 || { tail -30 $(2).log; exit 1; }
endef

define BACKEND_HASH
	@$(PYTHON) scripts/input_hash.py $@ $(1) $(BACKEND_KIT) --text '$(TOOL_VERSIONS)'
endef

# partition stages, each on the database of the one before

$(BACKEND_BAND)/clock_tree.hash: FORCE $(LAYOUT_BAND)/placed.def
	$(call BACKEND_HASH,flow/clock_tree.tcl $(LAYOUT_BAND)/placed.odb $(LAYOUT_BAND_SDC))

$(BACKEND_BAND)/clock_tree.odb: $(BACKEND_BAND)/clock_tree.hash
	$(call BACKEND_RUN,$(BACKEND_BAND),clock_tree,flow/clock_tree.tcl,band_correlator,$(LAYOUT_BAND_SDC),$(LAYOUT_BAND)/placed.odb,slow fast)

$(BACKEND_BAND)/post_cts.hash: FORCE $(BACKEND_BAND)/clock_tree.odb
	$(call BACKEND_HASH,flow/post_cts.tcl $(BACKEND_BAND)/clock_tree.odb $(LAYOUT_BAND_SDC) $(BACKEND_BAND_SHIFT_SDC))

$(BACKEND_BAND)/post_cts.odb: $(BACKEND_BAND)/post_cts.hash $(BACKEND_BAND)/clock_tree.odb
	$(call BACKEND_RUN,$(BACKEND_BAND),post_cts,flow/post_cts.tcl,band_correlator,$(LAYOUT_BAND_SDC),$(BACKEND_BAND)/clock_tree.odb,slow fast,$(BACKEND_BAND_MODES))

$(BACKEND_BAND)/global_route.hash: FORCE $(BACKEND_BAND)/post_cts.odb
	$(call BACKEND_HASH,flow/global_route.tcl $(BACKEND_BAND)/post_cts.odb $(LAYOUT_BAND_SDC) $(BACKEND_BAND_SHIFT_SDC))

$(BACKEND_BAND)/global_route.odb: $(BACKEND_BAND)/global_route.hash $(BACKEND_BAND)/post_cts.odb
	$(call BACKEND_RUN,$(BACKEND_BAND),global_route,flow/global_route.tcl,band_correlator,$(LAYOUT_BAND_SDC),$(BACKEND_BAND)/post_cts.odb,slow fast,$(BACKEND_BAND_MODES))

$(BACKEND_BAND)/detail_route.hash: FORCE $(BACKEND_BAND)/global_route.odb
	$(call BACKEND_HASH,flow/detail_route.tcl $(BACKEND_BAND)/global_route.odb $(LAYOUT_BAND_SDC) $(BACKEND_BAND_SHIFT_SDC))

$(BACKEND_BAND)/detail_route.odb: $(BACKEND_BAND)/detail_route.hash $(BACKEND_BAND)/global_route.odb
	$(call BACKEND_RUN,$(BACKEND_BAND),detail_route,flow/detail_route.tcl,band_correlator,$(LAYOUT_BAND_SDC),$(BACKEND_BAND)/global_route.odb,slow fast,$(BACKEND_BAND_MODES))

$(BACKEND_BAND)/eco.hash: FORCE $(BACKEND_BAND)/detail_route.odb
	$(call BACKEND_HASH,flow/eco.tcl $(BACKEND_BAND)/detail_route.odb $(LAYOUT_BAND_SDC) $(BACKEND_BAND_SHIFT_SDC))

$(BACKEND_BAND)/eco.odb: $(BACKEND_BAND)/eco.hash $(BACKEND_BAND)/detail_route.odb
	$(call BACKEND_RUN,$(BACKEND_BAND),eco,flow/eco.tcl,band_correlator,$(LAYOUT_BAND_SDC),$(BACKEND_BAND)/detail_route.odb,slow fast,$(BACKEND_BAND_MODES))

$(BACKEND_BAND)/final.hash: FORCE $(BACKEND_BAND)/eco.odb
	$(call BACKEND_HASH,flow/finish.tcl $(BACKEND_BAND)/eco.odb $(LAYOUT_BAND_SDC) $(BACKEND_BAND_SHIFT_SDC))

$(BACKEND_BAND)/final.def: $(BACKEND_BAND)/final.hash $(BACKEND_BAND)/eco.odb
	$(call BACKEND_RUN,$(BACKEND_BAND),final,flow/finish.tcl,band_correlator,$(LAYOUT_BAND_SDC),$(BACKEND_BAND)/eco.odb,slow fast,$(BACKEND_BAND_MODES))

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
	$(call BACKEND_HASH,flow/abstract_views.tcl $(BACKEND_BAND)/final.odb $(ABSTRACT_BAND)/views.sdc)

$(ABSTRACT_BAND)/band_correlator.lef $(ABSTRACT_BAND)/band_correlator_slow.lib &: $(ABSTRACT_BAND)/views.hash
	$(call BACKEND_RUN,$(ABSTRACT_BAND),views_slow,flow/abstract_views.tcl,band_correlator,$(ABSTRACT_BAND)/views.sdc,$(BACKEND_BAND)/final.odb,slow,OUTPUT_LEF='$(abspath $(ABSTRACT_BAND))/band_correlator.lef')

$(ABSTRACT_BAND)/band_correlator_typ.lib: $(ABSTRACT_BAND)/views.hash
	$(call BACKEND_RUN,$(ABSTRACT_BAND),views_typ,flow/abstract_views.tcl,band_correlator,$(ABSTRACT_BAND)/views.sdc,$(BACKEND_BAND)/final.odb,typ)

$(ABSTRACT_BAND)/band_correlator_fast.lib: $(ABSTRACT_BAND)/views.hash
	$(call BACKEND_RUN,$(ABSTRACT_BAND),views_fast,flow/abstract_views.tcl,band_correlator,$(ABSTRACT_BAND)/views.sdc,$(BACKEND_BAND)/final.odb,fast)

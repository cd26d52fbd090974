# ECO 1 of the top: record sequence numbers and ID revision 2 on the routed
# top of release 1.2, whose RTL, constraints and flow stay as they are

ECO := $(BUILD)/vendome_corr_eco1
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := eco/rtl.patch
ECO_TOP_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
ECO_NETLIST := $(ECO)/synth/netlist.v

.PHONY: eco-source eco-synth

eco-source: $(ECO_SOURCE)/patched

# copies of rtl/ and tb/ with the patches applied
$(ECO_SOURCE)/inputs.hash: FORCE
	@$(PYTHON) scripts/input_hash.py $@ $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv)

$(ECO_SOURCE)/patched: $(ECO_SOURCE)/inputs.hash
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO_TOP_RTL): $(ECO_SOURCE)/patched

# the patched RTL, synthesized by the script and settings of release 1.2
eco-synth: $(ECO_NETLIST)

$(ECO)/synth/inputs.hash: FORCE $(ECO_SOURCE)/patched $(BAND_PORTS) | $(KIT_DONE)
	@$(PYTHON) scripts/input_hash.py $@ $(ECO_TOP_RTL) $(BAND_PORTS) $(TOP_SDC) $(SYNTH_SCRIPTS) $(SYNTH_LIBERTY) $(SYNTH_LEF) \
	  --text '$(SYNTH_SETTINGS)' --text '$(TOOL_VERSIONS)'

$(ECO_NETLIST): $(ECO)/synth/inputs.hash
	$(call SYNTH_RUN,vendome_corr,$(ECO)/synth,$(ECO_TOP_RTL) $(BAND_PORTS),$(TOP_SDC),band_correlator,)

# the changed registers' cones, matched against the netlist of 1.2 and the routed database
ECO_PLAN := $(ECO)/plan/plan.tcl
ECO_LEFS := $(LAYOUT_CELL_LEF) $(LAYOUT_MACRO_LEFS) $(ABSTRACT_BAND)/band_correlator.lef
ECO_LIBERTY := $(KIT)/sg13g2_stdcell_typ_1p20V_25C.lib

$(ECO_PLAN): $(ECO_NETLIST) $(TOP_NETLIST) $(BACKEND_TOP)/final.v eco/cones.py
	@mkdir -p $(@D)
	$(PYTHON) eco/cones.py $(TOP_NETLIST) $(ECO_NETLIST) --routed $(BACKEND_TOP)/final.v \
	  $(addprefix --lef ,$(ECO_LEFS)) --liberty $(ECO_LIBERTY) --plan $@ > $(@D)/cones.log 2>&1 || { cat $(@D)/cones.log; exit 1; }
	cat $(@D)/cones.log

# the ECO stage on the routed top of 1.2
ECO_BACKEND := $(ECO)/backend

.PHONY: eco-plan eco-layout
eco-plan: $(ECO_PLAN)
eco-layout: $(ECO_BACKEND)/final.def

$(ECO_BACKEND)/final.hash: FORCE $(ECO_PLAN) $(BACKEND_TOP)/final.def
	$(call BACKEND_HASH,TOP,eco/functional_eco.tcl $(ECO_PLAN) $(BACKEND_TOP)/final.odb $(LAYOUT_TOP_SDC))

$(ECO_BACKEND)/final.def: $(ECO_BACKEND)/final.hash
	$(call BACKEND_RUN,TOP,$(ECO_BACKEND),final,eco/functional_eco.tcl,vendome_corr,$(LAYOUT_TOP_SDC),$(BACKEND_TOP)/final.odb,slow fast,PLAN='$(abspath $(ECO_PLAN))' FLOW_DIR='$(abspath flow)')

$(ECO_BACKEND)/final.gds: $(ECO_BACKEND)/final.def $(BACKEND_BAND)/final.gds flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ -rd layer_map=$(BACKEND_LAYER_MAP) \
	  -rd lef_files='$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEF) $(BACKEND_TOP_LEFS)' -rd cell_layouts='$(BACKEND_CELL_GDS) $(BACKEND_BAND)/final.gds' \
	  -rd allow_empty='$(BACKEND_EMPTY_CELLS)' > $(ECO_BACKEND)/gds.log 2>&1 || { tail -20 $(ECO_BACKEND)/gds.log; exit 1; }

# equivalence of the ECO'd routed netlist with the patched RTL
.PHONY: eco-gds equiv-eco
eco-gds: $(ECO_BACKEND)/final.gds

ECO_EQUIV_NETLIST := $(ECO_BACKEND)/final.v

equiv-eco: $(ECO)/equiv_routed/passed

$(ECO)/equiv_routed/inputs.hash: FORCE
	@$(PYTHON) scripts/input_hash.py $@ $(ECO_TOP_RTL) $(BAND_PORTS) $(ECO_EQUIV_NETLIST) $(SYNTH_LIBERTY) tools/vendome_corr.equiv.yaml tools/strip_ports.py \
	  --text '$(TOOL_VERSIONS)'

$(ECO)/equiv_routed/passed: $(ECO)/equiv_routed/inputs.hash $(ECO_EQUIV_NETLIST)
	rm -f $@
	$(call EQUIV_RUN,vendome_corr,$(ECO),$(ECO_TOP_RTL) $(BAND_PORTS),tools/vendome_corr.equiv.yaml,$(ECO_EQUIV_NETLIST),equiv_routed,band_correlator)
	touch $@

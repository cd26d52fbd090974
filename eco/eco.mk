# ECO 1 of the top: record sequence numbers and ID revision 2 on the routed
# top of release 1.2, whose RTL, constraints and flow stay as they are

ECO := $(BUILD)/vendome_corr_eco1
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := eco/rtl.patch eco/tb.patch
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

# record numbers of the patched measurement buffer across a full wrap and two resets
# The second run takes a copy whose upper byte never counts, and must fail on a number.
ECO_UNIT := $(ECO)/unit_numbers
ECO_UNIT_SOURCES := $(ECO_SOURCE)/rtl/vendome_pkg.sv $(ECO_SOURCE)/rtl/clock_gate.sv tests/models/sg13g2_slgcp_1.v
ECO_UNIT_BENCH := tests/unit/measurement_buffer_tb.sv

.PHONY: eco-unit-numbers
eco-unit-numbers: $(ECO_SOURCE)/patched
	@mkdir -p $(ECO_UNIT)/broken
	@$(call SIM_RUN,measurement_buffer_tb,$(ECO_UNIT_SOURCES) $(ECO_SOURCE)/rtl/measurement_buffer.sv $(ECO_UNIT_BENCH),,$(ECO_UNIT)/patched.log) \
	  && grep -q 'unit test: pass' $(ECO_UNIT)/patched.log \
	  || { tail -20 $(ECO_UNIT)/patched.log; echo 'record numbers: FAIL'; exit 1; }
	@grep '^unit test' $(ECO_UNIT)/patched.log
	@sed 's/number_high <= number_high + 8.d1;/number_high <= number_high;/' $(ECO_SOURCE)/rtl/measurement_buffer.sv \
	  > $(ECO_UNIT)/broken/measurement_buffer.sv
	@! cmp -s $(ECO_SOURCE)/rtl/measurement_buffer.sv $(ECO_UNIT)/broken/measurement_buffer.sv \
	  || { echo 'record numbers: the upper byte counter was not found for the broken copy'; exit 1; }
	@! $(call SIM_RUN,measurement_buffer_tb,$(ECO_UNIT_SOURCES) $(ECO_UNIT)/broken/measurement_buffer.sv $(ECO_UNIT_BENCH),,$(ECO_UNIT)/broken.log) \
	  && grep -q 'record number .*, expected' $(ECO_UNIT)/broken.log \
	  || { tail -20 $(ECO_UNIT)/broken.log; echo 'record numbers: passed with the upper byte stuck'; exit 1; }
	@grep -o 'unit test: fail.*' $(ECO_UNIT)/broken.log
	@echo 'record numbers: pass, and fail with the upper byte stuck'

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

# The frozen check's exceptions list the cells that the ECO stage removes;
# the two lists must agree.
.PHONY: eco-check-removed-list
eco-check-removed-list: $(ECO_BACKEND)/final.def
	@grep '^removed: ' $(ECO_BACKEND)/eco_changes.txt | cut -d' ' -f2 | tr -d '\\' | sort > $(ECO_BACKEND)/removed.txt
	@$(PYTHON) -c 'import sys, tomllib; print("\n".join(sorted(tomllib.load(open(sys.argv[1], "rb"))["frozen"]["except"])))' \
	  signoff/vendome_corr_eco1.toml > $(ECO_BACKEND)/excepted.txt
	@diff $(ECO_BACKEND)/removed.txt $(ECO_BACKEND)/excepted.txt \
	  || { echo 'the frozen exceptions differ from the cells that the ECO removes'; exit 1; }
	@echo "frozen exceptions: the $$(wc -l < $(ECO_BACKEND)/removed.txt) cells that the ECO removes"

# project checks on the ECO'd top, beside the routed partition
ECO_CHECKS := $(ECO)/checks
# a chain of the top's own clk_core logic to break, and the chain limit of the
# floorplan and scan check
ECO_SCAN_BROKEN := 39
ECO_CHAIN_LIMIT := 650
ECO_FINAL := $(ECO_BACKEND)/final.v
ECO_CHECK_RTL = $(shell $(PYTHON) scripts/design_files.py designs/vendome_corr_eco1.json)
ECO_RECORD := $(HANDOFF_RECORD)/vendome_corr_eco1

.PHONY: eco-check-reset eco-check-scan eco-check-hold-buffers eco-check-flat-timing eco-check-antenna \
  eco-shift-clock-skew eco-checks

eco-check-reset: CHECKS := $(ECO_CHECKS)
eco-check-reset: $(ECO_FINAL) $(ECO_NETLIST) $(FINAL_BAND_NETLIST) $(BAND_NETLIST) | $(KIT_DONE)
	$(call RESET_CHECK,vendome_corr_eco1_rtl,vendome_corr_reset_tb,$(ECO_CHECK_RTL) tests/models/sg13g2_slgcp_1.v \
	  $(CHECK_MEMORIES) tests/reset/vendome_corr_reset_tb.sv,)
	$(call RESET_CHECK,vendome_corr_eco1_netlist,vendome_corr_reset_tb,rtl/vendome_pkg.sv $(CHECK_CELLS) \
	  $(CHECK_MEMORIES) $(BAND_NETLIST) $(ECO_NETLIST) tests/reset/vendome_corr_reset_tb.sv,netlist)
	$(call RESET_CHECK,vendome_corr_eco1_final,vendome_corr_reset_tb,rtl/vendome_pkg.sv $(CHECK_CELLS) \
	  $(CHECK_MEMORIES) $(FINAL_BAND_NETLIST) $(ECO_FINAL) tests/reset/vendome_corr_reset_tb.sv,netlist)
	$(call RESET_CUT_CHECK,vendome_corr_eco1_final_cut,vendome_corr_reset_tb,$(ECO_FINAL),vendome_corr,meas_valid,$(FINAL_BAND_NETLIST))

eco-check-scan: $(ECO_FINAL) $(FINAL_BAND_NETLIST) | $(KIT_DONE)
	@rm -rf $(ECO_CHECKS)/scan && mkdir -p $(ECO_CHECKS)/scan
	$(call SCAN_CHECK,$(ECO_CHECKS)/scan,vendome_corr_scan_tb,$(ECO_FINAL) $(FINAL_BAND_NETLIST),vendome_corr,$(ECO_SCAN_BROKEN))
	@longest=$$(sed -n 's/^[0-9]* chains of [0-9]* to \([0-9]*\) flops.*/\1/p' $(ECO_CHECKS)/scan/chains.txt); \
	  test -n "$$longest" && test "$$longest" -le $(ECO_CHAIN_LIMIT) \
	  || { echo "ECO scan chains: the longest has $${longest:-an unread number of} flops, against $(ECO_CHAIN_LIMIT)"; exit 1; }; \
	  echo "ECO scan chains: the longest has $$longest flops, against $(ECO_CHAIN_LIMIT)"

eco-check-hold-buffers: check-hold-buffers-case $(ECO_BACKEND)/final.def
	$(PYTHON) scripts/check_hold_buffers.py $(ECO_BACKEND)/final.def --lef $(HOLD_LEFS) $(LAYOUT_BAND_ABSTRACT)

eco-check-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing FLAT=$(ECO)/flat_timing FLAT_TOP_NETLIST=$(ECO_FINAL) \
	  FLAT_TOP_SPEF=$(ECO_BACKEND)/final.spef

# The ECO'd top keeps the partition's margin: no ratio over 180.
ECO_ANTENNA_BAR := 180

eco-check-antenna: check-antenna-strict-case $(ANTENNA)/strict.drc $(ANTENNA)/rules.json $(ECO_BACKEND)/final.gds
	@mkdir -p $(ECO_CHECKS)/antenna
	rm -f $(ECO_CHECKS)/antenna/*.lyrdb $(ECO_CHECKS)/antenna/*.txt
	$(KLAYOUT) -b -r $(abspath $(ANTENNA)/strict.drc) -rd input=$(abspath $(ECO_BACKEND)/final.gds) -rd topcell=vendome_corr \
	  -rd report=$(abspath $(ECO_CHECKS)/antenna/vendome_corr.lyrdb) -rd drc_json_default=$(abspath $(ANTENNA)/rules.json) \
	  -rd threads=$(THREADS) > $(ECO_CHECKS)/antenna/vendome_corr.log 2>&1 || { tail -20 $(ECO_CHECKS)/antenna/vendome_corr.log; exit 1; }
	$(PYTHON) scripts/antenna_summary.py $(ECO_CHECKS)/antenna/vendome_corr.lyrdb --threshold $(ANTENNA_LISTING) \
	  --stand $(ECO_ANTENNA_BAR) > $(ECO_CHECKS)/antenna/vendome_corr.txt || { cat $(ECO_CHECKS)/antenna/vendome_corr.txt; exit 1; }
	cat $(ECO_CHECKS)/antenna/vendome_corr.txt

# shift clock-pin skew of the ECO'd top on its sign-off's parasitics: $(1) corner, $(2) allowances, $(3) log
ECO_SKEW_RUN = CORNER=$(HANDOFF_CORNER_$(1)) CAPACITANCE_SCALE=$(FLAT_CAPACITANCE_$(1)) REQUIRED='$(2)' \
  LIBS='$(call HANDOFF_LIBERTY,$(1),band_correlator)' TOP_NETLIST=$(ECO_FINAL) BAND_NETLIST=$(FINAL_BAND_NETLIST) \
  TOP_SPEF=$(ECO_RECORD)/parasitics/$(HANDOFF_CORNER_$(1)).spef \
  BAND_SPEF=$(HANDOFF_RECORD)/band_correlator/parasitics/$(HANDOFF_CORNER_$(1)).spef \
  TOP_SDC=constraints/vendome_corr.shift.sdc $(STA) -no_init -exit -threads 4 scripts/shift_clock_skew.tcl > $(3) 2>&1

eco-shift-clock-skew: $(ECO_FINAL) $(FINAL_BAND_NETLIST)
	@mkdir -p $(ECO)/shift_clock_skew
	@status=0; $(foreach corner,slow fast,$(call ECO_SKEW_RUN,$(corner),$(SKEW_ALLOWED),$(ECO)/shift_clock_skew/$(corner).log) \
	  || { tail -5 $(ECO)/shift_clock_skew/$(corner).log; status=1; };) \
	  $(PYTHON) scripts/shift_clock_skew.py $(foreach corner,slow fast,$(corner)=$(ECO)/shift_clock_skew/$(corner).log) || status=1; \
	  exit $$status

# the ECO's netlists, DEFs and databases count for the removed-cell check
SAVED += $(shell find -L $(ECO) -type f \( -name '*.v' -o -name '*.def' -o -name '*.odb' \) \
  -not -path '*/equiv*/ref.v' -not -path '*/stages/*' -not -path '$(ECO_SOURCE)/*' 2>/dev/null | sort)

# the ECO'd top's abstract, in a session of the slow corner alone, and the
# constraints that its hand-off views are written from
ECO_ABSTRACT := $(ECO)/abstract

.PHONY: eco-abstract eco-check-lef
eco-abstract: $(ECO_ABSTRACT)/vendome_corr.lef $(ECO_ABSTRACT)/views.sdc $(ECO_ABSTRACT)/views.shift.sdc

$(ECO_ABSTRACT)/views.sdc: $(ABSTRACT_TOP)/views.sdc
	@mkdir -p $(@D)
	cp -p $< $@

$(ECO_ABSTRACT)/views.shift.sdc: $(ABSTRACT_TOP)/views.shift.sdc
	@mkdir -p $(@D)
	cp -p $< $@

$(ECO_ABSTRACT)/views.hash: FORCE $(ECO_BACKEND)/final.def $(ECO_ABSTRACT)/views.sdc
	$(call BACKEND_HASH,TOP,flow/abstract_views.tcl $(ECO_BACKEND)/final.odb $(ECO_ABSTRACT)/views.sdc)

$(ECO_ABSTRACT)/vendome_corr.lef: $(ECO_ABSTRACT)/views.hash
	$(call BACKEND_RUN,TOP,$(ECO_ABSTRACT),views_slow,flow/abstract_views.tcl,vendome_corr,$(ECO_ABSTRACT)/views.sdc,$(ECO_BACKEND)/final.odb,slow,OUTPUT_LEF='$(abspath $(ECO_ABSTRACT))/vendome_corr.lef')

# The ECO'd top's LEF must equal that of 1.2 in its pins and obstructions; the
# antenna figures of its pins follow the rerouted wires and are left out. The
# case moves one pin shape by a grid step, which must fail.
LEF_SHAPES = sed -n '/^  PIN /,/^END vendome_corr/p' $(1) | grep -v '^ *ANTENNA' > $(2)

eco-check-lef: $(ECO_ABSTRACT)/vendome_corr.lef $(ABSTRACT_TOP)/vendome_corr.lef
	@$(call LEF_SHAPES,$(ABSTRACT_TOP)/vendome_corr.lef,$(ECO_ABSTRACT)/release12.shapes)
	@$(call LEF_SHAPES,$(ECO_ABSTRACT)/vendome_corr.lef,$(ECO_ABSTRACT)/eco.shapes)
	@test -s $(ECO_ABSTRACT)/eco.shapes || { echo 'the ECO LEF has no pins'; exit 1; }
	@awk '/RECT/ && !done { $$2 = $$2 + 0.005; done = 1 } { print }' $(ECO_ABSTRACT)/eco.shapes > $(ECO_ABSTRACT)/case.shapes
	@! cmp -s $(ECO_ABSTRACT)/release12.shapes $(ECO_ABSTRACT)/case.shapes || { echo 'the LEF check passed a moved pin'; exit 1; }
	@cmp -s $(ECO_ABSTRACT)/release12.shapes $(ECO_ABSTRACT)/eco.shapes \
	  || { diff $(ECO_ABSTRACT)/release12.shapes $(ECO_ABSTRACT)/eco.shapes | head; \
	       echo 'the ECO LEF differs from that of 1.2 in pins or obstructions'; exit 1; }
	@echo "ECO LEF: pins and obstructions equal to those of 1.2 ($$(grep -c '^  PIN ' $(ECO_ABSTRACT)/eco.shapes) pins), and a moved pin fails"

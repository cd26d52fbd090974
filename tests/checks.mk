# project checks that sign-off does not make

CHECKS := $(BUILD)/checks
CHECK_CELLS := $(KIT)/sg13g2_stdcell.v $(KIT)/sg13g2_udp.v
CHECK_MEMORIES := $(foreach macro,$(MACROS),$(SRAM)/verilog/$(macro).v) \
  $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECK_TOP_RTL = $(shell $(PYTHON) scripts/design_files.py designs/vendome_corr.json)

.PHONY: check-reset-rtl check-reset-netlist check-reset-final check-scan-band check-scan-top check-scan-band-final \
  check-scan-top-final check-hold-buffers check-hold-buffers-case

# reset: $(1) run name, $(2) bench, $(3) sources, $(4) set for netlists
# Each bench must pass, and must fail with +skip_reset, which leaves every reset high.
define RESET_CHECK
	@mkdir -p $(CHECKS)/reset
	@$(call SIM_RUN,$(2),$(3),,$(CHECKS)/reset/$(1).log,$(4)) && grep -q 'reset check: pass' $(CHECKS)/reset/$(1).log \
	  || { tail -20 $(CHECKS)/reset/$(1).log; echo '$(1): FAIL'; exit 1; }
	@! $(call SIM_RUN,$(2),$(3),+skip_reset,$(CHECKS)/reset/$(1)_skip.log,$(4)) \
	  && grep -q 'unknown' $(CHECKS)/reset/$(1)_skip.log \
	  || { tail -20 $(CHECKS)/reset/$(1)_skip.log; echo '$(1): passed without a reset'; exit 1; }
	@echo '$(1): pass, and fails without a reset'
endef

check-reset-rtl:
	$(call RESET_CHECK,band_correlator_rtl,band_correlator_reset_tb,$(BAND_RTL) tests/models/sg13g2_slgcp_1.v \
	  $(CHECK_MEMORIES) tests/reset/band_correlator_reset_tb.sv,)
	$(call RESET_CHECK,vendome_corr_rtl,vendome_corr_reset_tb,$(CHECK_TOP_RTL) tests/models/sg13g2_slgcp_1.v \
	  $(CHECK_MEMORIES) tests/reset/vendome_corr_reset_tb.sv,)

check-reset-netlist: $(BAND_NETLIST) $(TOP_NETLIST) | $(KIT_DONE)
	$(call RESET_CHECK,band_correlator_netlist,band_correlator_reset_tb,rtl/vendome_pkg.sv $(CHECK_CELLS) \
	  $(CHECK_MEMORIES) $(BAND_NETLIST) tests/reset/band_correlator_reset_tb.sv,netlist)
	$(call RESET_CHECK,vendome_corr_netlist,vendome_corr_reset_tb,rtl/vendome_pkg.sv $(CHECK_CELLS) \
	  $(CHECK_MEMORIES) $(BAND_NETLIST) $(TOP_NETLIST) tests/reset/vendome_corr_reset_tb.sv,netlist)

# reset on the final netlists, and on copies with the reset of one output register cut

FINAL_BAND_NETLIST := $(BACKEND_BAND)/final.v
FINAL_TOP_NETLIST := $(BACKEND_TOP)/final.v

# reset, cut: $(1) run name, $(2) bench, $(3) netlist to cut, $(4) its module, $(5) output port, $(6) other netlists
# The copy leaves the reset pin of the register behind the port on an undriven
# net, so the port must be unknown while the reset is asserted.
define RESET_CUT_CHECK
	@mkdir -p $(CHECKS)/reset
	$(PYTHON) scripts/cut_reset.py $(3) $(CHECKS)/reset/$(1).v --top $(4) --port $(5)
	@! $(call SIM_RUN,$(2),rtl/vendome_pkg.sv $(CHECK_CELLS) $(CHECK_MEMORIES) $(6) $(CHECKS)/reset/$(1).v \
	  tests/reset/$(2).sv,,$(CHECKS)/reset/$(1).log,netlist) \
	  && grep 'reset check: $(5) unknown while reset is asserted' $(CHECKS)/reset/$(1).log \
	  || { tail -20 $(CHECKS)/reset/$(1).log; echo '$(1): passed with the reset of $(5) cut'; exit 1; }
	@echo '$(1): fails with the reset of $(5) cut'
endef

check-reset-final: $(FINAL_BAND_NETLIST) $(FINAL_TOP_NETLIST) | $(KIT_DONE)
	$(call RESET_CHECK,band_correlator_final,band_correlator_reset_tb,rtl/vendome_pkg.sv $(CHECK_CELLS) \
	  $(CHECK_MEMORIES) $(FINAL_BAND_NETLIST) tests/reset/band_correlator_reset_tb.sv,netlist)
	$(call RESET_CUT_CHECK,band_correlator_final_cut,band_correlator_reset_tb,$(FINAL_BAND_NETLIST),band_correlator,tap_valid,)
	$(call RESET_CHECK,vendome_corr_final,vendome_corr_reset_tb,rtl/vendome_pkg.sv $(CHECK_CELLS) \
	  $(CHECK_MEMORIES) $(FINAL_BAND_NETLIST) $(FINAL_TOP_NETLIST) tests/reset/vendome_corr_reset_tb.sv,netlist)
	$(call RESET_CUT_CHECK,vendome_corr_final_cut,vendome_corr_reset_tb,$(FINAL_TOP_NETLIST),vendome_corr,meas_valid,$(FINAL_BAND_NETLIST))

# scan shift through every chain of the placed and stitched netlist

SCAN_BAND := $(CHECKS)/scan/band_correlator
SCAN_TOP := $(CHECKS)/scan/vendome_corr

$(SCAN_BAND)/placed.v: $(LAYOUT_BAND)/placed.def scripts/write_netlist.tcl
	@mkdir -p $(@D)
	INPUT_DB=$(LAYOUT_BAND)/placed.odb OUTPUT_NETLIST=$@ $(PNR_LAYOUT) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { cat $(@D)/netlist.log; exit 1; }

$(SCAN_TOP)/placed.v: $(LAYOUT_TOP)/placed.def scripts/write_netlist.tcl
	@mkdir -p $(@D)
	INPUT_DB=$(LAYOUT_TOP)/placed.odb OUTPUT_NETLIST=$@ $(PNR_LAYOUT) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { cat $(@D)/netlist.log; exit 1; }

# scan: $(1) folder, $(2) bench, $(3) netlists, level first, $(4) top, $(5) chain to break
# The broken copy swaps the scan inputs of two flops a third of the way apart
# on one chain, and must fail.
define SCAN_CHECK
	$(PYTHON) scripts/scan_chains.py $(3) --top $(4) --chains $(1)/chains.hex \
	  --break-chain $(5) --broken $(1)/broken.v > $(1)/chains.txt || { cat $(1)/chains.txt; exit 1; }
	@grep -v '^chain ' $(1)/chains.txt
	@$(call SIM_RUN,$(2),rtl/vendome_pkg.sv $(CHECK_CELLS) $(CHECK_MEMORIES) $(3) tests/scan/scan_shift_checker.sv \
	  tests/scan/$(2).sv,+chains=$(1)/chains.hex,$(1)/shift.log,netlist) && grep -q 'scan shift: pass' $(1)/shift.log \
	  || { grep 'scan shift' $(1)/shift.log | tail -20; echo '$(4) scan shift: FAIL'; exit 1; }
	@grep 'scan shift: pass' $(1)/shift.log
	@! $(call SIM_RUN,$(2),rtl/vendome_pkg.sv $(CHECK_CELLS) $(CHECK_MEMORIES) $(1)/broken.v $(wordlist 2,9,$(3)) tests/scan/scan_shift_checker.sv \
	  tests/scan/$(2).sv,+chains=$(1)/chains.hex,$(1)/broken.log,netlist) && grep -q 'wrong bits' $(1)/broken.log \
	  || { tail -20 $(1)/broken.log; echo '$(4) scan shift passed a broken chain'; exit 1; }
	@echo '$(4) scan shift: pass, and fails on chain $(5) broken'
endef

check-scan-band: $(SCAN_BAND)/placed.v | $(KIT_DONE)
	$(call SCAN_CHECK,$(SCAN_BAND),band_correlator_scan_tb,$(SCAN_BAND)/placed.v,band_correlator,1)

check-scan-top: $(SCAN_TOP)/placed.v $(SCAN_BAND)/placed.v | $(KIT_DONE)
	$(call SCAN_CHECK,$(SCAN_TOP),vendome_corr_scan_tb,$(SCAN_TOP)/placed.v $(SCAN_BAND)/placed.v,vendome_corr,34)

# the same through the final netlists, after clock tree, repair, hold buffers and diodes
# Each run starts from an empty folder, so that no result of an earlier run is read.

check-scan-band-final: $(FINAL_BAND_NETLIST) | $(KIT_DONE)
	@rm -rf $(SCAN_BAND)/final && mkdir -p $(SCAN_BAND)/final
	$(call SCAN_CHECK,$(SCAN_BAND)/final,band_correlator_scan_tb,$(FINAL_BAND_NETLIST),band_correlator,1)

check-scan-top-final: $(FINAL_TOP_NETLIST) $(FINAL_BAND_NETLIST) | $(KIT_DONE)
	@rm -rf $(SCAN_TOP)/final && mkdir -p $(SCAN_TOP)/final
	$(call SCAN_CHECK,$(SCAN_TOP)/final,vendome_corr_scan_tb,$(FINAL_TOP_NETLIST) $(FINAL_BAND_NETLIST),vendome_corr,34)

# hold-buffer share of a routed level

LEVEL ?= band_correlator
HOLD_DEF ?= $(BUILD)/$(LEVEL)/backend/final.def
HOLD_LEFS := $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEF) $(LAYOUT_MACRO_LEFS)

check-hold-buffers-case: | $(KIT_DONE)
	@mkdir -p $(CHECKS)
	@! $(PYTHON) scripts/check_hold_buffers.py tests/cases/hold_buffers.def --lef $(HOLD_LEFS) > $(CHECKS)/case_hold_buffers.txt \
	  && grep -q '12 cells.*12.05%' $(CHECKS)/case_hold_buffers.txt \
	  || { cat $(CHECKS)/case_hold_buffers.txt; echo 'check_hold_buffers passed 12% of hold buffers'; exit 1; }
	@echo 'check_hold_buffers turns down 12% of hold buffers'

check-hold-buffers: check-hold-buffers-case $(HOLD_DEF)
	$(PYTHON) scripts/check_hold_buffers.py $(HOLD_DEF) --lef $(HOLD_LEFS) $(if $(filter vendome_corr,$(LEVEL)),$(LAYOUT_BAND_ABSTRACT))

# flat timing across the hierarchy, from each level's final netlist and parasitics
# Every grade is timed on the one layout, each into its own folder.

FLAT := $(BUILD)/flat_timing/$(GRADE)
FLAT_TOP_NETLIST ?= $(BACKEND_TOP)/final.v
FLAT_TOP_SPEF ?= $(BACKEND_TOP)/final.spef
FLAT_BAND_NETLIST := $(BACKEND_BAND)/final.v
FLAT_BAND_SPEF := $(BACKEND_BAND)/final.spef
FLAT_LIBERTY_slow = $(BACKEND_SLOW_LIBERTY)
FLAT_LIBERTY_fast = $(BACKEND_FAST_LIBERTY)

# The port registers across the levels may be 0.250 ns apart at either grade, a tenth of the
# partition's 40% of the core period at 6.25 ns. Each reset must reach the partitions' pins
# within 1.9 ns of the top's ports and every register behind a pin within 4.0 ns of it,
# recovery time included, which together keep to one core period at the fast grade.
FLAT_SKEW_LIMIT := 0.250
FLAT_RESET_PIN_LIMIT := 1.9
FLAT_RESET_INSIDE_LIMIT := 4.0

.PHONY: check-flat-timing check-flat-timing-case check-flat-timing-reset-case check-flat-timing-reset-pin-case \
  check-flat-timing-reset-inside-case

# sign-off's scale of the extracted capacitance at each corner
FLAT_CAPACITANCE_slow := 1.12
FLAT_CAPACITANCE_fast := 0.88

# $(1) corner, $(2) mode, $(3) top netlist, $(4) log, $(5) top constraints if not the mode's own,
# $(6) partition netlist if not the final one
FLAT_RUN = GRADE=$(GRADE) CORE_PERIOD=$(GRADE_PERIOD) CORNER=$(1) MODE=$(2) SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
  RESET_PIN_LIMIT=$(FLAT_RESET_PIN_LIMIT) RESET_INSIDE_LIMIT=$(FLAT_RESET_INSIDE_LIMIT) LIBS='$(FLAT_LIBERTY_$(1))' \
  CAPACITANCE_SCALE=$(FLAT_CAPACITANCE_$(1)) WORK_DIR=$(basename $(4)) \
  TOP_NETLIST=$(3) TOP_SPEF=$(FLAT_TOP_SPEF) BAND_NETLIST=$(or $(6),$(FLAT_BAND_NETLIST)) BAND_SPEF=$(FLAT_BAND_SPEF) \
  TOP_SDC=$(or $(5),constraints/vendome_corr.$(2).sdc) BAND_SDC=constraints/band_correlator.$(2).sdc \
  $(PNR_LAYOUT) scripts/flat_timing.tcl > $(4) 2>&1

FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BAND_NETLIST) $(FLAT_BAND_SPEF)

# The case clocks partition 0 through five more buffers, about 0.5 ns late,
# which must fail on skew.
check-flat-timing-case: $(FLAT_INPUTS) | $(KIT_DONE)
	@mkdir -p $(FLAT)/case
	$(PYTHON) scripts/delay_clock_pin.py $(FLAT_TOP_NETLIST) $(FLAT)/case/late_clock.v --instance u_band0 --pin clk_core --count 5
	@! $(call FLAT_RUN,slow,func,$(FLAT)/case/late_clock.v,$(FLAT)/case/func-slow.log) \
	  && grep '^flat timing $(GRADE) func slow: .*FAIL (.*skew' $(FLAT)/case/func-slow.log \
	  || { tail -20 $(FLAT)/case/func-slow.log; echo 'flat timing passed a partition clock five buffers late'; exit 1; }
	@echo 'flat timing turns down a partition clock five buffers late'

# The second case leaves the sample reset into partition 0 untimed, which
# must fail on the resets.
check-flat-timing-reset-case: $(FLAT_INPUTS) | $(KIT_DONE)
	@mkdir -p $(FLAT)/case
	{ cat constraints/vendome_corr.func.sdc; echo 'set_false_path -through [get_pins u_band0/rst_adc_n]'; } > $(FLAT)/case/untimed_reset.sdc
	@! $(call FLAT_RUN,slow,func,$(FLAT_TOP_NETLIST),$(FLAT)/case/reset-slow.log,$(FLAT)/case/untimed_reset.sdc) \
	  && grep '^flat timing $(GRADE) func slow: .*FAIL (resets' $(FLAT)/case/reset-slow.log \
	  && grep '^u_band0  rst_adc_n  *unconstrained' $(FLAT)/case/reset-slow.log \
	  || { tail -20 $(FLAT)/case/reset-slow.log; echo 'flat timing passed an untimed reset into a partition'; exit 1; }
	@echo 'flat timing turns down an untimed reset into a partition'

# The third case brings the core reset to partition 0's pin through 30 more
# buffers, more than the top's 1.9 ns on their own, and the fourth brings it
# to every register of each partition through 60 buffers behind the pin.
# Both must fail on their bound in shift, where the bypass takes the ports
# straight into the partitions.
check-flat-timing-reset-pin-case: $(FLAT_INPUTS) | $(KIT_DONE)
	@mkdir -p $(FLAT)/case
	$(PYTHON) scripts/delay_clock_pin.py $(FLAT_TOP_NETLIST) $(FLAT)/case/late_reset.v --instance u_band0 --pin rst_core_n --count 30
	@! $(call FLAT_RUN,slow,shift,$(FLAT)/case/late_reset.v,$(FLAT)/case/reset-pin-slow.log) \
	  && grep '^flat timing $(GRADE) shift slow: .*FAIL (.*reset to pins' $(FLAT)/case/reset-pin-slow.log \
	  && grep '^u_band0  rst_core_n .* FAIL (to pin' $(FLAT)/case/reset-pin-slow.log \
	  || { tail -20 $(FLAT)/case/reset-pin-slow.log; echo 'flat timing passed a core reset 30 buffers late at partition 0'; exit 1; }
	@echo 'flat timing turns down a core reset 30 buffers late at partition 0'

check-flat-timing-reset-inside-case: $(FLAT_INPUTS) | $(KIT_DONE)
	@mkdir -p $(FLAT)/case
	$(PYTHON) scripts/delay_clock_pin.py $(FLAT_BAND_NETLIST) $(FLAT)/case/late_reset_inside.v --port rst_core_n --count 60
	@! $(call FLAT_RUN,slow,shift,$(FLAT_TOP_NETLIST),$(FLAT)/case/reset-inside-slow.log,,$(FLAT)/case/late_reset_inside.v) \
	  && grep '^flat timing $(GRADE) shift slow: .*FAIL (.*reset inside' $(FLAT)/case/reset-inside-slow.log \
	  && grep '^u_band0  rst_core_n .* FAIL (.*inside' $(FLAT)/case/reset-inside-slow.log \
	  || { tail -20 $(FLAT)/case/reset-inside-slow.log; echo 'flat timing passed a core reset 60 buffers deep in the partitions'; exit 1; }
	@echo 'flat timing turns down a core reset 60 buffers deep in the partitions'

check-flat-timing: check-flat-timing-case check-flat-timing-reset-case check-flat-timing-reset-pin-case \
  check-flat-timing-reset-inside-case | $(KIT_DONE)
	@status=0; $(foreach corner,slow fast,$(foreach mode,func shift, \
	  $(call FLAT_RUN,$(corner),$(mode),$(FLAT_TOP_NETLIST),$(FLAT)/$(mode)-$(corner).log) || status=1; \
	  grep '^flat timing' $(FLAT)/$(mode)-$(corner).log || { tail -5 $(FLAT)/$(mode)-$(corner).log; status=1; };)) \
	  exit $$status

# The case behind the rtl check's pending row: a slice of the estimator whose
# 1-bit unpacked arrays the check reads with crossed names, and the same slice
# with two of those arrays packed. The first fails the check and the second
# passes it.
RTL_CASE := $(BUILD)/rtl_check
RTL_CASE_SOURCE := tests/cases/rtl_check/estimator_slice.sv

.PHONY: rtl-check-case

$(RTL_CASE)/unpacked/estimator_slice.sv: $(RTL_CASE_SOURCE)
	mkdir -p $(@D)
	cp $< $@

$(RTL_CASE)/packed/estimator_slice.sv: $(RTL_CASE_SOURCE)
	mkdir -p $(@D)
	sed -e 's/^  logic last_in_range \[2\];/  logic [1:0] last_in_range;/' \
	  -e 's/^  logic last_negative \[2\];/  logic [1:0] last_negative;/' $< > $@

$(RTL_CASE)/%/slice.json: tests/cases/rtl_check/slice.json
	mkdir -p $(@D)
	sed 's/VARIANT/$*/' $< > $@

$(RTL_CASE)/%/synth/netlist.v: $(RTL_CASE)/%/estimator_slice.sv | $(KIT_DONE)
	$(call SYNTH_RUN,estimator_slice,$(RTL_CASE)/$*/synth,rtl/code_triangle.sv $<,tests/cases/rtl_check/slice.sdc,,)

$(RTL_CASE)/%/slice.def: $(RTL_CASE)/%/synth/netlist.v tests/cases/rtl_check/floorplan.tcl
	TECH_LEF=$(KIT)/sg13g2_tech.lef CELL_LEF=$(KIT)/sg13g2_stdcell.lef NETLIST=$< OUTPUT_DEF=$@ \
	  $(PNR_LAYOUT) tests/cases/rtl_check/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }

.PRECIOUS: $(RTL_CASE)/%/synth/netlist.v

rtl-check-case: $(foreach variant,unpacked packed,$(RTL_CASE)/$(variant)/slice.def $(RTL_CASE)/$(variant)/slice.json)
	-signoff run tests/cases/rtl_check/slice.toml --only rtl --out $(RTL_CASE)/unpacked/signoff
	cat $(RTL_CASE)/unpacked/signoff/rtl/points.txt
	signoff run tests/cases/rtl_check/slice.toml -D variant=packed --only rtl --out $(RTL_CASE)/packed/signoff

# antenna ratios of each level's final GDS, by a stricter copy of the kit's
# deck made at run time
# The kit's deck lets a diode protect its net on every layer once any metal
# joins them. The copy counts a diode only on the layers that already join
# it, so a net that reaches its diode through a higher metal is judged
# without one below. Its listing threshold is lowered so that the worst
# ratios are seen. The kit's limit is 200; revision 2 holds both levels to
# 180, so that a net keeps a tenth of the limit in hand.
ANTENNA := $(CHECKS)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_LISTING := 100
ANTENNA_BAR := 180

.PHONY: check-antenna-strict check-antenna-strict-case

$(ANTENNA)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	grep -q '"d" => diode, var =>' $@ && grep -q "put('has_diode', 0)" $@ \
	  || { echo 'the antenna deck no longer has the lines that the strict copy changes'; rm -f $@; exit 1; }

$(ANTENNA)/rules.json: $(ANTENNA_DECKS)/sg13g2_tech_default.json
	@mkdir -p $(@D)
	$(PYTHON) -c 'import json, sys; rules = json.load(open(sys.argv[1])); rules["drc_rules"]["Ant_b"] = float(sys.argv[2]); json.dump(rules, open(sys.argv[3], "w"), indent=1)' \
	  $< $(ANTENNA_LISTING) $@

# $(1) level
define ANTENNA_RUN
	$(KLAYOUT) -b -r $(abspath $(ANTENNA)/strict.drc) -rd input=$(abspath $(BUILD)/$(1)/backend/final.gds) -rd topcell=$(1) \
	  -rd report=$(abspath $(ANTENNA)/$(1).lyrdb) -rd drc_json_default=$(abspath $(ANTENNA)/rules.json) -rd threads=$(THREADS) \
	  > $(ANTENNA)/$(1).log 2>&1 || { tail -20 $(ANTENNA)/$(1).log; exit 1; }
	$(PYTHON) scripts/antenna_summary.py $(ANTENNA)/$(1).lyrdb --threshold $(ANTENNA_LISTING) --stand $(ANTENNA_BAR) > $(ANTENNA)/$(1).txt \
	  || { cat $(ANTENNA)/$(1).txt; exit 1; }
	cat $(ANTENNA)/$(1).txt
endef

check-antenna-strict-case:
	@mkdir -p $(CHECKS)
	@! $(PYTHON) scripts/antenna_summary.py tests/cases/antenna_over.lyrdb --threshold $(ANTENNA_LISTING) --stand $(ANTENNA_BAR) > $(CHECKS)/case_antenna.txt \
	  && grep -q 'over 180: 1' $(CHECKS)/case_antenna.txt \
	  || { cat $(CHECKS)/case_antenna.txt; echo 'antenna_summary passed a ratio of 245'; exit 1; }
	@echo 'antenna_summary turns down a ratio of 245'

check-antenna-strict: check-antenna-strict-case $(ANTENNA)/strict.drc $(ANTENNA)/rules.json
	rm -f $(ANTENNA)/*.lyrdb $(ANTENNA)/*.txt
	$(call ANTENNA_RUN,band_correlator)
	$(call ANTENNA_RUN,vendome_corr)

# The case drops every second strap of the partition's VDD pin from its LEF,
# which must fail on straps that are drawn but neither pin nor obstruction.
.PHONY: check-abstract-metal-case

check-abstract-metal-case: $(ABSTRACT_BAND)/band_correlator.lef $(BACKEND_BAND)/final.gds
	@mkdir -p $(CHECKS)/abstract_metal
	awk '/^  PIN VDD$$/ { pin = 1 } /^  END VDD$$/ { pin = 0 } pin && /RECT/ && ++count % 2 == 0 { next } { print }' \
	  $(ABSTRACT_BAND)/band_correlator.lef > $(CHECKS)/abstract_metal/half_pins.lef
	@! $(PYTHON) scripts/check_abstract_metal.py $(CHECKS)/abstract_metal/half_pins.lef $(BACKEND_BAND)/final.gds \
	  --top band_correlator --layer-map $(BACKEND_LAYER_MAP) --layers TopMetal1 > $(CHECKS)/abstract_metal/half_pins.txt \
	  && grep -q 'neither pin nor obstruction' $(CHECKS)/abstract_metal/half_pins.txt \
	  || { cat $(CHECKS)/abstract_metal/half_pins.txt; echo 'check_abstract_metal passed a LEF without half its VDD straps'; exit 1; }
	@echo 'check_abstract_metal turns down a LEF without half its VDD straps'

# timing views against flat timing, per port, check and clock
# The handed-off views are judged, which are written on sign-off's extraction,
# so the flat session that splits off the extraction part reads sign-off's
# extraction too. The netlists and extractions are read where the back end
# and sign-off left them and are not prerequisites, so that the check never
# starts the back end; the driver fails on any file that is missing.
VIEWS_CHECK := $(CHECKS)/views
# the sum of the largest extraction, cell Liberty and modelling parts, derived
# in the Integration notes
VIEWS_TOLERANCE_band_correlator := 0.005
VIEWS_TOLERANCE_vendome_corr := 0.015
VIEWS_FLOW_LIBERTY_slow = $(BACKEND_SLOW_LIBERTY)
VIEWS_FLOW_LIBERTY_typ = $(BACKEND_TYP_LIBERTY)
VIEWS_FLOW_LIBERTY_fast = $(BACKEND_FAST_LIBERTY)
VIEWS_LIB_func = $(1)_$(2).lib
VIEWS_LIB_shift = $(1)_shift_$(2).lib
VIEWS_SDC_func := views.sdc
VIEWS_SDC_shift := views.shift.sdc
VIEWS_SPEF_func = views_$(2).spef
VIEWS_SPEF_shift = $(1)_shift_views_$(2).spef

# $(1) level, $(2) mode, $(3) corner, $(4) view's Liberty, $(5) output folder
VIEWS_RUN = $(PYTHON) scripts/check_views.py --level $(1) --mode $(2) --corner $(3) --sta $(STA) \
  --view $(4) --sdc $(BUILD)/$(HANDOFF_FROM_$(1))/abstract/$(VIEWS_SDC_$(2)) \
  --netlists $(BUILD)/$(HANDOFF_FROM_$(1))/backend/final.v $(if $(filter vendome_corr,$(1)),$(BACKEND_BAND)/final.v \
    --partitions u_band0 u_band1 u_band2 u_band3 \
    --partition-spef $(call HANDOFF_RECORD_OF,band_correlator,$(HANDOFF_VIEW_GRADE))/parasitics/$(HANDOFF_CORNER_$(3)).spef \
    --flow-partition-spef $(call HANDOFF_RECORD_OF,band_correlator,$(HANDOFF_VIEW_GRADE))/parasitics/$(HANDOFF_CORNER_$(3)).spef) \
  --spef $(call HANDOFF_RECORD_OF,$(1),$(HANDOFF_VIEW_GRADE))/parasitics/$(HANDOFF_CORNER_$(3)).spef \
  --libs $(call HANDOFF_LIBERTY,$(3),band_correlator) \
  --flow-spef $(call HANDOFF_RECORD_OF,$(1),$(HANDOFF_VIEW_GRADE))/parasitics/$(HANDOFF_CORNER_$(3)).spef \
  --flow-libs $(VIEWS_FLOW_LIBERTY_$(3)) \
  --tolerance $(VIEWS_TOLERANCE_$(1)) --out $(5)

.PHONY: check-views check-views-case

# $(1) level, $(2) mode, $(3) corner
define VIEWS_RULE
.PHONY: check-views-$(1)-$(2)-$(3)
check-views-$(1)-$(2)-$(3): check-views-case $(HANDOFF_VIEWS)/$(1)/$(call VIEWS_LIB_$(2),$(1),$(3))
	@rm -rf $(VIEWS_CHECK)/$(1)/$(2)_$(3) && mkdir -p $(VIEWS_CHECK)/$(1)
	@$(call VIEWS_RUN,$(1),$(2),$(3),$(HANDOFF_VIEWS)/$(1)/$(call VIEWS_LIB_$(2),$(1),$(3)),$(VIEWS_CHECK)/$(1)/$(2)_$(3)) \
	  > $(VIEWS_CHECK)/$(1)/$(2)_$(3).txt 2>&1; status=$$$$?; cat $(VIEWS_CHECK)/$(1)/$(2)_$(3).txt; exit $$$$status
endef
$(foreach level,band_correlator vendome_corr,$(foreach mode,func shift,$(foreach corner,slow typ fast, \
  $(eval $(call VIEWS_RULE,$(level),$(mode),$(corner))))))

# The case reads the partition's functional view as its shift view, which must
# fail on the scan inputs' hold, held false in the functional mode alone.
check-views-case: $(HANDOFF_VIEWS)/band_correlator/band_correlator_slow.lib
	@rm -rf $(VIEWS_CHECK)/case && mkdir -p $(VIEWS_CHECK)/case
	@! $(call VIEWS_RUN,band_correlator,shift,slow,$(HANDOFF_VIEWS)/band_correlator/band_correlator_slow.lib,$(VIEWS_CHECK)/case) \
	  > $(VIEWS_CHECK)/case/result.txt 2>&1 \
	  && grep -q '^check_views: band_correlator shift slow: scan_in\[1\] hold clk_core timed in the flat alone$$' $(VIEWS_CHECK)/case/result.txt \
	  || { cat $(VIEWS_CHECK)/case/result.txt; echo 'check_views passed the functional view as the shift view'; exit 1; }
	@grep -m1 'timed in the flat alone' $(VIEWS_CHECK)/case/result.txt
	@tail -1 $(VIEWS_CHECK)/case/result.txt
	@echo 'check_views turns down the functional view read as the shift view'

check-views: $(foreach level,band_correlator vendome_corr,$(foreach mode,func shift,$(foreach corner,slow typ fast, \
  check-views-$(level)-$(mode)-$(corner))))

# clock pin skew in shift, flat across both levels on sign-off's parasitics

SKEW := $(BUILD)/shift_clock_skew/$(GRADE)
SKEW_INPUTS = $(FINAL_TOP_NETLIST) $(FINAL_BAND_NETLIST) constraints/vendome_corr.shift.sdc \
  $(foreach level,vendome_corr band_correlator,$(foreach corner,slow fast, \
    $(call HANDOFF_RECORD_OF,$(level),$(GRADE))/parasitics/$(HANDOFF_CORNER_$(corner)).spef))

# The skew each clock pin may have against the other two, as the Integration
# notes require it of the chip: clock, direction, ns.
SKEW_ALLOWED := clk_core later 0.19 clk_core earlier 0.18 clk_adc later 37.0 clk_adc earlier 0.28 \
  clk_reg later 0.18 clk_reg earlier 0.19

.PHONY: shift-clock-skew shift-clock-skew-case

# $(1) corner, $(2) allowances, $(3) log
SKEW_RUN = GRADE=$(GRADE) CORE_PERIOD=$(GRADE_PERIOD) CORNER=$(HANDOFF_CORNER_$(1)) CAPACITANCE_SCALE=$(FLAT_CAPACITANCE_$(1)) REQUIRED='$(2)' \
  LIBS='$(call HANDOFF_LIBERTY,$(1),band_correlator)' TOP_NETLIST=$(FINAL_TOP_NETLIST) BAND_NETLIST=$(FINAL_BAND_NETLIST) \
  TOP_SPEF=$(call HANDOFF_RECORD_OF,vendome_corr,$(GRADE))/parasitics/$(HANDOFF_CORNER_$(1)).spef \
  BAND_SPEF=$(call HANDOFF_RECORD_OF,band_correlator,$(GRADE))/parasitics/$(HANDOFF_CORNER_$(1)).spef \
  TOP_SDC=constraints/vendome_corr.shift.sdc $(STA) -no_init -exit -threads 4 scripts/shift_clock_skew.tcl > $(3) 2>&1

shift-clock-skew: $(SKEW_INPUTS)
	@mkdir -p $(SKEW)
	@status=0; $(foreach corner,slow fast,$(call SKEW_RUN,$(corner),$(SKEW_ALLOWED),$(SKEW)/$(corner).log) \
	  || { tail -5 $(SKEW)/$(corner).log; status=1; };) \
	  $(PYTHON) scripts/shift_clock_skew.py --grade $(GRADE) $(foreach corner,slow fast,$(corner)=$(SKEW)/$(corner).log) || status=1; \
	  exit $$status

# The case allows clk_core 1.0 ns later, beyond the hold that any crossing
# of the layout keeps at the fast corner (0.317 ns at most in the release
# run of 1.2), which must fail. An allowance just over the stated figure no
# longer serves, since the flow now keeps the stated skew with margin.
shift-clock-skew-case: $(SKEW_INPUTS)
	@mkdir -p $(SKEW)/case
	@! $(call SKEW_RUN,fast,clk_core later 1.00,$(SKEW)/case/fast.log) \
	  && grep '^allowance fast_1p32V_m40C clk_core later .*FAIL$$' $(SKEW)/case/fast.log \
	  && grep '^shift clock skew $(GRADE) fast_1p32V_m40C: .*FAIL (clk_core later)$$' $(SKEW)/case/fast.log \
	  || { tail -20 $(SKEW)/case/fast.log; echo 'shift clock skew passed clk_core 1.00 ns late'; exit 1; }
	@! $(PYTHON) scripts/shift_clock_skew.py --grade $(GRADE) --allowances 1 fast=$(SKEW)/case/fast.log > $(SKEW)/case/result.txt \
	  || { cat $(SKEW)/case/result.txt; echo 'shift_clock_skew.py passed a failed allowance'; exit 1; }
	@echo 'shift clock skew turns down clk_core 1.00 ns late'

# load marks in the channel state
.PHONY: check-load-marks

LOAD_MARKS := $(CHECKS)/load_marks

# $(1) run name, $(2) channel state source
# The channel flags are cut to free inputs, so no gated register is left in the
# proof and every channel may be enabled or in its first pass at any time.
define LOAD_MARKS_PROOF
	@yosys -q -l $(LOAD_MARKS)/$(1).log -p 'read_slang rtl/vendome_pkg.sv rtl/clock_gate.sv tests/models/sg13g2_slgcp_1.v \
	  $(2) tests/formal/load_marks.sv --top load_marks; hierarchy -top load_marks; proc; flatten; \
	  expose -input w:u.enabled w:u.generation w:u.first_pass w:u.written; opt -purge; memory; async2sync; \
	  setundef -undriven -anyseq; techmap; dffunmap; opt_clean -purge; setundef -init -zero; aigmap; \
	  write_aiger -zinit $(LOAD_MARKS)/$(1).aig'
	@yosys-abc -c 'read_aiger $(LOAD_MARKS)/$(1).aig; pdr' > $(LOAD_MARKS)/$(1).pdr.log
endef

# The case leaves out the capture's clearing of the marks, so a load cut short
# leaves its reads in flight after the operation has gone idle.
check-load-marks:
	@mkdir -p $(LOAD_MARKS)
	@sed "/if (capture) begin/{n;s/^        read_tag_load <= '0;$$/        \/\/ marks kept/}" rtl/channel_state.sv > $(LOAD_MARKS)/kept_marks.sv
	@! cmp -s rtl/channel_state.sv $(LOAD_MARKS)/kept_marks.sv || { echo 'load marks: the case did not change the RTL'; exit 1; }
	$(call LOAD_MARKS_PROOF,kept_marks,$(LOAD_MARKS)/kept_marks.sv)
	@grep -q 'was asserted in frame' $(LOAD_MARKS)/kept_marks.pdr.log \
	  || { tail -5 $(LOAD_MARKS)/kept_marks.pdr.log; echo 'load marks: proved with the marks kept across a capture'; exit 1; }
	$(call LOAD_MARKS_PROOF,rtl,rtl/channel_state.sv)
	@grep -q '^Property proved' $(LOAD_MARKS)/rtl.pdr.log \
	  || { tail -5 $(LOAD_MARKS)/rtl.pdr.log; echo 'load marks: FAIL'; exit 1; }
	@grep -h 'was asserted in frame\|^Property proved' $(LOAD_MARKS)/kept_marks.pdr.log $(LOAD_MARKS)/rtl.pdr.log
	@echo 'load marks: proved on the RTL, and fails with the marks kept across a capture'

# record numbers of the measurement buffer across a full wrap and two resets
# The second run takes a copy whose upper byte never counts, and must fail on a number.
RECORD_NUMBERS := $(BUILD)/checks/record_numbers
RECORD_NUMBERS_SOURCES := rtl/vendome_pkg.sv rtl/clock_gate.sv tests/models/sg13g2_slgcp_1.v
RECORD_NUMBERS_BENCH := tests/unit/measurement_buffer_tb.sv

.PHONY: check-record-numbers
check-record-numbers:
	@mkdir -p $(RECORD_NUMBERS)/broken
	@$(call SIM_RUN,measurement_buffer_tb,$(RECORD_NUMBERS_SOURCES) rtl/measurement_buffer.sv $(RECORD_NUMBERS_BENCH),,$(RECORD_NUMBERS)/rtl.log) \
	  && grep -q 'unit test: pass' $(RECORD_NUMBERS)/rtl.log \
	  || { tail -20 $(RECORD_NUMBERS)/rtl.log; echo 'record numbers: FAIL'; exit 1; }
	@grep '^unit test' $(RECORD_NUMBERS)/rtl.log
	@sed 's/number_high <= number_high + 8.d1;/number_high <= number_high;/' rtl/measurement_buffer.sv \
	  > $(RECORD_NUMBERS)/broken/measurement_buffer.sv
	@! cmp -s rtl/measurement_buffer.sv $(RECORD_NUMBERS)/broken/measurement_buffer.sv \
	  || { echo 'record numbers: the upper byte counter was not found for the broken copy'; exit 1; }
	@! $(call SIM_RUN,measurement_buffer_tb,$(RECORD_NUMBERS_SOURCES) $(RECORD_NUMBERS)/broken/measurement_buffer.sv $(RECORD_NUMBERS_BENCH),,$(RECORD_NUMBERS)/broken.log) \
	  && grep -q 'record number .*, expected' $(RECORD_NUMBERS)/broken.log \
	  || { tail -20 $(RECORD_NUMBERS)/broken.log; echo 'record numbers: passed with the upper byte stuck'; exit 1; }
	@grep -o 'unit test: fail.*' $(RECORD_NUMBERS)/broken.log
	@echo 'record numbers: pass, and fail with the upper byte stuck'

# top-level runs through the ports, on the RTL of the design description with the memories' models
# RTL_DIR can name another copy of the same files.
RTL_DIR ?= rtl
TOP_CHECKS := $(CHECKS)/top
TOP_CHECK_SOURCES = $(patsubst rtl/%,$(RTL_DIR)/%,$(CHECK_TOP_RTL)) tests/models/sg13g2_slgcp_1.v $(CHECK_MEMORIES) \
  tb/correlator_model.sv tb/channel_tracker.sv tests/top/vendome_corr_checks_tb.sv

TOP_CHECK_LINES := ^estimator load: \|^narrow spacing: \|^settings after reset\|^register reads:

# $(1) log name, $(2) run, $(3) more plusargs
define TOP_CHECK_RUN
	@mkdir -p $(TOP_CHECKS)
	@$(call SIM_RUN,vendome_corr_checks_tb,$(TOP_CHECK_SOURCES),+test=$(2) $(3),$(TOP_CHECKS)/$(1).log) \
	  && grep -q '^$(2): pass$$' $(TOP_CHECKS)/$(1).log \
	  || { grep -m 20 '^ERROR' $(TOP_CHECKS)/$(1).log; grep '$(TOP_CHECK_LINES)\|^$(2): FAIL' $(TOP_CHECKS)/$(1).log \
	  || tail -20 $(TOP_CHECKS)/$(1).log; echo '$(1): FAIL'; exit 1; }
	@grep '$(TOP_CHECK_LINES)' $(TOP_CHECKS)/$(1).log
	@echo '$(1): pass'
endef

.PHONY: check-estimator-load check-estimator-load-80 check-estimator-load-80-fast check-estimator-load-20 \
  check-narrow-spacing check-register-reads

# every block notice and BLOCKCYC read within 5,600 cycles while the estimator falls behind, with all
# 80 channels at both grades and with band 0's 20 alone, and every dump equal to the partition model's
check-estimator-load: check-estimator-load-80 check-estimator-load-80-fast check-estimator-load-20

check-estimator-load-80:
	$(call TOP_CHECK_RUN,estimator_load_80,estimator_load,+bands=4)

check-estimator-load-80-fast:
	$(call TOP_CHECK_RUN,estimator_load_80_fast,estimator_load,+bands=4 +period_ns=6.25)

check-estimator-load-20:
	$(call TOP_CHECK_RUN,estimator_load_20,estimator_load,+bands=1)

# a strong path fitted at a tap spacing of 409 with the other settings at their reset values
check-narrow-spacing:
	$(call TOP_CHECK_RUN,narrow_spacing,narrow_spacing,)

# reads of ID, the settings and unused addresses after reset, after writes and back to back, around
# register and core resets swept from before the launch to after the acknowledge, and around pulses of
# 4.5 to 19.5 ns that drop a read, with every acknowledge timed against the earliest and, in the first four
# cycles after a single reset, the most cycles, and settings writes dropped in core resets of one or two
# clk_core cycles and longer, which must read back as their reset words, at both grades
check-register-reads:
	$(call TOP_CHECK_RUN,register_reads,register_reads,)
	$(call TOP_CHECK_RUN,register_reads_fast,register_reads,+period_ns=6.25)

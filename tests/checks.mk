# project checks that sign-off does not make

CHECKS := $(BUILD)/checks
CHECK_CELLS := $(KIT)/sg13g2_stdcell.v $(KIT)/sg13g2_udp.v
CHECK_MEMORIES := $(foreach macro,$(MACROS),$(SRAM)/verilog/$(macro).v) \
  $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECK_TOP_RTL = $(shell $(PYTHON) scripts/design_files.py designs/vendome_corr.json)

.PHONY: check-reset-rtl check-reset-netlist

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

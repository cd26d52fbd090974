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

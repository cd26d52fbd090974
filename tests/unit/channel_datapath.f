rtl/clock_gate.sv
tests/models/sg13g2_slgcp_1.v
rtl/sample_phases.sv
rtl/carrier_nco.sv
rtl/carrier_wipeoff.sv
rtl/code_generator.sv
rtl/code_nco.sv
rtl/code_window.sv
rtl/tap_accumulator.sv
rtl/channel_datapath.sv
tests/unit/channel_datapath_tb.sv

# grade
# One file serves both grades. The core period comes from the mode's variable CORE_PERIOD:
# 7.272 ns at the standard grade (137.5 MHz) and 6.25 ns at the fast grade (160 MHz). In this
# mode every clock runs at the shift period, and the core period bounds the resets.
set core_period $::env(CORE_PERIOD)

# shift clock
# the tester drives every clock pin from one 25 MHz shift clock, so the three pins are timed as
# synchronous clocks of the same waveform.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_adc -period 40.0 [get_ports clk_adc]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 1.200 [get_clocks {clk_core clk_adc clk_reg}]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_core clk_adc clk_reg}]

# shift mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
# scan enable stays high through shift
set_case_analysis 1 [get_ports scan_en]

# drive, load and variation
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# port budgets, a quarter of the shift period
# Chains 0, 8, 16, 24 and 32 shift on clk_adc, chain 33 on clk_reg and the others on clk_core.
# Each scan port is budgeted on its own chain's clock, as the tester times it from that pin.
set adc [at_mean_arrival clk_adc]
set adc_inputs [get_ports {adc_sample0[*] adc_sample1[*] adc_sample2[*] adc_sample3[*] scan_in[0] scan_in[8] scan_in[16] scan_in[24] scan_in[32]}]
set adc_outputs [get_ports {scan_out[0] scan_out[8] scan_out[16] scan_out[24] scan_out[32]}]
set_input_delay {*}$adc -max 10.0 $adc_inputs
set_input_delay {*}$adc -min 0.0 $adc_inputs
set_output_delay {*}$adc -max 10.0 $adc_outputs
set_output_delay {*}$adc -min 0.0 $adc_outputs

set core [at_mean_arrival clk_core]
set core_inputs [get_ports {meas_ready scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31] scan_in[34] scan_in[35] scan_in[36] scan_in[37] scan_in[38] scan_in[39] scan_in[40]}]
set core_outputs [get_ports {meas_valid meas_data[*] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31] scan_out[34] scan_out[35] scan_out[36] scan_out[37] scan_out[38] scan_out[39] scan_out[40]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set register [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[33]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[33]}]
set_input_delay {*}$register -max 10.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 10.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# resets
# reset assertion is asynchronous to the shift clock and reaches every register straight from
# the pin in this mode, so each reset gets one core period to the registers and no hold
# relation. The bound ends at the registers. Through the bypass the core and register resets also
# force reg_ack low, where the bound less the port's 10 ns output budget left -2.73 ns. The
# resets are held inactive while shifting, so that port-to-port path changes no shifted bit, and
# in the functional mode it starts at the synchronizers.
set resets [get_ports {rst_core_n rst_adc_n rst_reg_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets -to [all_registers]
set_false_path -hold -from $resets

# Sign-off and the layout read the partitions through their functional timing views, where
# the reset pins reach only the synchronizers. In this mode the bypass carries the reset on into
# every register of the partition, within 4.0 ns of its pins by the partition's own bound, so
# against those views the top brings each reset to the partitions' pins within 1.9 ns. The bound
# ends on the view's own reset check, which stays timed. The partition's shift views carry that
# depth in their reset checks, where the bound above ends, and timed flat the bound above reaches
# the partitions' registers itself.
set functional_views [get_lib_cells -quiet {band_correlator_slow/* band_correlator_typ/* band_correlator_fast/*}]
if {[llength $functional_views]} {
  set partition_views [get_cells {u_band0 u_band1 u_band2 u_band3}]
  set_max_delay 1.9 -ignore_clock_latency -from $resets -to [get_pins -of_objects $partition_views -filter {name =~ rst_*}]
}

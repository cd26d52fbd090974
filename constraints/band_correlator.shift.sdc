# grade
# One file serves both grades. The core period comes from the mode's variable CORE_PERIOD:
# 7.272 ns at the standard grade (137.5 MHz) and 6.25 ns at the fast grade (160 MHz). In this
# mode every clock runs at the shift period, and the core period bounds the resets.
set core_period $::env(CORE_PERIOD)

# shift clock
# the tester drives every clock pin from one 25 MHz shift clock, so the two pins are timed as
# synchronous clocks of the same waveform.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_adc -period 40.0 [get_ports clk_adc]
set_clock_uncertainty -setup 1.200 [get_clocks {clk_core clk_adc}]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_core clk_adc}]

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
# Chain 0 holds the sample registers and shifts on clk_adc, and chains 1 to 7 shift on clk_core.
# Each scan port is budgeted on its own chain's clock, as the tester times it from that pin.
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {tap_ready upd_valid upd_data[*] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {tap_valid tap_data[*] upd_ready scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set adc [at_mean_arrival clk_adc]
set adc_inputs [get_ports {adc_sample[*] scan_in[0]}]
set_input_delay {*}$adc -max 10.0 $adc_inputs
set_input_delay {*}$adc -min 0.0 $adc_inputs
set_output_delay {*}$adc -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$adc -min 0.0 [get_ports {scan_out[0]}]

# resets
# reset assertion is asynchronous to the shift clock and reaches every register straight from
# the pin in this mode, so each reset gets one core period and no hold relation.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_adc_n}]

# The top takes 1.9 ns of that period to bring each reset to these pins, so
# the registers get 4.0 ns from the pins, recovery included, at both grades.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n}] -to [all_registers]

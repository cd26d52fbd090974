# grade
# One file serves both grades. The core period comes from the mode's variable CORE_PERIOD:
# 7.272 ns at the standard grade (137.5 MHz) and 6.25 ns at the fast grade (160 MHz). Every
# figure below that follows the core clock is derived from it: the setup uncertainty (3% of
# the period, rounded up to the picosecond), the bounds of one core period on resets,
# scan ports and crossings.
set core_period $::env(CORE_PERIOD)
set core_setup_uncertainty [expr {ceil(30.0 * $core_period) / 1000.0}]

# clk_core: link receivers, estimator, loop filters and measurement stream
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# clk_adc: sample capture inside the partitions
create_clock -name clk_adc -period 24.414 [get_ports clk_adc]
set_clock_uncertainty -setup 0.733 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.050 [get_clocks clk_adc]

# clk_reg: register port
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.600 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.050 [get_clocks clk_reg]

# functional mode holds scan off
set_case_analysis 0 [get_ports scan_mode]
# scan enable is low whenever the functional clocks run
set_case_analysis 0 [get_ports scan_en]

# drive, load and variation
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# sample ports
set adc [at_mean_arrival clk_adc]
set samples [get_ports {adc_sample0[*] adc_sample1[*] adc_sample2[*] adc_sample3[*]}]
set_input_delay {*}$adc -max 11.0 $samples
set_input_delay {*}$adc -min 0.0 $samples

# measurement stream
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 2.9 [get_ports meas_ready]
set_input_delay {*}$core -min 0.0 [get_ports meas_ready]
set_output_delay {*}$core -max 2.9 [get_ports {meas_valid meas_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {meas_valid meas_data[*]}]

# register port
set register [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 9.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 9.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# partition pins need no lines here: their timing views carry the link budgets, which give
# this level 60% of the core period on every link

# resets
# reset assertion is asynchronous to every clock, so each reset pin gets one core period to the
# synchronizers of both levels and, in shift, to every register, with no hold relation.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_adc_n rst_reg_n}]

# scan ports
# in this mode the scan inputs reach only scan pins whose enable is held low, and the scan outputs
# show registers of every clock that nothing outside samples, so both are bounded like asynchronous
# ports rather than budgeted
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# clock crossings
# clk_reg and clk_core are asynchronous. The request and acknowledge cross through synchronizers
# and the captured address and data are held still meanwhile, so each crossing is bounded to one
# core period and hold is not timed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

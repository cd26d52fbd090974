# grade
# One file serves both grades. The core period comes from the mode's variable CORE_PERIOD:
# 7.272 ns at the standard grade (137.5 MHz) and 6.25 ns at the fast grade (160 MHz). Every
# figure below that follows the core clock is derived from it: the setup uncertainty (3% of
# the period, rounded up to the picosecond), the link ports' budgets (the top takes 60% of
# the period and the partition 40%) and the bounds of one core period on resets, scan ports
# and crossings.
set core_period $::env(CORE_PERIOD)
set core_setup_uncertainty [expr {ceil(30.0 * $core_period) / 1000.0}]
set link_budget [format %.3f [expr {0.6 * $core_period}]]

# clk_core: channel datapath, state memory and links
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# clk_adc: sample capture and sample memory writes
create_clock -name clk_adc -period 24.414 [get_ports clk_adc]
set_clock_uncertainty -setup 0.733 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.050 [get_clocks clk_adc]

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

# link ports
# the top takes 60% of the core period (4.363 ns at the standard grade, 3.750 ns at the fast grade)
# and the partition 40%. A minimum of 0 makes
# the partition close hold against data that changes right at its mean clock arrival, and asks
# no hold margin of the top, which repairs its own capture flops against this block's timing view.
set core [at_mean_arrival clk_core]
set link_inputs [get_ports {tap_ready upd_valid upd_data[*]}]
set link_outputs [get_ports {tap_valid tap_data[*] upd_ready}]
set_input_delay {*}$core -max $link_budget $link_inputs
set_input_delay {*}$core -min 0.000 $link_inputs
set_output_delay {*}$core -max $link_budget $link_outputs
set_output_delay {*}$core -min 0.000 $link_outputs

# sample port
# the samples pass the top unregistered, so the top's 60% of the sample period (14.648 ns) holds
# the 11 ns outside budget and the run from the die edge to this pin.
set adc [at_mean_arrival clk_adc]
set_input_delay {*}$adc -max 14.648 [get_ports {adc_sample[*]}]
set_input_delay {*}$adc -min 0.000 [get_ports {adc_sample[*]}]

# resets
# reset assertion is asynchronous to every clock, so each reset pin gets one core period to its
# synchronizer and, in shift, to every register, with no hold relation.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_adc_n}]

# scan ports
# in this mode the scan inputs reach only scan pins whose enable is held low, and the scan outputs
# show registers of either clock that nothing outside samples, so both are bounded like asynchronous
# ports rather than budgeted
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# clock crossings
# clk_adc and clk_core are asynchronous, and only the sample domain sends: the block toggle and
# the running level cross on synchronizers, and the sample memory's words are read only after the
# toggle says they are written. Each crossing is bounded to one core period and hold is not timed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]

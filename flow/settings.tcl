# rows and tracks
set site_width 0.48
set row_height 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# floorplan
set start_utilization 0.48
set halo 10.0
set sample_channel 60.0
set memory_channel 70.0
set top_keepout 10.0
set north_band 160.0
# With the memories' input stages (about 370 flops) and the estimator's kept
# taps (224 flops) the top's cells need 47.7% of the region that the outline
# allows.
set top_utilization 0.48

# Outlines as handed to integration in release 1.1. The floorplans keep
# them, and stop if the cells no longer fit at the start utilization.
set band_core_size {1132.32 914.76}
set top_region_width 1382.08

# The channel is a whole number of sites, so mirrored partitions stay on
# the top's site and track grid.
set band_channel [expr {floor(20.0 / $site_width) * $site_width}]

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch [expr {160 * $site_width}]
set memory_strap_layer Metal5
set memory_strap_width 2.0
set memory_strap_pitch 15.0

# routing
set signal_layers Metal2-Metal5
set pin_layers_vertical {Metal2 Metal4}

# scan
set chain_limit 650
set sync_first_stage *stage1*
set scan_master(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_master(sg13g2_dfrbp_2) sg13g2_sdfrbp_2
set scan_master(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_master(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2
set scan_enable_fanout 8
set scan_enable_buffer sg13g2_buf_4

# Clocks of a level's own chains, in the order of the scan ports that
# nothing drives before stitching.
set chain_clocks(band_correlator) {clk_adc clk_core clk_core clk_core clk_core clk_core clk_core clk_core}
set chain_clocks(vendome_corr) {clk_adc clk_reg clk_core clk_core clk_core clk_core clk_core clk_core clk_core}

# timing repair: slew bound of the flow's repairs, in ns
set data_max_transition 1.2

# Flat timing counts the budgets of the top's outputs from the mean clock
# arrival of the whole macro, which the partitions' registers put 0.21 ns
# after the top's own at the fast corner, so the flow keeps 0.25 ns more hold
# in hand at the outputs that the top's own registers drive, each on its
# clock (the scan outputs of the top's own chains, in shift).
set output_hold_margin(vendome_corr) 0.25
set output_hold_ports(vendome_corr) {
  clk_core {meas_valid meas_data[*] scan_out[34] scan_out[35] scan_out[36] scan_out[37] scan_out[38] scan_out[39] scan_out[40]}
  clk_adc {scan_out[32]}
  clk_reg {scan_out[33]}
}

# Sign-off read 37 ps less hold than the flow at scan_in[39] in shift, whose
# first flop sits behind a clock gate 0.2 ns after the register that the
# input budget counts from, so the flow keeps 0.1 ns more hold in hand at the
# top's own scan inputs, each on its chain's clock.
set scan_hold_margin(vendome_corr) 0.1
set scan_hold_ports(vendome_corr) {
  clk_core {scan_in[34] scan_in[35] scan_in[36] scan_in[37] scan_in[38] scan_in[39] scan_in[40]}
  clk_adc {scan_in[32]}
  clk_reg {scan_in[33]}
}

# In scan shift the chip may drive the three clock pins apart by the skew
# that the Integration notes allow (section Clocks): clk_core up to 0.19 ns
# later and 0.18 ns earlier than clk_reg. The register port's transfers
# between the two clocks are held by hold alone in shift, so the flow times
# them with that skew, 0.03 ns more, on top of the 0.05 ns hold uncertainty
# of the shift constraints, and its hold repairs keep the allowance. Each
# entry: launching clock, capturing clock, hold uncertainty in ns.
set shift_crossing_hold(vendome_corr) {
  clk_reg clk_core 0.27
  clk_core clk_reg 0.26
}

# The partition's flags from clk_adc into its clk_core synchronizers keep
# both figures of that pair in the table of shift clock-pin skew: clk_core up
# to 0.28 ns later (hold at the fast corner) and up to 37.0 ns earlier (setup
# at the slow corner). The top lines up both clocks' port registers, and the
# partition's clk_core tree is the deeper, so the top's trees bring clk_adc
# to the partitions' pins after clk_core: at least 0.21 ns later at the fast
# corner and at most 1.10 ns later at the slow corner, the shift constraints'
# derating of the top's share of both trees included (sign-off's extraction
# of the top laid out with these partitions). The flow times the crossing in
# shift with the allowances, that lag and 0.03 ns of margin on top of the
# shift constraints' 0.05 ns of hold and 1.2 ns of setup uncertainty. Each
# entry: launching clock, capturing clock, hold and setup allowance, least
# and greatest lag, in ns.
set shift_crossing_skew(band_correlator) {
  clk_adc clk_core 0.28 37.0 0.21 1.10
}
set shift_crossing_margin 0.03
set crossing_launch_master sg13g2_sdfrbp_1
set shift_hold_uncertainty 0.05
set shift_setup_uncertainty 1.2

# The partition's crossings from clk_adc into clk_core: the flags that
# u_capture launches and both stages of their synchronizers in u_crossing.
# Two clocks share no clock path, so the derating counts the whole insertion
# delay of both. With these registers on the partition's trees (1.2 and
# 1.5 ns deep at the slow corner) and hold buffers between them, the layout
# could not keep both the setup and the hold figure of the shift clock-pin
# skew (Integration notes, section Clocks). The clock tree stage clocks them
# from two short chains of their own, alike in length, about 0.6 ns deep.
set crossing_registers(band_correlator) {
  clk_adc {u_capture.block_toggle$_* u_capture.running$_*}
  clk_core {u_crossing.u_toggle_sync.* u_crossing.u_running_sync.*}
}

# placement
set place_density 0.60
set top_place_density 0.65
set random_seed 1

source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set extraction [list -ext_model_file $rules]

proc report_routed {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end
}

read_corner_parasitics routed
report_routed

# The routed design keeps 70 ps of setup and hold in hand on these
# parasitics (with 50 ps the partition kept 52 ps of hold at sign-off, below
# the 59 ps of release 1.1). A design that has them is passed on as routed.
# Otherwise the routed repair runs on extracted wires, with every round
# routed again; its fill share of 0.012 puts 12% more capacitance on the
# wires near its target, as the slow corner of sign-off does.
set margin 0.07
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "routed: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_slack $hold_slack]
if {$setup_slack >= $margin && $hold_slack >= $margin} {
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
} else {
  repair_routed_timing -setup_margin $margin -hold_margin $margin -fill_share 0.012 -extract_args $extraction
  finish_route
  # The repair's own route mends antennas only at the limit, and one net from
  # a hold buffer into a top memory's data input came out at 196.9 on the
  # stricter deck (Specification, Targets: 180). So every net that the
  # repair routed anew is mended from 20% below the limit, as after the
  # first detailed route, and routed once more.
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route -output_drc $::env(OUTPUT_DIR)/eco_violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
  detailed_route -check_only -output_drc $::env(OUTPUT_DIR)/eco_violations.rpt
  check_antennas
  write_db $::env(OUTPUT_DB)

  read_corner_parasitics repaired
  report_design_area
  report_routed
  puts [format "repaired: worst setup slack %.3f ns, worst hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]
}

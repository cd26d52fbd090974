source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extraction
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Sign-off extracts its own parasitics, so the routed design keeps 50 ps in
# hand at both checks. A design that has them is passed on as routed.
set margin 0.05
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "routed: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_slack $hold_slack]
if {$setup_slack >= $margin && $hold_slack >= $margin} {
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
} else {
  # repair on extracted wires, with every round routed again
  repair_routed_timing -setup_margin $margin -hold_margin $margin -extract_args $extraction
  finish_route
  detailed_route -check_only -output_drc $::env(OUTPUT_DIR)/eco_violations.rpt
  check_antennas
  write_db $::env(OUTPUT_DB)

  extract_parasitics -for_timing {*}$extraction
  report_design_area
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end
}

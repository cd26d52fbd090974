source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set extraction [list -ext_model_file $rules]

# Sign-off extracts the same rules and then takes the slow corner with 12%
# more capacitance and the fast corner with 12% less. The routed design is
# judged the same way here: the extraction is written once and read back for
# each corner with its capacitance unit scaled.
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88
set capacitance_scale(typ) 1.0
proc read_corner_parasitics {name} {
  extract_parasitics -ext_model_file $::rules
  set nominal $::env(OUTPUT_DIR)/$name.spef
  write_spef $nominal
  set text [read [set channel [open $nominal]]]
  close $channel
  foreach corner $::env(CORNERS) {
    set scaled $::env(OUTPUT_DIR)/${name}_$corner.spef
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::capacitance_scale($corner) PF" corner_text]} {
      error "no capacitance unit of 1 PF in $nominal"
    }
    set channel [open $scaled w]
    puts -nonewline $channel $corner_text
    close $channel
    read_spef -corner $corner $scaled
  }
  file delete $nominal
}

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

# The routed design keeps 50 ps of setup and hold in hand on these
# parasitics. A design that has them is passed on as routed. Otherwise the
# routed repair runs on extracted wires, with every round routed again; its
# fill share of 0.012 puts 12% more capacitance on the wires near its target,
# as the slow corner of sign-off does.
set margin 0.05
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "routed: worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_slack $hold_slack]
if {$setup_slack >= $margin && $hold_slack >= $margin} {
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
} else {
  repair_routed_timing -setup_margin $margin -hold_margin $margin -fill_share 0.012 -extract_args $extraction
  finish_route
  detailed_route -check_only -output_drc $::env(OUTPUT_DIR)/eco_violations.rpt
  check_antennas
  write_db $::env(OUTPUT_DB)

  read_corner_parasitics repaired
  report_design_area
  report_routed
  puts [format "repaired: worst setup slack %.3f ns, worst hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]
}

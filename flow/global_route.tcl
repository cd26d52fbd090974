source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

# Metal2 and Metal3 carry the pin access of the cells and the memories, so
# global routing leaves most of their tracks to the detailed router. At the
# top these values left 659 edges over the reserve, at the memory channels'
# mouths and where the west links enter the region, and that database still
# routed with no violation. The top's cells are sparser, so it keeps back
# less on every layer.
set block [ord::get_db_block]
set top_level 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
    set top_level 1
  }
}
if {$top_level} {
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4-Metal5 0.1
} else {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

set congestion_report $::env(OUTPUT_DIR)/congestion.rpt
with_output_to_variable route_log {
  global_route -congestion_report_file $congestion_report
}
puts -nonewline $route_log

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas

# The adjustments reserve tracks for the detailed router, and the global
# router may leave a few edges over that reserve where tracks are still
# free. Those are counted apart from edges that have no free track left.
set overflow 0
set reserve_edges 0
if {[regexp {\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by \d+ tracks; ([^\n]*)} \
    $route_log -> edges free]} {
  if {[string match "all have free tracks*" $free]} {
    set reserve_edges $edges
  } else {
    set overflow $edges
  }
}
foreach {line short} [regexp -all -inline {GRT-9038\] Overflow: [^\n]*, (\d+) edges short of tracks} $route_log] {
  set last_short $short
}
if {[info exists last_short]} {
  set overflow [expr {max($overflow, $last_short)}]
}

# results
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# Detailed routing starts only on a route without overflow, with at most 20
# edges into the reserve, and with setup nearly met. A miss of up to 0.15 ns
# (2% of the core period) is left to the repair on extracted wires.
set setup_slack [worst_slack -max]
puts [format "global route: overflow %d, %d edges into the reserve, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  $overflow $reserve_edges $setup_slack [worst_slack -min]]
if {$overflow > 0 || $reserve_edges > 20 || $setup_slack < -0.15} {
  if {[file exists $congestion_report]} {
    puts "congestion, from $congestion_report:"
    puts [exec head -40 $congestion_report]
  }
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance} -digits 3
  write_db $::env(OUTPUT_DIR)/global_route_stopped.odb
  error "global route: overflow $overflow, $reserve_edges edges into the reserve, setup slack $setup_slack ns, so detailed routing does not start"
}

write_db $::env(OUTPUT_DB)

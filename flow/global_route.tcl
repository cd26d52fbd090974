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

# Every input gets a diode beside its pin, so the next level's wire to it
# never needs one of its own. A partition's clock pins are left out, since
# the top's trunk drives each of them from a buffer of its own. The top's
# wires into the sample pins run about 280 um on Metal3 under a partition,
# and a diode beside the top's driver joins them only through Metal4: one
# such net broke the antenna rule at u_band3/adc_sample[2] (ratio 266
# against 200). Without diodes, nine sample inputs and two scan inputs of
# the top reached 192 to 196 on Metal5 with no diffusion on the net.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || ![llength [$net getITerms]] \
      || ([string match clk_* [$bterm getName]] && !$top_level)} {
    continue
  }
  set box [$bterm getBBox]
  set cell [odb::dbInst_create $block $diode input_diode_[llength $diodes]]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$cell findITerm A] connect $net
  $net setDoNotTouch $kept
  lappend diodes $cell
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
puts "input diodes: [llength $diodes] inputs protected"

set congestion_report $::env(OUTPUT_DIR)/congestion.rpt
with_output_to_variable route_log {
  global_route -congestion_report_file $congestion_report
}
puts -nonewline $route_log

# Setup repair on global-route parasitics. Placement estimates read setup up
# to 0.6 ns better than the global route does on the top's estimator paths,
# so setup is repaired again here, and the moved cells are legalized and
# their nets routed again before the antennas are mended. Hold is left to
# the repair on extracted wires after detailed routing: done here on the
# top, it took 1,047 buffers for 119 endpoints, mostly scan inputs that the
# setup repair had sped up.
estimate_parasitics -global_routing
if {[worst_slack -max] < 0.05} {
  puts [format "setup repair on global-route parasitics from %.3f ns" [worst_slack -max]]
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.05
  detailed_placement
  check_placement
  with_output_to_variable incremental_log {
    global_route -end_incremental -congestion_report_file $congestion_report
  }
  puts -nonewline $incremental_log
  append route_log $incremental_log
}

# antennas
# The stricter deck of the project's antenna check credits a diode only on
# the layers that already join it, and read 199.6 against 200 with a margin
# of 10, so nets above 160 get a diode beside the gate.
repair_antennas sg13g2_antennanp -ratio_margin 20
check_antennas

# The adjustments reserve tracks for the detailed router, and the global
# router may leave a few edges over that reserve where tracks are still
# free. Those are counted apart from edges that have no free track left.
# The last route of the stage, incremental or not, gives the figures.
set overflow 0
set reserve_edges 0
foreach {line edges free} [regexp -all -inline {\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by \d+ tracks; ([^\n]*)} \
    $route_log] {
  if {[string match "all have free tracks*" $free]} {
    set reserve_edges $edges
    set overflow 0
  } else {
    set overflow $edges
    set reserve_edges 0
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

# Detailed routing starts only on a route without overflow, with at most 300
# edges into the reserve, and with setup nearly met. The top of revision 2
# has about 180 such edges, one or two tracks over each, most of them in the
# memory channels, where the memories' input stages now stand; the
# partition's has one. Every such edge still has free tracks, and an earlier
# top route with 659 of them routed clean. A miss of up to 0.125 ns (2% of
# the fast grade's core period) is left to the repair on extracted wires.
set setup_slack [worst_slack -max]
puts [format "global route: overflow %d, %d edges into the reserve, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  $overflow $reserve_edges $setup_slack [worst_slack -min]]
if {$overflow > 0 || $reserve_edges > 300 || $setup_slack < -0.125} {
  if {[file exists $congestion_report]} {
    puts "congestion, from $congestion_report:"
    puts [exec head -40 $congestion_report]
  }
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance} -digits 3
  write_db $::env(OUTPUT_DIR)/global_route_stopped.odb
  error "global route: overflow $overflow, $reserve_edges edges into the reserve, setup slack $setup_slack ns, so detailed routing does not start"
}

write_db $::env(OUTPUT_DB)

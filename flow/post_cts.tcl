source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)

# The constraints are read again behind the tree, so the port budgets count
# from the mean clock arrival at the flops.
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]

proc driving_instance {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_rebuffer {inst} {
  expr {$inst ne "NULL" && [string match rebuffer* [$inst getName]] \
    && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

# Rebuffer cells that stand in a series of more than the given count, each
# driven by the one before.
proc rebuffer_chains {limit} {
  set found {}
  set deepest 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_rebuffer $inst]} {
      continue
    }
    set series [list $inst]
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && [is_rebuffer [set driver [driving_instance $net]]]} {
      lappend series $driver
      set net [[$driver findITerm A] getNet]
    }
    set deepest [expr {max($deepest, [llength $series])}]
    if {[llength $series] > $limit} {
      foreach member $series {
        dict set found [$member getName] 1
      }
    }
  }
  puts "rebuffer series: longest $deepest, [dict size $found] cells in series over $limit"
  return [dict keys $found]
}

# Timing repair during placement leaves series of 16 and more rebuffer
# cells, on the core reset among others, and a repair on top of them made
# them 26 long. Those series are taken out and their nets buffered again
# for load. remove_buffers gets names only, since without any it strips
# every buffer, the clock tree too.
estimate_parasitics -placement
set chained [rebuffer_chains 3]
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}

source [file join [file dirname [info script]] reset_tree.tcl]

# Every port that switches gets a buffer of its own, which sign-off asks
# for. Constant ports and clocks are left as they are.
buffer_ports -inputs -outputs
repair_design

# buffer_ports leaves out inputs that a mode holds by case analysis, such
# as the resets in shift, and timing repair hung a multiplexer on a reset
# port's net beside its buffer. Every input port other than a clock that
# meets anything but buffers gets a buffer of its own, and the port nets
# are then kept out of later repairs.
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_input_ports

# Setup, then hold with buffers alone, since the delay cells are removed.
# Hold into the memories came out about 40 ps lower once routed and
# extracted, so hold is repaired to 0.1 ns here.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
rebuffer_chains 3

# Hold buffer share of the cell area. The repairs name every hold buffer
# they insert holdN, setup repair included.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "hold buffers: %d cells, %.0f um2, %.2f%% of %.0f um2 of cells" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

# results
estimate_parasitics -placement
report_design_area
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUTPUT_DB)

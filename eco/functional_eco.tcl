source $::env(FLOW_DIR)/corners.tcl
source $::env(PLAN)

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

set db [ord::get_db]
set block [ord::get_db_block]
set old_nets {}
foreach net [$block getNets] {
  dict set old_nets [$net getName] 1
}
set prefix eco1_
set fanout_limit 8
set report [open $::env(OUTPUT_DIR)/eco_changes.txt w]
set splits 0
set clock_leaves 0
set clock_delays 0
set clock_leaf_master sg13g2_buf_8
set leaf_reach 60000
set stage_cost 200000

# Margins of the routed repair. Setup is within the record check's 2% of the
# period below the setup slack of 1.2 at sign-off. Hold is 0.05 ns over the
# flow's 0.07 ns of 1.2, because sign-off read 0.07 ns less hold than the
# flow on the counter's paths into the slots at the fast corner.
set eco_setup_margin 0.6
set eco_hold_margin 0.12
set rerouted {}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Sinks in groups of at most the fanout limit, each within reach of its first
# member, so that a leaf's wire stays short where the flops lie apart.
proc clusters {sinks} {
  set groups {}
  while {[llength $sinks] > 0} {
    set seed [lindex $sinks 0]
    lassign [location [$seed getInst]] sx sy
    set members [list $seed]
    set rest {}
    foreach iterm [lrange $sinks 1 end] {
      lassign [location [$iterm getInst]] x y
      if {[llength $members] < $::fanout_limit && abs($x - $sx) + abs($y - $sy) <= $::leaf_reach} {
        lappend members $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups $members
    set sinks $rest
  }
  return $groups
}

proc compare_x {a b} {
  return [expr {[lindex [location [$a getInst]] 0] < [lindex [location [$b getInst]] 0] ? -1 : 1}]
}

# clock cells nearest their sinks first: leaves, then the gates that drive them
proc compare_depth {a b} {
  set rank_a [expr {[[$a getMaster] getName] eq "sg13g2_slgcp_1"}]
  set rank_b [expr {[[$b getMaster] getName] eq "sg13g2_slgcp_1"}]
  if {$rank_a != $rank_b} {
    return [expr {$rank_a - $rank_b}]
  }
  return [string compare [$a getName] [$b getName]]
}

# buffer and gate stages from the clock port to a flop
proc clock_stages {inst} {
  set net [[$inst findITerm CLK] getNet]
  set stages 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $stages
    }
    set source [$driver getInst]
    incr stages
    set net [[$source findITerm [expr {[is_buffer $source] ? "A" : "CLK"}]] getNet]
  }
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# The nets of a buffer tree, from its root net through buffers alone:
# clock gates, inverters and logic end it.
proc tree_nets {root} {
  set nets [list $root]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# A data load on a buffer tree joins the net with room that is cheapest in
# wire and buffer stages together, each stage counted as 200 um of wire, so
# that a new gate reads a long tree such as the core reset's near its root.
proc early_tree_net {root x y} {
  set best NULL
  set best_cost 1e30
  set depth 0
  set level [list $root]
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      set loads [loads_of $net]
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
      if {[llength $loads] >= $::fanout_limit} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set dx [$box xMin]
        set dy [$box yMin]
      } else {
        lassign [location [$driver getInst]] dx dy
      }
      set cost [expr {abs($dx - $x) + abs($dy - $y) + $depth * $::stage_cost}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    set level $next
    incr depth
  }
  if {$best eq "NULL"} {
    return [split_for_load $root $x $y]
  }
  return $best
}

# The net of a tree that a new load joins: the one with room whose driver
# lies nearest, among leaves alone where the tree is a clock's.
proc nearest_tree_net {root x y leaves_only} {
  set best NULL
  set best_distance 1e30
  foreach net [tree_nets $root] {
    set loads [loads_of $net]
    if {[llength $loads] >= $::fanout_limit} {
      continue
    }
    if {$leaves_only && [string match "${::prefix}net_clock_leaf_*" [$net getName]]} {
      set registers 1
    } elseif {$leaves_only} {
      set registers 0
      foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "CLK" && ![is_buffer [$iterm getInst]]} {
          incr registers
        }
      }
      if {$registers == 0} {
        continue
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set dx [$box xMin]
      set dy [$box yMin]
    } else {
      lassign [location [$driver getInst]] dx dy
    }
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$leaves_only && $distance > $::leaf_reach} {
      continue
    }
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL" && !$leaves_only} {
    return [split_for_load $root $x $y]
  }
  if {$best eq "NULL"} {
    return [new_clock_leaf $root $x $y]
  }
  return $best
}

# A new clock gate takes its clock where the tree clocks the old gates, on a
# net with room that already feeds a gate. Of those it takes the one where its
# stub, from the nearest pin of the net, delays the fewest flops: a first try
# hung both gates on a trunk that clocks most of the top, and the top's port
# registers came 40 to 60 ps later, past the flat port register skew.
proc gate_clock_net {root x y} {
  set best NULL
  set best_cost 1e30
  foreach net [tree_nets $root] {
    set loads [loads_of $net]
    if {[llength $loads] >= $::fanout_limit} {
      continue
    }
    set feeds_gate 0
    set stub 1e30
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![is_new $inst]} {
        set feeds_gate 1
      }
      lassign [location $inst] lx ly
      set stub [expr {min($stub, abs($lx - $x) + abs($ly - $y))}]
    }
    if {!$feeds_gate} {
      continue
    }
    set cost [expr {$stub * [clocked_flops $net]}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq "NULL"} {
    error "no net of the tree from [$root getName] that feeds a clock gate has room"
  }
  return $best
}

# flops clocked through a net, past buffers and clock gates
proc clocked_flops {net} {
  set count 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [loads_of $current] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $inst]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          incr count
        }
      }
    }
    set nets $next
  }
  return [expr {max($count, 1)}]
}

# A new leaf buffer, like the tree's own, on the branch net with room
# nearest the new flop.
proc new_clock_leaf {root x y} {
  set block [ord::get_db_block]
  set parent NULL
  set parent_distance 1e30
  foreach net [tree_nets $root] {
    set loads [loads_of $net]
    if {[llength $loads] >= $::fanout_limit || [string match "${::prefix}net_clock_leaf_*" [$net getName]]} {
      continue
    }
    set branch [expr {[llength $loads] > 0}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {![is_buffer $inst] || ![string match clknet_leaf_* [[[$inst findITerm X] getNet] getName]]} {
        set branch 0
      }
    }
    set driver [driver_of $net]
    if {!$branch || $driver eq "NULL" || [llength $loads] == 0} {
      continue
    }
    lassign [location [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $parent_distance} {
      set parent $net
      set parent_distance $distance
    }
  }
  if {$parent eq "NULL"} {
    error "no branch of the clock tree from [$root getName] has room for a leaf"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_leaf_master] "${::prefix}clock_leaf_[incr ::clock_leaves]"]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block "${::prefix}net_clock_leaf_$::clock_leaves"]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $leaf
  $leaf setSigType CLOCK
  lappend ::rerouted $parent $leaf
  dict set ::created [$buffer getName] $buffer
  puts $::report "clock: [$buffer getName] on [$parent getName], a new leaf of [$root getName]"
  return $leaf
}

# A full net hands its load nearest the new one to a new buffer, which then
# drives both, so that no net passes the fanout limit.
proc split_for_load {net x y} {
  set block [ord::get_db_block]
  set nearest NULL
  set nearest_distance 1e30
  foreach iterm [loads_of $net] {
    lassign [location [$iterm getInst]] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $iterm
      set nearest_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${::prefix}split_[incr ::splits]"]
  lassign [location [$nearest getInst]] lx ly
  $buffer setLocation [expr {int($lx)}] [expr {int($ly)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${::prefix}net_split_$::splits"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $nearest disconnect
  $nearest connect $output
  lappend ::rerouted $net $output
  dict set ::created [$buffer getName] $buffer
  puts $::report "split: [$net getName] gives [[$nearest getInst] getName]/[[$nearest getMTerm] getName] to [$buffer getName]"
  return $output
}

proc root_net {kind name pin} {
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    return [[$block findBTerm $name] getNet]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the routed database has no instance $name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin drives no net"
  }
  return $net
}

# new cells, each at first on the place of what it connects to
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental

set created {}
set output_nets {}
foreach cell $eco_cells {
  lassign $cell name master register outputs inputs
  if {$register} {
    set master $scan_master($master)
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  dict set created $name $inst
  foreach pin $outputs {
    set net [odb::dbNet_create $block "${prefix}net_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"]
    [$inst findITerm $pin] connect $net
    dict set output_nets "$name/$pin" $net
  }
}

proc place_estimates {} {
  set places {}
  foreach cell $::eco_cells {
    lassign $cell name master register outputs inputs
    set xs {}
    set ys {}
    foreach input $inputs {
      lassign $input pin kind source source_pin
      if {$pin in {CLK RESET_B SCE}} {
        continue
      }
      if {$kind eq "instance"} {
        lassign [location [[ord::get_db_block] findInst $source]] x y
        lappend xs $x
        lappend ys $y
      } elseif {$kind eq "new" && [dict exists $::estimates $source]} {
        lassign [dict get $::estimates $source] x y
        lappend xs $x
        lappend ys $y
      }
    }
    dict for {reader place} [dict get $::readers $name] {
      lassign $place x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] > 0} {
      dict set places $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  return $places
}

# registers that read a new cell pull it toward them
set readers {}
foreach cell $eco_cells {
  dict set readers [lindex $cell 0] {}
}
foreach item $eco_rewired {
  lassign $item name pin source
  lassign $source kind source_name
  if {$kind eq "new"} {
    dict set readers $source_name $name [location [$block findInst $name]]
  }
}
set estimates {}
for {set round 0} {$round < 8} {incr round} {
  set estimates [place_estimates]
  foreach cell $eco_cells {
    lassign $cell name master register outputs inputs
    foreach input $inputs {
      lassign $input pin kind source
      if {$kind eq "new" && [dict exists $estimates $name]} {
        dict set readers $source $name [dict get $estimates $name]
      }
    }
  }
}

# data inputs: new nets, old nets by their driver, tie cells for constants; clock,
# reset and scan enable pins join their trees once the cells are placed
set ties 0
set deferred {}
set late_pins {}
foreach cell $eco_cells {
  lassign $cell name master register outputs inputs
  set inst [dict get $created $name]
  lassign [dict get $estimates $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  foreach input $inputs {
    lassign $input pin kind source source_pin
    switch $kind {
      new {
        set net [dict get $output_nets "$source/$source_pin"]
      }
      constant {
        set tie [odb::dbInst_create $block [$db findMaster [expr {$source ? "sg13g2_tiehi" : "sg13g2_tielo"}]] "${name}_tie_$pin"]
        $tie setLocation [expr {int($x)}] [expr {int($y)}]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${prefix}net_tie_[incr ties]"]
        [$tie findITerm [expr {$source ? "L_HI" : "L_LO"}]] connect $net
      }
      default {
        if {$pin in {CLK RESET_B} || $kind ne "instance"} {
          lappend late_pins [list $inst $pin $kind $source $source_pin]
          continue
        }
        set root [root_net $kind $source $source_pin]
        dict lappend deferred $root [list $inst $pin $x $y]
        continue
      }
    }
    if {$pin eq "CLK" && $kind eq "new"} {
      lappend late_pins [list $inst $pin $kind $source $source_pin]
      continue
    }
    [$inst findITerm $pin] connect $net
  }
  if {$register} {
    lappend late_pins [list $inst SCE port scan_en {}]
  }
}
# An old net that feeds several new pins drives them through buffers of
# their own, eight pins to a buffer, so that its old loads see one more load
# and no more.
set fanouts 0
dict for {root loads} $deferred {
  if {[llength $loads] == 1} {
    lassign [lindex $loads 0] inst pin x y
    [$inst findITerm $pin] connect [early_tree_net $root $x $y]
    continue
  }
  set loads [lsort -real -index 2 $loads]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set xs {}
    set ys {}
    foreach member $members {
      lappend xs [lindex $member 2]
      lappend ys [lindex $member 3]
    }
    set bx [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set by [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "${prefix}fanout_[incr fanouts]"]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${prefix}net_fanout_$fanouts"]
    [$buffer findITerm A] connect [early_tree_net $root $bx $by]
    [$buffer findITerm X] connect $net
    foreach member $members {
      [[lindex $member 0] findITerm [lindex $member 1]] connect $net
    }
    dict set created [$buffer getName] $buffer
  }
}
puts $report "fan-out buffers: $fanouts"

# rewired register inputs; the cells that then drive nothing are removed
set touched {}
foreach item $eco_rewired {
  lassign $item name pin source
  lassign $source kind source_name source_pin
  set iterm [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $output_nets "$source_name/$source_pin"]
  lappend touched $old_net
  puts $report "rewired: $name/$pin from [$old_net getName] to $source_name/$source_pin"
}

set rewired_nets $touched
set removed {}
set destroyed {}
set shortened {}
while {[llength $touched] > 0} {
  set next {}
  foreach net $touched {
    if {[dict exists $destroyed $net]} {
      continue
    }
    if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set master [[$driver getInst] getMaster]
      if {[$master isBlock] || [regexp {dfrb|slgcp} [$master getName]]} {
        continue
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
      }
    }
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] ni {POWER GROUND}} {
          lappend next $input_net
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }
  set touched [lsort -unique $next]
  lappend shortened {*}$touched
}
foreach net [concat $rewired_nets $shortened] {
  if {![dict exists $destroyed $net]} {
    lappend rerouted $net
  }
}
puts $report "cells removed: [llength $removed]"
foreach name [lsort $removed] {
  puts $report "removed: $name"
}

# strict antenna: a diode beside each gate that the strict deck read over 180 on
# the top of release 1.2 (release run at 6ece036), as x and y in um and the ratio
set strict_antenna_gates {
  1293.41 942.18 195.9
  3691.63 1038.49 193.2
  2280.05 942.23 186.4
}
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
foreach {x y ratio} $strict_antenna_gates {
  set px [expr {int($x * 1000)}]
  set py [expr {int($y * 1000)}]
  set gate NULL
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1 && ![[$inst getMaster] isBlock] \
        && [[$inst getMaster] getType] eq "CORE"} {
      set gate $inst
    }
  }
  if {$gate eq "NULL"} {
    error "no cell at the gate ($x, $y)"
  }
  set input NULL
  set best_distance 1e30
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set distance [expr {abs(($x0 + $x1) / 2 - $px) + abs(($y0 + $y1) / 2 - $py)}]
    if {$distance < $best_distance} {
      set input $iterm
      set best_distance $distance
    }
  }
  set net [$input getNet]
  set diode [odb::dbInst_create $block $diode_master "${prefix}antenna_diode_[incr diodes]"]
  lassign [location $gate] gx gy
  $diode setLocation $gx $gy
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend rerouted $net
  puts $report "antenna: diode [$diode getName] on [$net getName] at [$gate getName]/[[$input getMTerm] getName] (strict ratio $ratio)"
}
# Only the new cells move, one at a time: each goes to the free site nearest
# the median place of what it connects to among cells already placed, so that
# the cones stay together where the old logic leaves no room beside them.
# Clock, reset and scan enable pins join their trees only then, at the places
# that the cells took.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $pin in {CLK RESET_B SCE SCD}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [loads_of $net] {
        if {[[$load getMTerm] getName] ni {SCD SCE}} {
          lappend found [$load getInst]
        }
      }
    } else {
      set driver [driver_of $net]
      if {$driver ne "NULL"} {
        lappend found [$driver getInst]
      }
    }
  }
  return $found
}

# the median, so that one far pin does not pull a cell away from the rest
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc is_new {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::created $name] || [string match "${::prefix}antenna_diode_*" $name] \
    || [regexp {_tie_\w+$} $name]}]
}

proc settled {inst} {
  return [expr {![is_new $inst] || [dict exists $::placed $inst]}]
}

# a diode stays beside the gate that it protects
proc place_one {inst} {
  set xs {}
  set ys {}
  set others [neighbours $inst]
  if {[string match "${::prefix}antenna_diode_*" [$inst getName]]} {
    set others {}
  }
  foreach other $others {
    if {[settled $other]} {
      lassign [location $other] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $inst setPlacementStatus PLACED
  if {[llength $xs] > 0} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {int([median $xs] - $width / 2)}] [expr {int([median $ys] - $height / 2)}]
  }
  detailed_placement
  $inst setPlacementStatus LOCKED
  dict set ::placed $inst 1
}

# every new cell not yet placed: clock leaves first, then clock gates, then the rest
proc place_remaining {} {
  set leaves {}
  set gates {}
  set rest {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_new $inst] || [dict exists $::placed $inst]} {
      continue
    }
    if {[string match "${::prefix}clock_leaf_*" [$inst getName]]} {
      lappend leaves $inst
    } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates $inst
    } else {
      lappend rest $inst
    }
  }
  foreach inst [concat [lsort $leaves] [lsort $gates] [lsort $rest]] {
    place_one $inst
  }
}

set placed {}
foreach inst [$block getInsts] {
  if {[is_new $inst]} {
    $inst setPlacementStatus LOCKED
  }
}

# data cells by how many of their neighbours are settled
set left {}
dict for {name inst} $created {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    lappend left $inst
  }
}
while {[llength $left] > 0} {
  set best_index 0
  set best_score -1
  for {set index 0} {$index < [llength $left]} {incr index} {
    set score 0
    foreach other [neighbours [lindex $left $index]] {
      if {[settled $other]} {
        incr score
      }
    }
    if {$score > $best_score} {
      set best_index $index
      set best_score $score
    }
  }
  place_one [lindex $left $best_index]
  set left [lreplace $left $best_index $best_index]
}

# clock, reset and scan enable pins of the placed cells; a clock gate's own
# clock pin waits until the gate is placed
set gate_clocks {}
foreach item $late_pins {
  lassign $item inst pin kind source source_pin
  if {$pin eq "CLK" && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gate_clocks $item
    continue
  }
  lassign [location $inst] x y
  if {$kind eq "new"} {
    set net [dict get $output_nets "$source/$source_pin"]
  } else {
    set net [nearest_tree_net [root_net $kind $source $source_pin] $x $y [expr {$pin eq "CLK"}]]
  }
  [$inst findITerm $pin] connect $net
}

# a new clock gate drives its flops through leaf buffers, like the tree's own
foreach cell $eco_cells {
  lassign $cell name master
  if {$master ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated [[[dict get $created $name] findITerm GCLK] getNet]
  $gated setSigType CLOCK
  foreach members [clusters [lsort -command compare_x [loads_of $gated]]] {
    set xs {}
    set ys {}
    foreach iterm $members {
      lassign [location [$iterm getInst]] sx sy
      lappend xs $sx
      lappend ys $sy
    }
    set buffer [odb::dbInst_create $block [$db findMaster $clock_leaf_master] "${prefix}clock_leaf_[incr clock_leaves]"]
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block "${prefix}net_clock_leaf_$clock_leaves"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $leaf
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $leaf
    }
    dict set created [$buffer getName] $buffer
    puts $report "clock: [$buffer getName] drives [llength $members] flops of $name"
  }
}

place_remaining
foreach item $gate_clocks {
  lassign $item inst pin kind source source_pin
  lassign [location $inst] x y
  [$inst findITerm $pin] connect [gate_clock_net [root_net $kind $source $source_pin] $x $y]
}
place_remaining

# A new gate's group is shallower than the old gated groups beside it, so a
# chain of buffers ahead of the gate brings its flops to their depth in buffer
# stages, and the gate's enable, which the low byte drives, is timed on the
# same delayed clock. Without it the counter was clocked 1.1 ns early at the
# slow corner, which cost the core reset's recovery at its flops and hold into
# the slots.
set depths {}
foreach inst [$block getInsts] {
  if {[string match u_measurements.* [$inst getName]] && [$inst findITerm SCD] ne "NULL" && ![is_new $inst]} {
    lappend depths [clock_stages $inst]
  }
}
set reference_depth [expr {int([median $depths])}]
foreach cell $eco_cells {
  lassign $cell name master
  if {$master ne "sg13g2_slgcp_1"} {
    continue
  }
  set gate [dict get $created $name]
  set gated [[$gate findITerm GCLK] getNet]
  set leaves [loads_of $gated]
  set leaf_net [[[[lindex $leaves 0] getInst] findITerm X] getNet]
  set flop_depth [clock_stages [[lindex [loads_of $leaf_net] 0] getInst]]
  set extra [expr {$reference_depth - $flop_depth}]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  for {set stage 0} {$stage < $extra} {incr stage} {
    set buffer [odb::dbInst_create $block [$db findMaster $clock_leaf_master] "${prefix}clock_delay_[incr clock_delays]"]
    lassign [location $gate] gx gy
    $buffer setLocation [expr {int($gx)}] [expr {int($gy)}]
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block "${prefix}net_clock_delay_$clock_delays"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    dict set created [$buffer getName] $buffer
    set net $next
  }
  $clock_pin disconnect
  $clock_pin connect $net
  puts $report "clock: $name drives its flops at $flop_depth stages and [expr {max($extra, 0)}] more, against $reference_depth of the old flops beside it"
}
place_remaining
puts $report "cells added: [dict size $created], tie cells added: $ties"

foreach inst [$block getInsts] {
  if {[is_new $inst]} {
    $inst setPlacementStatus PLACED
  }
}

# scan: the new flops join a chain of clk_core, between two flops beside them;
# a chain runs through buffers and inverters
proc scan_source {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list port [[lindex [$net getBTerms] 0] getName] $net]
    }
    set inst [$driver getInst]
    if {[is_buffer $inst] || [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list inst $inst $net]
  }
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [$driver getInst]
    set net [[$source findITerm [expr {[is_buffer $source] ? "A" : "CLK"}]] getNet]
  }
}

set scan_cells {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCD]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![dict exists $created [$inst getName]]} {
    lappend scan_cells $inst
  }
}
set next_of {}
set has_previous {}
foreach inst $scan_cells {
  lassign [scan_source [$inst findITerm SCD]] kind source
  if {$kind eq "inst"} {
    dict set next_of $source $inst
    dict set has_previous $inst 1
  }
}
set chain_of {}
set chain_length {}
set chain 0
foreach inst $scan_cells {
  if {[dict exists $has_previous $inst] || [dict exists $created [$inst getName]]} {
    continue
  }
  incr chain
  set length 0
  set member $inst
  while 1 {
    dict set chain_of $member $chain
    incr length
    if {![dict exists $next_of $member]} {
      break
    }
    set member [dict get $next_of $member]
  }
  dict set chain_length $chain $length
}

set new_flops {}
foreach cell $eco_cells {
  if {[lindex $cell 2]} {
    lappend new_flops [dict get $created [lindex $cell 0]]
  }
}
set xs {}
set ys {}
foreach inst $new_flops {
  lassign [location $inst] x y
  lappend xs $x
  lappend ys $y
}
set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

set best NULL
set best_distance 1e30
dict for {inst chain} $chain_of {
  if {[dict get $chain_length $chain] + [llength $new_flops] > $chain_limit} {
    continue
  }
  if {[clock_port $inst] ne "clk_core" || [dict exists $created [$inst getName]]} {
    continue
  }
  lassign [scan_source [$inst findITerm SCD]] kind source
  if {$kind ne "inst"} {
    continue
  }
  lassign [location $inst] x y
  set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
  if {$distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
if {$best eq "NULL"} {
  error "no chain of clk_core has room for [llength $new_flops] more flops"
}
set chain [dict get $chain_of $best]
set scan_net [[$best findITerm SCD] getNet]
lassign [location [lindex [scan_source [$best findITerm SCD]] 1]] x y
set order {}
set left $new_flops
while {[llength $left] > 0} {
  set nearest_index 0
  set nearest_distance 1e30
  for {set index 0} {$index < [llength $left]} {incr index} {
    lassign [location [lindex $left $index]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_index $index
      set nearest_distance $distance
    }
  }
  set inst [lindex $left $nearest_index]
  lappend order $inst
  set left [lreplace $left $nearest_index $nearest_index]
  lassign [location $inst] x y
}
[$best findITerm SCD] disconnect
set net $scan_net
foreach inst $order {
  [$inst findITerm SCD] connect $net
  set net [[$inst findITerm Q] getNet]
}
[$best findITerm SCD] connect $net
puts $report "scan: [llength $order] flops into chain $chain ([dict get $chain_length $chain] flops, now [expr {[dict get $chain_length $chain] + [llength $order]}]) before [$best getName]"
lappend rerouted $scan_net

global_connect
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# every net of a new or rewired pin is routed again
foreach inst [dict values $created] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend rerouted [$iterm getNet]
    }
  }
}
foreach item $eco_rewired {
  lappend rerouted [[[$block findInst [lindex $item 0]] findITerm [lindex $item 1]] getNet]
}
foreach inst [$block getInsts] {
  if {[string match *_tie_* [$inst getName]] && [dict exists $created [regsub {_tie_\w+$} [$inst getName] ""]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend rerouted [$iterm getNet]
      }
    }
  }
}
set rerouted [lsort -unique $rerouted]
set wired 0
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
puts $report "nets routed again: [llength $rerouted], of which with wires before: $wired"
global_route -end_incremental
detailed_route -output_drc $::env(OUTPUT_DIR)/eco_violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas

set held {}

# Routed repair of the new logic alone, on extracted wires with sign-off's
# share of fill: every cell and net of 1.2 is held as it is and in its place.
# The new cones lie wherever the old logic left room, some over 100 um from
# their loads, and on sign-off's extraction the counter missed setup by
# 0.09 ns without this step.
foreach inst [$block getInsts] {
  if {![dict exists $created [$inst getName]] && ![string match "${prefix}*" [$inst getName]] \
      && ![regexp {_tie_\w+$} [$inst getName]]} {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
foreach net [$block getNets] {
  if {[dict exists $old_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -fill_share 0.012 \
  -extract_args [list -ext_model_file $rules]
finish_route
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_route -check_only -output_drc $::env(OUTPUT_DIR)/eco_violations.rpt
check_antennas

# fill and views
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(OUTPUT_DIR)/final.v
close $report

detailed_route -check_only -output_drc $::env(OUTPUT_DIR)/eco_violations.rpt
restore_cut_resistances
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_DIR)/final.spef
read_spef $::env(OUTPUT_DIR)/final.spef
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

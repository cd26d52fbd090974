source [file join [file dirname [info script]] kit.tcl]

read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set design [$block getName]

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock of a flop is the port found by going back through buffers,
# inverters and clock gates.
proc clock_port {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $source]} {
      return [$source getName]
    }
    set inst [$source getInst]
    set next ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc connect_new_net {block name iterms} {
  set net [odb::dbNet_create $block $name]
  foreach iterm $iterms {
    $iterm connect $net
  }
  return $net
}

# scan flops by clock
set scan_masters {}
foreach {plain twin} [array get scan_master] {
  lappend scan_masters $twin
}
array set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
      error "[$inst getName] has no clock port"
    }
    lappend flops($clock) $inst
  }
}

# A level's own scan outputs are held constant until they are stitched,
# through a tie cell and maybe buffers.
proc constant {net} {
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return 1
    }
    if {[string match *dbBTerm* $source]} {
      return 0
    }
    set master [[[$source getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return 0
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return 1
}

set free_chains {}
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  if {[constant [[$block findBTerm "scan_out\[$index\]"] getNet]]} {
    lappend free_chains $index
  }
}
set chain_clock $chain_clocks($design)
foreach clock [array names flops] {
  if {$clock ni $chain_clock} {
    error "[llength $flops($clock)] flops on $clock have no chain"
  }
}
if {[llength $free_chains] != [llength $chain_clock]} {
  error "[llength $free_chains] free scan ports for [llength $chain_clock] chains"
}

# Flops are ordered in a serpentine over rows of bands and cut into equal
# chains, so that each chain covers one compact area.
set band_height [expr {20 * [$block getDbUnitsPerMicron]}]
foreach clock [lsort -unique $chain_clock] {
  if {![info exists flops($clock)]} {
    error "no flops on $clock"
  }
  set keyed {}
  foreach inst $flops($clock) {
    lassign [location $inst] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  set chains [lsearch -all $chain_clock $clock]
  set count [llength $chains]
  set total [llength $ordered]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set members($clock,$k) [lrange $ordered $first $last]
  }
  set chain_index($clock) $chains
}

# stitching
foreach clock [lsort -unique $chain_clock] {
  set k 0
  foreach chain $chain_index($clock) {
    set port [lindex $free_chains $chain]
    set members_list $members($clock,$k)
    incr k
    # An over-long chain is stitched and reported, so placement can go on
    # while the floorplan check holds the design to the limit.
    if {[llength $members_list] > $chain_limit} {
      puts "warning: chain $port holds [llength $members_list] flops, over $chain_limit"
    }

    # A synchronizer's first stage must not drive the scan output.
    for {set end [expr {[llength $members_list] - 1}]} {$end >= 0} {incr end -1} {
      if {![string match $sync_first_stage [[lindex $members_list $end] getName]]} {
        break
      }
    }
    set members_list [concat [lreplace $members_list $end $end] [list [lindex $members_list $end]]]

    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $net
    }
    foreach inst $members_list {
      [$inst findITerm SCD] connect $net
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [connect_new_net $block "[$inst getName]_scan" [list $output]]
      }
    }

    set scan_out [$block findBTerm "scan_out\[$port\]"]
    $scan_out disconnect
    $scan_out connect $net
    puts "chain $port: $clock, [llength $members_list] flops"
  }
}

# The scan enable tree is built anew: every SCE pin leaves its net, and
# sinks are split by location into groups. Buffers and tie cells left
# without loads here or by the stitching go.
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set sinks {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL"} {
    lappend sinks $iterm
    $iterm disconnect
  }
}
set pruned 1
while {$pruned} {
  set pruned 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set source [driver $net]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $source ne "NULL"} {
      set inst [$source getInst]
      if {[regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set pruned 1
      }
    }
  }
}

proc split_groups {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 $half-1] $fanout] [split_groups [lrange $sorted $half end] $fanout]]
}

set buffer_master [$db findMaster $scan_enable_buffer]
set items {}
foreach iterm $sinks {
  lassign [location [$iterm getInst]] x y
  lappend items [list $iterm $x $y]
}
set others [expr {[llength [$enable_net getITerms]]}]
set level 0
while {[llength $items] + $others > $scan_enable_fanout} {
  set next {}
  set group_index 0
  foreach group [split_groups $items $scan_enable_fanout] {
    set name "scan_enable_${level}_${group_index}"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set sum_x 0
    set sum_y 0
    set loads {}
    foreach item $group {
      lassign $item iterm x y
      lappend loads $iterm
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    connect_new_net $block $name [concat $loads [list [$buffer findITerm X]]]
    lappend next [list [$buffer findITerm A] $x $y]
    incr group_index
  }
  set items $next
  incr level
}
foreach item $items {
  [lindex $item 0] connect $enable_net
}
puts "scan enable: [llength $sinks] pins, $level levels"
global_connect

write_db $::env(OUTPUT_DB)

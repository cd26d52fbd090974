source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The memories' clock pins leave their nets before the tree is built, so
# that the tree does not balance them with the flops. They are hung on the
# clock ports again below, ahead of the flops, which covers most of the
# memories' input hold without hold buffers.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend memory_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# The registers of a crossing between two clocks of the level (the
# launching flags and both stages of each synchronizer, listed in the
# settings) leave their clock nets too. Two clocks share no clock path, so
# the derating counts the whole insertion delay of both, and the partition's
# tree is about 1.2 to 1.5 ns deep. The registers are hung again below on
# short chains from their clock pins, one chain a clock, alike in length, so
# the crossing is timed over a few buffers and needs few hold buffers.
set crossing_pins {}
if {[info exists ::crossing_registers($::env(DESIGN))]} {
  foreach {clock patterns} $::crossing_registers($::env(DESIGN)) {
    foreach pattern $patterns {
      set found 0
      foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
          continue
        }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
          continue
        }
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $clock} {
          error "crossing register [$inst getName] is not clocked by $clock"
        }
        lappend crossing_pins [list $iterm $clock]
        $iterm disconnect
        incr found
      }
      if {!$found} {
        error "no register on $clock matches $pattern"
      }
    }
  }
}

# partition clock trunks
# At the top, each clock pin of a partition gets a chain of its own from the
# clock port, down into the north band and then east or west along it. Every
# chain of one clock has the same number of buffers, so the near partitions
# get them closer together and all pins are reached at about the same time.
# The chains are built before the register tree, which then balances the
# top's registers against the pins plus the partition's own insertion delay
# from its Liberty view. Left to the tree builder, the far pins hung on one
# unbuffered wire of 1.5 mm and the partitions' flops spread over 0.4 ns.
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]} {
    lappend partitions $inst
  }
}
set trunk_spacing 450.0
set trunk_buffer sg13g2_buf_8
set trunk_depth 20.0
set trunks {}

# The band over the partitions is a partial placement blockage, which the
# detailed placer treats as closed. It is made soft at the top, so that the
# trunk and later repairs can put buffers there, and loses its density,
# since a DEF blockage can be soft or partial but not both. Every trunk
# buffer is put on a row site by hand and fixed there, each chain on a row
# of its own.
if {[llength $partitions]} {
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      $blockage setMaxDensity 0
      $blockage setSoft
    }
  }
}

proc place_on_row {inst x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y && $x >= [$box xMin] && $x < [$box xMax]} {
      if {![info exists chosen] || [$box yMin] < [[$chosen getBBox] yMin]} {
        set chosen $row
      }
    }
  }
  set box [$chosen getBBox]
  set site [[$chosen getSite] getWidth]
  set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
  $inst setOrient [$chosen getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
}

set chain_row 0
foreach clock [lmap item [all_clocks] {get_full_name [get_property $item sources]}] {
  set net [$block findNet $clock]
  set port_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $partitions [$iterm getInst]] >= 0} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {[$box yMax] + round($trunk_depth * $dbu)}]
      lappend pins [list $iterm $x $y [expr {abs($port_y - $y) + abs($port_x - $x)}]]
    }
  }
  if {![llength $pins]} {
    continue
  }
  set longest [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
  set stages [expr {max(1, int(ceil($longest / ($trunk_spacing * $dbu))))}]
  foreach pin $pins {
    lassign $pin iterm x y length
    set y [expr {$y + round($chain_row * $row_height * $dbu)}]
    set length [expr {abs($port_y - $y) + abs($port_x - $x)}]
    incr chain_row
    set drop [expr {abs($port_y - $y)}]
    set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set along [expr {double($length) * $stage / $stages}]
      if {$along <= $drop} {
        set buffer_x $port_x
        set buffer_y [expr {$port_y + ($y > $port_y ? $along : -$along)}]
      } else {
        set buffer_x [expr {$port_x + ($x > $port_x ? 1 : -1) * ($along - $drop)}]
        set buffer_y $y
      }
      set name "trunk_[[$iterm getInst] getName]_${clock}_$stage"
      set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $load \
        -location [list [expr {$buffer_x / $dbu}] [expr {$buffer_y / $dbu}]] \
        -buffer_name $name -net_name $name]
      place_on_row [$block findInst [get_full_name $buffer]] [expr {round($buffer_x)}] [expr {round($buffer_y)}]
      set_dont_touch $buffer
      if {$stage == 1} {
        set head [get_full_name $buffer]
      }
    }
    lappend trunks [list $clock $load $head]
    puts [format "partition clock trunk: %s, %.0f um, %d buffers" [get_full_name $load] [expr {$length / $dbu}] $stages]
  }
}

# Register tree. IHP's Liberty allows a fanout of 8 on every pin, clock
# pins included. Skew is bounded at 0.125 ns (2% of the fast grade's core
# period), half of the flat port register skew that the two levels share,
# since port registers must stay near the mean arrival and the builder
# would otherwise spend skew on timing.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_8 -sink_clustering_size 8 -max_skew 0.125
set_propagated_clock [all_clocks]

# Memory clock pins of one clock that lie within 100 um of each other share
# a chain.
set groups {}
foreach item $memory_pins {
  lassign $item iterm net_name
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set joined 0
  for {set k 0} {$k < [llength $groups]} {incr k} {
    lassign [lindex $groups $k] group_net group_x group_y group_pins
    if {$group_net eq $net_name && abs($group_x - $x) + abs($group_y - $y) < 100 * $dbu} {
      lappend group_pins $iterm
      set count [llength $group_pins]
      set group_x [expr {($group_x * ($count - 1) + $x) / $count}]
      set group_y [expr {($group_y * ($count - 1) + $y) / $count}]
      lset groups $k [list $net_name $group_x $group_y $group_pins]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $net_name $x $y [list $iterm]]
  }
}

# memory clock chains
# Each chain starts at the clock port, runs south and then west to its
# memories' pins, with a buffer about every 450 um. Of spacings from 180 to
# 600 um this gave the earliest arrival with a clean slew. The buffers are
# kept from later repairs, which would otherwise balance them away.
set chain_spacing 450.0
set chain_buffer sg13g2_buf_8

# A chain from the clock port of net_name to the point x y, driving loads.
# It runs south and then east or west, with a buffer every chain_spacing.
# Returns the number of buffers, the first buffer, the length and the port's
# centre.
proc clock_chain {net_name x y loads prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set port_box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set drop [expr {abs($port_y - $y)}]
  set length [expr {$drop + abs($port_x - $x)}]
  set stages [expr {max(1, int(ceil($length / ($::chain_spacing * $dbu))))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {double($length) * $stage / $stages}]
    if {$along <= $drop} {
      set buffer_x $port_x
      set buffer_y [expr {$port_y + ($y > $port_y ? $along : -$along)}]
    } else {
      set buffer_x [expr {$port_x + ($x > $port_x ? 1 : -1) * ($along - $drop)}]
      set buffer_y $y
    }
    set buffer [insert_buffer -buffer_cell $::chain_buffer -load_pins $loads \
      -location [list [expr {$buffer_x / $dbu}] [expr {$buffer_y / $dbu}]] \
      -buffer_name ${prefix}_$stage -net_name ${prefix}_$stage]
    set_dont_touch $buffer
    if {$stage == 1} {
      set head $buffer
    }
  }
  return [list $stages $head $length $port_x $port_y]
}

set chain 0
set chain_heads {}
foreach group $groups {
  lassign $group net_name x y pins
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm $pins {
    $iterm connect $net
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  lassign [clock_chain $net_name $x $y $loads memory_clock_${chain}] stages buffer length port_x port_y
  lappend chain_heads [list $chain $buffer [lindex $loads 0] $net_name $port_x $port_y]
  puts [format "memory clock chain %d: %s, %.0f um, %d buffers" $chain $net_name [expr {$length / $dbu}] $stages]
  incr chain
}

# At the top the register tree waits for the partitions' insertion delay and
# is about 3 ns deep, so a chain straight from the port reached its memories
# 2.1 to 2.5 ns ahead of the flops, which the memories' input setup could
# not spare. There a chain that leads by more than 1.1 ns gets buffers at its
# start until its lead is down to about 1 ns.
set memory_lead 1.0
set pad_buffer sg13g2_buf_2
if {[llength $partitions]} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
} else {
  set chain_heads {}
}
foreach head $chain_heads {
  lassign $head chain buffer pin clock port_x port_y
  set mean [mean_clock_arrival $clock slow]
  set pads 0
  while 1 {
    with_output_to_variable arrival {
      report_arrival -scene slow -digits 3 $pin
    }
    regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $arrival -> early late
    if {$mean - ($early + $late) / 2 <= $memory_lead + 0.1} {
      break
    }
    incr pads
    unset_dont_touch $buffer
    set pad [insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins [get_full_name $buffer]/A] \
      -location [list [expr {$port_x / $dbu}] [expr {$port_y / $dbu - 20.0}]] \
      -buffer_name memory_pad_${chain}_$pads -net_name memory_pad_${chain}_$pads]
    set_dont_touch $pad
    set_dont_touch $buffer
    estimate_parasitics -placement
  }
  if {$pads > 0} {
    puts [format "memory clock chain %d: %d buffers at its start" $chain $pads]
  }
}

# The launching flags of a crossing that shift times against the clock-pin
# skew take the scan flop with the shortest clock-to-output, since the
# crossing's setup at the slow corner leaves them almost no delay to spend.
if {[info exists ::shift_crossing_skew($::env(DESIGN))]} {
  set launch_master [[ord::get_db] findMaster $::crossing_launch_master]
  set launching [lmap {from to hold setup hold_lag setup_lag} $::shift_crossing_skew($::env(DESIGN)) {set from}]
  set swapped {}
  foreach item $crossing_pins {
    lassign $item iterm clock
    if {$clock ni $launching} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    lassign [$inst getLocation] inst_x inst_y
    set orient [$inst getOrient]
    set nets {}
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL"} {
        dict set nets [[$pin getMTerm] getName] [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $launch_master $name]
    $inst setOrient $orient
    $inst setLocation $inst_x $inst_y
    $inst setPlacementStatus PLACED
    dict for {pin net} $nets {
      if {[$inst findITerm $pin] eq "NULL"} {
        error "$::crossing_launch_master has no pin $pin for $name"
      }
      [$inst findITerm $pin] connect $net
    }
    lappend swapped [list [$inst findITerm CLK] $clock]
  }
  set kept {}
  foreach item $crossing_pins {
    if {[lindex $item 1] ni $launching} {
      lappend kept $item
    }
  }
  set crossing_pins [concat $kept $swapped]
  puts "crossing launch flops: [llength $swapped] now $::crossing_launch_master"
}

# crossing clock chains
# Each clock's crossing registers lie within 100 um of their centre and get
# one chain from the clock port to it, as a memory chain.
set crossing_chains {}
foreach clock [lsort -unique [lmap item $crossing_pins {lindex $item 1}]] {
  set net [$block findNet $clock]
  set iterms {}
  foreach item $crossing_pins {
    if {[lindex $item 1] eq $clock} {
      lappend iterms [lindex $item 0]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  set loads {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance > 100 * $dbu} {
      # the placer may pull a synchronizer's last stage towards its loads: bring it
      # back beside the others, where the legalizer below finds it a site
      set inst [$iterm getInst]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      puts [format "crossing register %s moved %.0f um, beside the others on %s" [$inst getName] [expr {$distance / $dbu}] $clock]
    }
    $iterm connect $net
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  lassign [clock_chain $clock $x $y $loads crossing_clock_$clock] stages buffer length
  lappend crossing_chains $clock
  puts [format "crossing clock chain %s: %d registers, %.0f um, %d buffers" $clock [llength $loads] \
    [expr {$length / $dbu}] $stages]
}

# The wires from a clock pin to its tree's root and chains add up to about
# 0.13 pF, which the top would see on the pin. One buffer at each clock pin
# drives them all, so the tree and the chains keep their lead on each other.
foreach clock [lsort -unique [concat [lmap item $memory_pins {lindex $item 1}] $crossing_chains]] {
  set port_box [[lindex [[lindex [[$block findNet $clock] getBTerms] 0] getBPins] 0] getBBox]
  set buffer [insert_buffer -buffer_cell $chain_buffer -net $clock \
    -location [list [expr {[$port_box xMin] / $dbu}] [expr {[$port_box yMin] / $dbu}]] \
    -buffer_name ${clock}_pin -net_name ${clock}_pin]
  set_dont_touch $buffer
}

# In shift one tester clock drives all three clock ports, so the functional
# crossings between the top's clocks are timed for hold there. The clk_reg
# tree is about 0.5 ns deep against about 3 ns for clk_core, which took some
# 1,400 hold buffers on the paths from clk_reg into clk_core. At the top each
# clock gets buffers at its port until its registers' mean arrival is within
# 0.05 ns of the latest clock's.
if {[llength $partitions]} {
  estimate_parasitics -placement
  set means {}
  foreach clock [lmap item [all_clocks] {get_full_name [get_property $item sources]}] {
    dict set means $clock [mean_clock_arrival $clock slow]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {clock mean} $means {
    set port_box [[lindex [[lindex [[$block findNet $clock] getBTerms] 0] getBPins] 0] getBBox]
    set location [list [expr {[$port_box xMin] / $dbu}] [expr {[$port_box yMin] / $dbu - 20.0}]]
    set pads 0
    while {$mean < $latest - 0.05} {
      incr pads
      set cell [expr {$pads == 1 ? $chain_buffer : $pad_buffer}]
      set buffer [insert_buffer -buffer_cell $cell -net $clock -location $location \
        -buffer_name ${clock}_delay_$pads -net_name ${clock}_delay_$pads]
      set_dont_touch $buffer
      estimate_parasitics -placement
      set mean [mean_clock_arrival $clock slow]
    }
    if {$pads > 0} {
      puts [format "clock %s: %d buffers at its port, registers at %.3f ns against %.3f ns" $clock $pads $mean $latest]
    }
  }
}

# Each partition clock pin should lead the top's flops by the insertion
# delay of the partition's port registers (from its slow view). Routing adds
# 0.08 to 0.17 ns more to the top's flops than to the chains, so a chain
# whose pin leads by more than that delay less 0.08 ns gets buffers at its
# start. Without them the top's port registers trailed the partitions' by up
# to 0.35 ns after routing.
set routing_allowance 0.08

# The top's registers that meet a partition's link pins through buffers
# alone. A chain's lead is measured against their mean arrival, since the
# flat port register skew is taken between them and the partition's port
# registers; the mean of every top flop put the gated update registers of
# the far partitions 0.15 to 0.2 ns from their partners.
proc through_buffers {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$direction eq "forward" && [$iterm isInputSignal]} {
      if {[string match sg13g2_buf_* [$master getName]]} {
        set out [$inst findITerm X]
        if {[$out getNet] ne "NULL"} {
          set found [concat $found [through_buffers [$out getNet] forward]]
        }
      } elseif {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend found [$inst findITerm CLK]
      }
    } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
      if {[string match sg13g2_buf_* [$master getName]]} {
        set in [$inst findITerm A]
        if {[$in getNet] ne "NULL"} {
          set found [concat $found [through_buffers [$in getNet] backward]]
        }
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        lappend found [$inst findITerm CLK]
      }
    }
  }
  return $found
}

proc port_register_mean {partition clock} {
  set sum 0.0
  set count 0
  foreach iterm [$partition getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [string match clk_* $name] || [string match rst_* $name] || [string match scan_* $name]} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "forward" : "backward"}]
    foreach clock_pin [through_buffers [$iterm getNet] $direction] {
      set pin [get_pins "[[$clock_pin getInst] getName]/CLK"]
      if {[$clock_pin getNet] eq "NULL" || [lsearch -exact [lmap item [get_property $pin clocks] {get_full_name $item}] $clock] < 0} {
        continue
      }
      with_output_to_variable arrival {
        report_arrival -scene slow -digits 3 $pin
      }
      if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $arrival -> early late]} {
        continue
      }
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {!$count} {
    return [mean_clock_arrival $clock slow]
  }
  puts [format "port registers of %s on %s: %d, mean arrival %.3f ns, all flops %.3f ns" [$partition getName] $clock $count \
    [expr {$sum / $count}] [mean_clock_arrival $clock slow]]
  return [expr {$sum / $count}]
}

if {[info exists ::env(PARTITION_LATENCY)]} {
  set channel [open $::env(PARTITION_LATENCY)]
  foreach line [split [read $channel] \n] {
    if {[llength $line] >= 2} {
      set port_latency([lindex $line 0]) [lindex $line 1]
    }
  }
  close $channel
  estimate_parasitics -placement
  foreach trunk $trunks {
    lassign $trunk clock load head_name
    set partition [get_name [get_property $load instance]]
    set head [$block findInst $head_name]
    set target [expr {$port_latency($clock) - $routing_allowance}]
    set pads 0
    while 1 {
      with_output_to_variable arrival {
        report_arrival -scene slow -digits 3 $load
      }
      regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $arrival -> early late
      set lead [expr {[port_register_mean [$block findInst $partition] $clock] - ($early + $late) / 2}]
      if {$lead <= $target + 0.03 || $pads == 8} {
        break
      }
      incr pads
      set head_cell [get_cells [$head getName]]
      unset_dont_touch $head_cell
      lassign [$head getLocation] head_x head_y
      set pad [insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins [$head getName]/A] \
        -location [list [expr {$head_x / $dbu}] [expr {$head_y / $dbu}]] \
        -buffer_name trunk_pad_${partition}_${clock}_$pads -net_name trunk_pad_${partition}_${clock}_$pads]
      set_dont_touch $pad
      set_dont_touch $head_cell
      set head [$block findInst [get_full_name $pad]]
      estimate_parasitics -placement
    }
    puts [format "partition clock %s: %d buffers at its chain's start, leads by %.3f ns against %.3f ns" \
      [get_full_name $load] $pads $lead $target]
  }
}

detailed_placement
check_placement

# results
estimate_parasitics -placement
report_cts
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner
}
report_clock_skew

# Lead of each memory clock pin on the mean arrival at its clock's flops.
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  foreach item $memory_pins {
    lassign $item iterm clock
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    with_output_to_variable arrival {
      report_arrival -scene $corner -digits 3 $pin
    }
    regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $arrival -> early late
    set mean [mean_clock_arrival $clock $corner]
    puts [format "memory clock %s %s: arrives %.3f ns, %.3f ns ahead of the flops" $corner $pin \
      [expr {($early + $late) / 2}] [expr {$mean - ($early + $late) / 2}]]
  }
}

# Arrival at each crossing register against the mean at its clock's flops.
foreach corner $::env(CORNERS) {
  foreach item $crossing_pins {
    lassign $item iterm clock
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    with_output_to_variable arrival {
      report_arrival -scene $corner -digits 3 $pin
    }
    regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $arrival -> early late
    set mean [mean_clock_arrival $clock $corner]
    puts [format "crossing clock %s %s: arrives %.3f ns, %.3f ns ahead of the flops" $corner $pin \
      [expr {($early + $late) / 2}] [expr {$mean - ($early + $late) / 2}]]
  }
}

# Lead of each partition clock pin on the mean arrival at the top's flops,
# which should match the partition's insertion delay.
foreach corner $::env(CORNERS) {
  foreach trunk $trunks {
    lassign $trunk clock load
    with_output_to_variable arrival {
      report_arrival -scene $corner -digits 3 $load
    }
    regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $arrival -> early late
    set mean [mean_clock_arrival $clock $corner]
    puts [format "partition clock %s %s: arrives %.3f ns, %.3f ns ahead of the flops" $corner [get_full_name $load] \
      [expr {($early + $late) / 2}] [expr {$mean - ($early + $late) / 2}]]
  }
}
report_worst_slack -max
report_worst_slack -min

write_db $::env(OUTPUT_DB)

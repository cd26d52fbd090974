# reset trees
# Placement-time repair leaves each reset net as a chain of slew buffers,
# and at 6.25 ns the reset from the port through the bypass reached the
# partitions' pins in 2.2 ns and their registers 4.4 ns behind the pins.
# Each reset root (the first cell ahead of the registers' reset pins that
# is not a buffer) loses those buffers and gets a tree: the registers in
# groups of at most eight by bisection, a buffer at each group's centre,
# and so on up to the root. A partition's reset pin gets a chain of its own
# from the root, with a buffer every reset_spacing um, so that its branch
# is not as deep as the register tree.

set reset_spacing 400.0
set reset_group 8

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_plain_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the root driver of a reset pin's net, through plain buffers, and the
# buffers on the way
proc reset_root {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![is_plain_buffer [$driver getInst]]} {
      return [list $net $buffers]
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# groups of at most reset_group points, by halving along the longer side
proc bisect {items} {
  if {[llength $items] <= $::reset_group} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]]] [bisect [lrange $sorted $half end]]
}

proc reset_trees {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # reset pins of registers and partitions, by root
  set roots [dict create]
  set removed [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {![string match rst_*_n $name]} {
          continue
        }
      } elseif {$name ne "RESET_B"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [reset_root $iterm] root buffers
      if {[driver_iterm $root] eq "NULL" || [[driver_iterm $root] getInst] eq "NULL"} {
        continue
      }
      dict lappend roots [$root getName] $iterm
      foreach buffer $buffers {
        dict set removed [$buffer getName] 1
      }
    }
  }
  if {[dict size $removed]} {
    remove_buffers {*}[dict keys $removed]
  }

  set count 0
  dict for {root_name iterms} $roots {
    set root [$block findNet $root_name]
    set driver [driver_iterm $root]
    lassign [iterm_point $driver] root_x root_y

    # partition pins: a chain each
    set registers {}
    foreach iterm $iterms {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lassign [iterm_point $iterm] x y
        lappend registers [list [sta_pin $iterm] $x $y]
        continue
      }
      lassign [iterm_point $iterm] x y
      set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
      set stages [expr {max(1, int(ceil($length / ($::reset_spacing * $dbu))))}]
      set load [sta_pin $iterm]
      for {set stage 1} {$stage <= $stages} {incr stage} {
        # the first buffer stands by the pin, the others back along an L to the root
        set along [expr {double($length) * ($stage - 1) / $stages}]
        set drop [expr {abs($y - $root_y)}]
        if {$along <= abs($x - $root_x)} {
          set buffer_x [expr {$x - ($x > $root_x ? 1 : -1) * $along}]
          set buffer_y $y
        } else {
          set buffer_x $root_x
          set buffer_y [expr {$root_y + ($y > $root_y ? 1 : -1) * ($drop - ($along - abs($x - $root_x)))}]
        }
        set name "reset_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_$stage"
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load \
          -location [list [expr {$buffer_x / $dbu}] [expr {$buffer_y / $dbu}]] \
          -buffer_name $name -net_name $name]
        set load [get_pins [get_full_name $buffer]/A]
      }
      puts [format "reset chain: %s, %.0f um, %d buffers" [get_full_name [sta_pin $iterm]] [expr {$length / $dbu}] $stages]
    }

    # registers: groups of eight up to the root
    set level 0
    set nodes $registers
    if {[llength $nodes] <= $::reset_group} {
      continue
    }
    while {[llength $nodes] > $::reset_group} {
      incr level
      set next {}
      set index 0
      foreach group [bisect $nodes] {
        set x [expr {round([tcl::mathfunc::double [expr [join [lmap item $group {lindex $item 1}] +]]] / [llength $group])}]
        set y [expr {round([tcl::mathfunc::double [expr [join [lmap item $group {lindex $item 2}] +]]] / [llength $group])}]
        set span 0
        foreach item $group {
          set span [expr {max($span, abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y))}]
        }
        set cell [expr {$span > 150 * $dbu ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        regsub -all {[^A-Za-z0-9_]} $root_name _ base
        set name "reset_${base}_${level}_$index"
        incr index
        set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $group {lindex $item 0}] \
          -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name $name -net_name $name]
        lappend next [list [get_pins [get_full_name $buffer]/A] $x $y]
      }
      set nodes $next
    }
    puts [format "reset tree: %s, %d registers, %d levels" $root_name [llength $registers] $level]
    incr count
  }
  puts "reset trees: $count roots, [dict size $removed] buffers removed"
}

reset_trees

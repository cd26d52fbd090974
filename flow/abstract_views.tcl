source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# timing view of the one corner loaded, on that corner's parasitics
set corner [lindex $::env(CORNERS) 0]
set view $::env(DESIGN)
set extraction views
if {[info exists ::env(VIEW)]} {
  set view $::env(VIEW)
  set extraction ${view}_views
}
read_corner_parasitics $extraction
write_timing_model -corner $corner -library_name ${view}_$corner $::env(OUTPUT_DIR)/${view}_$corner.lib

# the shift views end here, and the functional ones give the latency and the LEF
if {$view ne $::env(DESIGN)} {
  exit
}

# mean clock arrival at the registers on the data ports, which the top's
# tree matches at its own port registers
set channel [open $::env(OUTPUT_DIR)/$::env(DESIGN)_$corner.latency w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[regexp {^(clk_|rst_|scan_)} [get_name $port]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set registers [get_fanout -from $port -endpoints_only]
    } else {
      set registers [get_fanin -to $port -startpoints_only]
    }
    foreach pin $registers {
      if {[get_property $pin is_port]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == 1"] {
        if {[lsearch -exact [lmap item [get_property $clock_pin clocks] {get_name $item}] $name] >= 0} {
          lappend arrivals [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2}]
        }
      }
    }
  }
  if {[llength $arrivals]} {
    puts $channel [format "%s %.3f %d" $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
  }
}
close $channel

# Every layer that the level uses is blocked over its whole area, so no
# wire of the next level passes over it. The strap layer holds the supply
# pins, which the next level's grid lands on, so its blockage is only the
# metal there that is not a pin.
if {[info exists ::env(OUTPUT_LEF)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set free {}
  foreach net [$block getNets] {
    set pins {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $strap_layer} {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} {
          continue
        }
        set covered 0
        foreach pin $pins {
          lassign $pin left bottom right top
          if {[$box xMin] >= $left && [$box yMin] >= $bottom && [$box xMax] <= $right && [$box yMax] <= $top} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          append free [format "     RECT  %g %g %g %g ;\n" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            {expr {double($value) / $dbu}}]]
        }
      }
    }
  }
  puts "strap layer metal outside the supply pins: [regexp -all {RECT} $free] shapes"

  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
  set channel [open $::env(OUTPUT_LEF)]
  set text [read $channel]
  close $channel
  regexp -indices {\n  OBS\n.*?\n  END\n} $text blockage
  set obstructions [string range $text {*}$blockage]
  regsub -all "\n *LAYER $strap_layer ;\n( *RECT\[^\n\]*\n)+" $obstructions "\n" obstructions
  if {$free ne ""} {
    regsub {\n  END\n$} $obstructions "\n    LAYER $strap_layer ;\n$free  END\n" obstructions
  }
  set channel [open $::env(OUTPUT_LEF) w]
  puts -nonewline $channel [string replace $text {*}$blockage $obstructions]
  close $channel
}

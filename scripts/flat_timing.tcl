set grade $::env(GRADE)
set corner $::env(CORNER)
set mode $::env(MODE)
set skew_limit $::env(SKEW_LIMIT)
set reset_pin_limit $::env(RESET_PIN_LIMIT)
set reset_inside_limit $::env(RESET_INSIDE_LIMIT)

# netlists, with every partition copy kept as a module instance
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BAND_NETLIST)
link_design -hier vendome_corr
set partitions [get_cells -filter "ref_name == band_correlator" *]

# parasitics, with the capacitance scaled as sign-off scales it at this corner
proc scaled_spef {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(CAPACITANCE_SCALE) PF" text]} {
    error "no capacitance unit of 1 PF in $path"
  }
  set scaled $::env(WORK_DIR)/[file rootname [file tail $path]].spef
  set channel [open $scaled w]
  puts -nonewline $channel $text
  close $channel
  return $scaled
}
file mkdir $::env(WORK_DIR)
read_spef [scaled_spef $::env(TOP_SPEF)]
set band_spef [scaled_spef $::env(BAND_SPEF)]
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $band_spef
}

# A net without parasitics is timed as an ideal wire. Tie cells and memory
# outputs that nothing reads have none and are left out.
set unannotated 0
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins $name]
  if {[string match sg13g2_tie* [get_property [get_property $driver instance] ref_name]]} {
    continue
  }
  set loads 0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      incr loads
    }
  }
  if {$loads} {
    puts "no parasitics: [get_full_name $driver]"
    incr unannotated
  }
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# The partition's clock crossings are exceptions of its own constraints,
# which the top sees only through the partition's timing view. They name
# clocks alone, so they hold flat as written and are taken over unchanged.
set file [open $::env(BAND_SDC)]
foreach line [split [read $file] \n] {
  if {[regexp {^set_(max_delay|false_path) .*get_clocks} $line] && ![string match *get_ports* $line]} {
    puts "partition exception: $line"
    eval $line
  }
}
close $file
set_propagated_clock [all_clocks]

# slack
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout} -digits 3
report_checks -path_delay min -fields {fanout} -digits 3
set setup [worst_slack -max]
set hold [worst_slack -min]

# reset releases into the partitions
# Every band leaves a reset on the same clock edge only if the top's
# synchronized resets reach the partitions' synchronizers within recovery
# and removal. The partitions take these pins as asynchronous, so they are
# judged here, each one timed and with positive slack.
set resets {}
set reset_failures 0
if {$mode eq "func"} {
  foreach partition $partitions {
    set name [get_full_name $partition]
    foreach reset {core adc} {
      set pins [get_pins -quiet $name/u_${reset}_reset.stage*/RESET_B]
      set row [format "%-8s rst_%-5s" $name ${reset}_n]
      foreach delay {max min} {
        set ends [find_timing_paths -to $pins -path_delay $delay -unconstrained]
        set slack ""
        foreach end $ends {
          set start [get_full_name [get_property $end startpoint]]
          set value [get_property $end slack]
          if {[string is double -strict $value] && abs($value) < 1e9} {
            set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
          }
        }
        if {$slack eq ""} {
          append row [format " %9s" unconstrained]
          incr reset_failures
        } else {
          append row [format " %9.3f" $slack]
          if {$slack < 0} {
            incr reset_failures
          }
        }
      }
      if {![llength $pins]} {
        append row " no synchronizer found"
        incr reset_failures
      } elseif {[info exists start]} {
        append row " from $start"
        unset start
      }
      lappend resets $row
    }
  }
  if {[llength $resets] != 2 * [llength $partitions] || ![llength $partitions]} {
    incr reset_failures
  }
}

# port registers across levels
# Each link and sample pin of a partition is registered on both sides. The
# registers are found by walking the netlist through every arc, so the
# shift mode, whose scan multiplexers block the data path, measures the
# same registers as the functional mode. The sample pins start at the top's
# ports, whose budget counts from the mean clock arrival.
proc clock_arrival {pin reference} {
  if {[get_property $pin is_port]} {
    return $reference
  }
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

proc register_clocks {pins} {
  set clocks {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      lappend clocks $pin
      continue
    }
    foreach clock [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == 1"] {
      lappend clocks $clock
    }
  }
  return [lsort -unique $clocks]
}

set worst_skew 0.0
set table {}
foreach partition $partitions {
  set name [get_full_name $partition]
  foreach clock {clk_core clk_adc} {
    set pins [get_pins -quiet [expr {$clock eq "clk_core" ? "$name/tap_* $name/upd_*" : "$name/adc_sample*"}]]
    set reference [mean_clock_arrival $clock]
    set inside {}
    set outside {}
    set pairs 0
    set early 0.0
    set late 0.0
    foreach pin $pins {
      set launch [register_clocks [get_fanin -to $pin -startpoints_only -trace_arcs all]]
      set capture [register_clocks [get_fanout -from $pin -endpoints_only -trace_arcs all]]
      set output [expr {[get_property $pin direction] eq "output"}]
      foreach register [expr {$output ? $launch : $capture}] {
        lappend inside [clock_arrival $register $reference]
      }
      foreach register [expr {$output ? $capture : $launch}] {
        lappend outside [clock_arrival $register $reference]
      }
      foreach from $launch {
        foreach to $capture {
          set skew [expr {[clock_arrival $to $reference] - [clock_arrival $from $reference]}]
          set early [expr {min($early, $skew)}]
          set late [expr {max($late, $skew)}]
          if {abs($skew) > abs($worst_skew)} {
            set worst_skew $skew
            set worst_pair "[get_full_name $from] to [get_full_name $to]"
          }
          incr pairs
        }
      }
    }
    if {!$pairs} {
      continue
    }
    set pin_arrival [clock_arrival [get_pins $name/$clock] $reference]
    set inside_mean [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
    set outside_mean [expr {[tcl::mathop::+ {*}$outside] / [llength $outside]}]
    lappend table [format "%-8s %-8s %5d %7.3f %9.3f %9.3f %7.3f %7.3f %7.3f %7.3f" $name $clock $pairs \
      $pin_arrival [expr {$inside_mean - $pin_arrival}] $inside_mean $outside_mean [expr {$outside_mean - $inside_mean}] \
      $early $late]
  }
}

# reset distribution into the partitions
# Each reset must reach a partition's pin within the top's share of the
# bound and every register behind that pin, recovery time included, within
# the partition's. A hierarchical pin has no arrival of its own, so the
# top's share ends at the first cell inside the partition, the port buffer
# at the pin. The path points are read through their own methods, because
# get_property turns some of them down in this session.
proc reset_split {ends partition} {
  set to_pin ""
  set inside ""
  set register ""
  foreach end $ends {
    set entry ""
    foreach point [get_property $end points] {
      if {[string match $partition/* [get_full_name [$point pin]]]} {
        set entry [expr {[$point arrival] * 1e9}]
        break
      }
    }
    if {$entry eq ""} {
      continue
    }
    set to_pin [expr {$to_pin eq "" ? $entry : max($to_pin, $entry)}]
    set depth [expr {([$end data_arrival_time] + [$end margin]) * 1e9 - $entry}]
    if {$inside eq "" || $depth > $inside} {
      set inside $depth
      set register [get_full_name [get_property $end endpoint]]
    }
  }
  list $to_pin $inside $register
}

proc reset_ends {args} {
  find_timing_paths {*}$args -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint
}

# In shift the bypass carries each port straight to every register. In the
# functional mode a port reaches the partitions only through the clear of the
# top's synchronizers, and the partition's share is the release from those
# synchronizers into its own. The clear arcs are timed for that part alone,
# after every other figure, since they would add paths to the slack.
set reset_ports [get_ports {rst_core_n rst_adc_n rst_reg_n}]
array unset split
foreach partition $partitions {
  set name [get_full_name $partition]
  foreach reset {core adc} {
    set pin [get_pins $name/rst_${reset}_n]
    if {$mode eq "shift"} {
      set split($name,$reset) [reset_split [reset_ends -from $reset_ports -through $pin] $name]
    } else {
      set synchronizer [get_pins -quiet $name/u_${reset}_reset.stage*/RESET_B]
      set split($name,$reset) {{} {} {}}
      if {[llength $synchronizer]} {
        set split($name,$reset) [lreplace [reset_split [reset_ends -through $pin -to $synchronizer] $name] 0 0 {}]
      }
    }
  }
}
if {$mode eq "func"} {
  set sta_preset_clear_arcs_enabled 1
  foreach partition $partitions {
    set name [get_full_name $partition]
    foreach reset {core adc} {
      set assertion [reset_split [reset_ends -from $reset_ports -through [get_pins $name/rst_${reset}_n]] $name]
      lset split($name,$reset) 0 [lindex $assertion 0]
    }
  }
  set sta_preset_clear_arcs_enabled 0
}

set distribution {}
set worst_to_pin ""
set worst_inside ""
set pin_failures 0
set inside_failures 0
foreach partition $partitions {
  set name [get_full_name $partition]
  foreach reset {core adc} {
    lassign $split($name,$reset) to_pin inside register
    set row [format "%-8s rst_%-5s" $name ${reset}_n]
    set over {}
    foreach value [list $to_pin $inside] limit [list $reset_pin_limit $reset_inside_limit] kind {pin inside} {
      if {$value eq ""} {
        append row [format " %9s" untimed]
      } else {
        append row [format " %9.3f" $value]
      }
      # the functional assertion passes the synchronizers' clear and needs no
      # bound; its release is timed as recovery in the table above
      if {$kind eq "pin" && $mode eq "func"} {
        continue
      }
      if {$value eq "" || $value > $limit} {
        lappend over [expr {$kind eq "pin" ? "to pin" : "inside"}]
        incr ${kind}_failures
      }
    }
    if {$to_pin ne ""} {
      set worst_to_pin [expr {$worst_to_pin eq "" ? $to_pin : max($worst_to_pin, $to_pin)}]
    }
    if {$inside ne ""} {
      set worst_inside [expr {$worst_inside eq "" ? $inside : max($worst_inside, $inside)}]
    }
    if {$register ne ""} {
      append row " at $register"
    }
    if {[llength $over]} {
      append row " FAIL ([join $over {, }])"
    }
    lappend distribution $row
  }
}
if {![llength $distribution]} {
  incr pin_failures
  incr inside_failures
}

# results
puts ""
puts "port registers across levels, $grade grade, $mode at $corner"
puts "clock arrivals in ns, midway between early and late; skew is capture minus launch"
puts [format "%-8s %-8s %5s %7s %9s %9s %7s %7s %7s %7s" partition clock pairs pin insertion partition top offset \
  least most]
foreach row $table {
  puts $row
}
if {[info exists worst_pair]} {
  puts [format "largest skew %.3f ns, from %s" $worst_skew $worst_pair]
}

if {$mode eq "func"} {
  puts ""
  puts "reset release into the partitions, $grade grade, $mode at $corner"
  puts "slack in ns of recovery (setup) and removal (hold) at each partition's synchronizer"
  puts [format "%-8s %-9s %9s %9s" partition reset setup hold]
  foreach row $resets {
    puts $row
  }
}

puts ""
puts "reset distribution, $grade grade, $mode at $corner"
if {$mode eq "func"} {
  puts "latest assertion at each partition's reset pin from the top's reset ports, through the clear of the top's"
  puts [format "synchronizers (reported, not bounded), and the largest"]
} else {
  puts [format "latest arrival at each partition's reset pin from the top's reset ports (at most %.3f ns), and the largest" $reset_pin_limit]
}
puts [format "delay from the pin to a register behind it, recovery time included (at most %.3f ns)" $reset_inside_limit]
puts [format "%-8s %-9s %9s %9s" partition reset "to pin" inside]
foreach row $distribution {
  puts $row
}

set failed {}
if {$reset_failures} {
  lappend failed resets
}
if {$pin_failures} {
  lappend failed "reset to pins"
}
if {$inside_failures} {
  lappend failed "reset inside"
}
if {$setup < 0} {
  lappend failed setup
}
if {$hold < 0} {
  lappend failed hold
}
if {abs($worst_skew) > $skew_limit} {
  lappend failed skew
}
if {$unannotated} {
  lappend failed parasitics
}
set verdict [expr {[llength $failed] ? "FAIL ([join $failed {, }])" : "pass"}]
proc figure {value} {
  if {$value eq ""} {
    return none
  }
  format %.3f $value
}
if {$mode eq "func"} {
  set pin_bound "(assertion, not bounded)"
} else {
  set pin_bound [format "against %.3f" $reset_pin_limit]
}
puts [format "flat timing %s %s %s: setup %.3f ns, hold %.3f ns, skew %.3f ns against %.3f, reset to pins %s ns %s,\
  inside %s ns against %.3f, %d nets without parasitics: %s" $grade $mode $corner $setup $hold $worst_skew $skew_limit \
  [figure $worst_to_pin] $pin_bound [figure $worst_inside] $reset_inside_limit $unannotated $verdict]
if {[llength $failed]} {
  exit 1
}

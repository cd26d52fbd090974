set grade $::env(GRADE)
set corner $::env(CORNER)
set clocks {clk_core clk_adc clk_reg}

# netlists, with every partition copy kept as a module instance
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BAND_NETLIST)
link_design vendome_corr
set partitions [get_cells -filter "ref_name == band_correlator" *]
if {[llength $partitions] != 4} {
  error "found [llength $partitions] partition copies, not 4"
}

# sign-off's parasitics, whose capacitance is already scaled to the corner
foreach spef [list $::env(TOP_SPEF) $::env(BAND_SPEF)] {
  set channel [open $spef]
  set header [read $channel 2000]
  close $channel
  if {![regexp -line "^\\*C_UNIT $::env(CAPACITANCE_SCALE) PF$" $header]} {
    error "$spef is not scaled by $::env(CAPACITANCE_SCALE)"
  }
}
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(BAND_SPEF)
}

# Tie cells and memory outputs that nothing reads carry no parasitics and
# are left out. Any other driver without them is timed as an ideal wire.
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
  if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      puts "no parasitics: [get_full_name $driver]"
      incr unannotated
      break
    }
  }
}

# constraints, as sign-off times them
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc path_ends {from to delay} {
  find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint
}

proc worst_of {ends} {
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_slack_all {} {
  expr {min([worst_slack -max], [worst_slack -min])}
}

proc clock_name {clock} {
  expr {$clock in {"" NULL} ? "" : [get_property $clock name]}
}

proc move_clock {clock skew} {
  set_clock_latency -source -early $skew [get_clocks $clock]
  set_clock_latency -source -late $skew [get_clocks $clock]
}

# paths between clocks at zero skew
puts "paths between clocks, $grade grade, shift at $corner"
puts [format "%-9s %-9s %-6s %9s %9s" launch capture check endpoints worst]
foreach from $clocks {
  foreach to $clocks {
    foreach delay {max min} {
      set ends [path_ends $from $to $delay]
      set worst [worst_of $ends]
      set crossing($from,$to,$delay) $worst
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      puts [format "%-9s %-9s %-6s %9d %9s" $from $to $check [llength $ends] \
        [if {$worst eq ""} {list none} {format %.3f $worst}]]
    }
  }
}
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} {
      continue
    }
    foreach end [path_ends $from $to min] {
      puts [format "crossing %s to %s hold %7.3f  %s to %s" $from $to [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
}
foreach from $clocks {
  foreach to $clocks {
    if {$from ne $to && $crossing($from,$to,min) ne ""} {
      puts ""
      puts "worst hold from $from to $to"
      report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay min -digits 3
    }
  }
}

set zero_setup [worst_slack -max]
set zero_hold [worst_slack -min]
puts [format "zero skew: setup %.3f ns, hold %.3f ns" $zero_setup $zero_hold]

# A layout that misses shift timing with the pins driven together allows no
# skew, and the search below would find no limit.
if {min($zero_setup, $zero_hold) < 0} {
  puts [format "shift clock skew %s %s: zero-skew setup %.3f ns, hold %.3f ns: FAIL (negative slack at zero skew)" \
    $grade $corner $zero_setup $zero_hold]
  exit 1
}

# port budgets
# Every input and output delay of the shift constraints names a register of
# its own clock by -reference_pin, so it moves with that clock's source
# latency as the tester's timing moves with the pin. The worst port path of
# each clock that starts and ends on that clock must keep its slack.
set probes {}
foreach clock $clocks {
  foreach delay {max min} {
    foreach {side ports other} [list -from [all_inputs] -to -to [all_outputs] -from] {
      set ends [find_timing_paths $side $ports $other [get_clocks $clock] -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        if {[clock_name [get_property $end startpoint_clock]] eq $clock
            && [clock_name [get_property $end endpoint_clock]] eq $clock} {
          lappend probes [list [get_property $end startpoint] [get_property $end endpoint] $delay [get_property $end slack]]
          break
        }
      }
    }
  }
}
puts "port paths held at their slack: [llength $probes]"

# The worst slack of every shift path is a minimum of lines in the skew of
# slope -1, 0 or +1, so a step by the slack itself never passes the limit.
# The search starts from the worst crossing slack that the move takes from,
# and bisects if a step lands past zero.
set tolerance 0.0005
set rows {}
set port_drift 0.0
foreach clock $clocks {
  foreach direction {later earlier} {
    set sign [expr {$direction eq "later" ? 1 : -1}]
    set losing {}
    foreach other $clocks {
      if {$other eq $clock} {
        continue
      }
      if {$direction eq "later"} {
        lappend losing $crossing($clock,$other,max) $crossing($other,$clock,min)
      } else {
        lappend losing $crossing($clock,$other,min) $crossing($other,$clock,max)
      }
    }
    set losing [lsearch -all -inline -not $losing {}]
    if {![llength $losing]} {
      lappend rows [format "limit %s %-8s %-7s %8s %9s  no path crosses" $corner $clock $direction none none]
      continue
    }
    set skew [tcl::mathfunc::max 0.0 [tcl::mathfunc::min {*}$losing]]
    set lower 0.0
    set upper ""
    set steps 0
    while 1 {
      move_clock $clock [expr {$sign * $skew}]
      set slack [worst_slack_all]
      incr steps
      puts [format "step %s %s %s %.4f ns: slack %.4f ns" $corner $clock $direction $skew $slack]
      if {$slack > -1e-6 && $slack < $tolerance} {
        break
      }
      if {$steps >= 40} {
        error "no limit found for $clock $direction within 40 steps"
      }
      if {$slack > 0} {
        set lower $skew
        set skew [expr {$upper eq "" ? $skew + $slack : ($skew + $upper) / 2}]
      } else {
        set upper $skew
        set skew [expr {($lower + $skew) / 2}]
      }
    }

    set binding ""
    foreach delay {max min} {
      set end [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
      if {[get_property $end slack] < $slack + $tolerance} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set binding [format "%s %s to %s, %s to %s" $check \
          [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        break
      }
    }
    foreach probe $probes {
      lassign $probe start finish delay zero
      set end [lindex [find_timing_paths -from $start -to $finish -path_delay $delay] 0]
      set port_drift [expr {max($port_drift, abs([get_property $end slack] - $zero))}]
    }

    # one picosecond past the limit must fail
    move_clock $clock [expr {$sign * ($skew + 0.001)}]
    set past [worst_slack_all]
    move_clock $clock 0.0
    if {$past >= 0} {
      error "$clock $direction: slack $past ns one picosecond past the limit of $skew ns"
    }
    lappend rows [format "limit %s %-8s %-7s %8.3f %9.4f  %s" $corner $clock $direction $skew \
      [expr {abs($slack) < 1e-6 ? 0.0 : $slack}] $binding]
  }
}

# stated allowances, each of which must leave every path with positive slack
set failed {}
set checked {}
foreach {clock direction skew} $::env(REQUIRED) {
  if {$clock ni $clocks || $direction ni {later earlier} || ![string is double -strict $skew]} {
    error "unreadable allowance: $clock $direction $skew"
  }
  move_clock $clock [expr {$direction eq "later" ? $skew : -$skew}]
  set slack [worst_slack_all]
  move_clock $clock 0.0
  set verdict [expr {$slack >= 0 ? "pass" : "FAIL"}]
  lappend checked [format "allowance %s %-8s %-7s %6.3f ns: slack %7.3f ns %s" $corner $clock $direction $skew $slack $verdict]
  if {$slack < 0} {
    lappend failed "$clock $direction"
  }
}

# results
puts ""
puts "largest skew of one clock pin against the others, $grade grade, shift at $corner"
puts [format "%-5s %-4s %-8s %-7s %8s %9s  %s" "" corner clock moved limit slack binding]
foreach row $rows {
  puts $row
}
foreach row $checked {
  puts $row
}
if {$port_drift > $tolerance} {
  lappend failed "port budgets moved [format %.4f $port_drift] ns"
}
if {$unannotated} {
  lappend failed "$unannotated nets without parasitics"
}
set verdict [expr {[llength $failed] ? "FAIL ([join $failed {, }])" : "pass"}]
puts [format "shift clock skew %s %s: zero-skew setup %.3f ns, hold %.3f ns, port drift %.4f ns: %s" \
  $grade $corner $zero_setup $zero_hold $port_drift $verdict]
if {[llength $failed]} {
  exit 1
}

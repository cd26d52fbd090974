foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)

# sign-off times recovery, removal and clock gating checks as setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts "constraints: $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "constraints failed: $message"
  exit 1
}
puts "constraints read"

# The view's setup and hold tables hold the mode's derates, and its
# clock-to-output arcs are written without them, so the constraints' cell
# derate is left to reach those arcs and the checks are kept at 1.0.
if {[info exists ::env(VIEW_INSTANCE)]} {
  foreach side {-early -late} {
    set_timing_derate $side -cell_check 1.0 [get_cells $::env(VIEW_INSTANCE)]
  }
}

# parasitics, the partitions' by instance path
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}
if {[info exists ::env(PARTITION_SPEF)]} {
  foreach instance $::env(PARTITIONS) {
    read_spef -path $instance $::env(PARTITION_SPEF)
  }
}

# worst slack of each port, check and clock, launched and captured on that clock
set clock_count [llength [all_clocks]]
proc port_slacks {port} {
  set direction [get_property $port direction]
  set worst {}
  foreach delay {max min} {
    set check [expr {$direction eq "input" ? ($delay eq "max" ? "setup" : "hold") : $delay}]
    set ends [find_timing_paths {*}[expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay $delay \
      -group_path_count 200 -endpoint_path_count $::clock_count]
    foreach end $ends {
      set launch [get_property $end startpoint_clock]
      set capture [get_property $end endpoint_clock]
      if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
        continue
      }
      set slack [get_property $end slack]
      set key "$check [get_name $capture]"
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  dict for {key slack} $worst {
    puts [format "slack %s %s %.6f" [get_full_name $port] $key $slack]
  }
}

foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  port_slacks $port
}
puts "ports timed: [llength [concat [all_inputs -no_clocks] [all_outputs]]]"

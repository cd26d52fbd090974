source [file join [file dirname [info script]] settings.tcl]

# Every corner named in CORNERS reads its own Liberty, so repairs see the
# slow and fast corners together, and each abstract view is written in a
# session that holds its corner alone.
define_corners {*}$::env(CORNERS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

set_thread_count $::env(THREADS)

# The functional and shift constraints are read as two modes, each timed at
# every corner loaded, so that repairs mend hold on the scan paths too.
proc read_modes {} {
  set margins {}
  if {[info exists ::output_hold_margin($::env(DESIGN))]} {
    set margins $::env(OUTPUT_DIR)/output_hold_margin.sdc
    set channel [open $margins w]
    dict for {clock ports} $::output_hold_ports($::env(DESIGN)) {
      puts $channel "set_output_delay {*}\[at_mean_arrival $clock\] -min -$::output_hold_margin($::env(DESIGN)) \
        \[get_ports {$ports}\]"
    }
    close $channel
  }
  read_sdc -mode func $::env(SDC)
  if {$margins ne ""} {
    read_sdc -mode func $margins
  }
  if {[info exists ::env(SHIFT_SDC)]} {
    read_sdc -mode shift $::env(SHIFT_SDC)
    if {$margins ne ""} {
      read_sdc -mode shift $margins
    }
    if {[info exists ::scan_hold_margin($::env(DESIGN))]} {
      set scan_margins $::env(OUTPUT_DIR)/scan_hold_margin.sdc
      set channel [open $scan_margins w]
      dict for {clock ports} $::scan_hold_ports($::env(DESIGN)) {
        puts $channel "set_input_delay {*}\[at_mean_arrival $clock\] -min -$::scan_hold_margin($::env(DESIGN)) \
          \[get_ports {$ports}\]"
      }
      close $channel
      read_sdc -mode shift $scan_margins
    }
    if {[info exists ::shift_crossing_hold($::env(DESIGN))]} {
      set crossings $::env(OUTPUT_DIR)/shift_crossing_hold.sdc
      set channel [open $crossings w]
      foreach {from to hold} $::shift_crossing_hold($::env(DESIGN)) {
        puts $channel "set_clock_uncertainty -hold $hold -from \[get_clocks $from\] -to \[get_clocks $to\]"
      }
      close $channel
      read_sdc -mode shift $crossings
    }
    foreach corner $::env(CORNERS) {
      define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIBS)
    }
  }
  set_propagated_clock [all_clocks]
  # The flow's repairs hold every slew to a tighter bound than the kit's
  # 2.5 ns. Sign-off times the slow corner with 12% more wire capacitance
  # than the flow's extraction, and on the top a weak gate with a 1.95 ns
  # slew on a long wire turned +0.54 ns of setup in the flow into -0.14 ns
  # there. Sign-off's own slew limits stay the kit's.
  set_max_transition $::data_max_transition [current_design]
  if {[info exists ::shift_crossing_skew($::env(DESIGN))] && [info exists ::env(SHIFT_SDC)]} {
    read_crossing_skew
  }
}

# Each crossing of the level is timed in shift with the allowed skew and
# margin on top of the shift constraints' uncertainty, less the least lag of
# the launching clock at the pins for hold and plus the greatest for setup.
proc read_crossing_skew {} {
  set crossings $::env(OUTPUT_DIR)/shift_crossing_skew.sdc
  set channel [open $crossings w]
  foreach {from to hold setup hold_lag setup_lag} $::shift_crossing_skew($::env(DESIGN)) {
    set hold_uncertainty [format %.3f [expr {max(0.0, $::shift_hold_uncertainty + $hold + $::shift_crossing_margin - $hold_lag)}]]
    set setup_uncertainty [format %.3f [expr {$::shift_setup_uncertainty + $setup + $::shift_crossing_margin + $setup_lag}]]
    puts $channel "set_clock_uncertainty -hold $hold_uncertainty -from \[get_clocks $from\] -to \[get_clocks $to\]"
    puts $channel "set_clock_uncertainty -setup $setup_uncertainty -from \[get_clocks $from\] -to \[get_clocks $to\]"
  }
  close $channel
  read_sdc -mode shift $crossings
}

# Sign-off extracts with the kit's rules and then takes the slow corner with
# 12% more capacitance and the fast corner with 12% less. The routed design is
# judged, and its timing views are written, the same way: the extraction is
# written once and read back for each corner with its capacitance unit scaled.
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88
set capacitance_scale(typ) 1.0

# The platform's RC settings, which every stage sources for its estimates,
# give the vias a tenth of the resistance that the technology LEF gives
# them, and the database keeps those values. Sign-off extracts with the
# LEF's. On the top's clock tree the lighter vias read 0.14 ns more hold at
# a partition's output, so every extraction restores the LEF's values first.
proc technology_cut_resistances {} {
  set channel [open $::env(TECH_LEF)]
  set resistances {}
  set layer {}
  set cut 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^END } $line]} {
      set layer {}
    } elseif {$layer ne {} && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      lappend resistances $layer $ohms
    }
  }
  close $channel
  if {![llength $resistances]} {
    error "no cut layer resistance in $::env(TECH_LEF)"
  }
  return $resistances
}

proc restore_cut_resistances {} {
  foreach {layer ohms} [technology_cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

proc read_corner_parasitics {name} {
  restore_cut_resistances
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set nominal $::env(OUTPUT_DIR)/$name.spef
  write_spef $nominal
  set text [read [set channel [open $nominal]]]
  close $channel
  foreach corner $::env(CORNERS) {
    set scaled $::env(OUTPUT_DIR)/${name}_$corner.spef
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::capacitance_scale($corner) PF" corner_text]} {
      error "no capacitance unit of 1 PF in $nominal"
    }
    set channel [open $scaled w]
    puts -nonewline $channel $corner_text
    close $channel
    read_spef -corner $corner $scaled
  }
  file delete $nominal
}

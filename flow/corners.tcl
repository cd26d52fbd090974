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
  read_sdc -mode func $::env(SDC)
  if {[info exists ::env(SHIFT_SDC)]} {
    read_sdc -mode shift $::env(SHIFT_SDC)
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
}

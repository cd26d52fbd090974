source [file join [file dirname [info script]] kit.tcl]

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[regexp {u_band([0-3])$} [$inst getName] -> band]} {
    set partition($band) $inst
  }
}

# Each band's sample ports stand on the south edge right under the
# partition's own sample pins.
set sample_ports {}
foreach band {0 1 2 3} {
  set left {}
  set right {}
  foreach iterm [$partition($band) getITerms] {
    if {[string match adc_sample* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend left [$box xMin]
      lappend right [$box xMax]
    }
  }
  set left [expr {double([tcl::mathfunc::min {*}$left]) / $dbu - $halo}]
  set right [expr {double([tcl::mathfunc::max {*}$right]) / $dbu + $halo}]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match adc_sample$band* [$bterm getName]]} {
      lappend ports [$bterm getName]
      lappend sample_ports [$bterm getName]
    }
  }
  set_io_pin_constraint -pin_names $ports -region bottom:$left-$right
}

# All other ports gather at the centre of the north edge, over the top
# region between partitions 1 and 2.
set west [expr {double([[$partition(1) getBBox] xMax]) / $dbu + $top_keepout}]
set east [expr {double([[$partition(2) getBBox] xMin]) / $dbu - $top_keepout}]
set centre_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $sample_ports && [$bterm getSigType] ni {POWER GROUND}} {
    lappend centre_ports [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $centre_ports -region top:$west-$east
place_pins -hor_layers Metal3 -ver_layers $pin_layers_vertical

write_db $::env(OUTPUT_DB)

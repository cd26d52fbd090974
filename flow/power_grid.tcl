source [file join [file dirname [info script]] kit.tcl]

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# VDD and VSS straps alternate at half the pitch. With the first centre at
# half of pitch less channel, the strap set of a partition is symmetric, so
# a mirrored copy lands on the same straps as an upright one.
set strap_offset [expr {($strap_pitch - $band_channel) / 2.0 - double([[$block getCoreArea] xMin]) / $dbu}]
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# Metal5 straps over the memories cross their Metal4 supply pins.
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && $master ni $memories} {
    lappend memories $master
  }
}
define_pdn_grid -name memories -macro -cells $memories -halo {1 1 1 1} \
  -voltage_domains CORE
add_pdn_stripe -grid memories -layer $memory_strap_layer -width $memory_strap_width \
  -pitch $memory_strap_pitch -spacing [expr {$memory_strap_pitch / 2.0 - $memory_strap_width}] \
  -offset [expr {$memory_strap_pitch / 4.0}]
add_pdn_connect -grid memories -layers [list Metal4 $memory_strap_layer]
add_pdn_connect -grid memories -layers [list $memory_strap_layer $strap_layer]

pdngen

# The top's straps continue over each partition. Every strap pin of a
# partition gets a strap of the top's own, stretched over the keep-out to
# meet the top's straps that the grid stopped short of the partition.
set reach [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set swire [lindex [$net getSWires] 0]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $strap_layer} {
          continue
        }
        if {$mirrored} {
          set left [expr {[$box xMax] - [$shape xMax]}]
          set right [expr {[$box xMax] - [$shape xMin]}]
        } else {
          set left [expr {[$box xMin] + [$shape xMin]}]
          set right [expr {[$box xMin] + [$shape xMax]}]
        }
        set bottom [expr {max([$box yMin] + [$shape yMin] - $reach, [[$block getCoreArea] yMin])}]
        set top [expr {[$box yMin] + [$shape yMax] + $reach}]
        odb::dbSBox_create $swire [$shape getTechLayer] $left $bottom $right $top STRIPE
      }
    }
  }
}

# Supply pins are the straps alone, each over its whole drawn length: the
# grid's own pins stop at the partitions' keep-out, and the straps added
# over the partitions above have none. Rails and memory straps that reach
# the edge lose their pin shapes, so the top joins the grid only from above.
foreach net {VDD VSS} {
  set columns {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} {
        continue
      }
      dict lappend columns [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }
  }
  set layer [[ord::get_db_tech] findLayer $strap_layer]
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set pin [odb::dbBPin_create $bterm]
    dict for {column spans} $columns {
      lassign $column left right
      set spans [lsort -integer -index 0 $spans]
      lassign [lindex $spans 0] bottom top
      foreach span [lrange $spans 1 end] {
        lassign $span low high
        if {$low > $top} {
          odb::dbBox_create $pin $layer $left $bottom $right $top
          set bottom $low
        }
        set top [expr {max($top, $high)}]
      }
      odb::dbBox_create $pin $layer $left $bottom $right $top
    }
    $pin setPlacementStatus FIRM
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)

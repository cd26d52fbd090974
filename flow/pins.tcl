source [file join [file dirname [info script]] kit.tcl]

read_db $::env(INPUT_DB)

# Every signal pin takes the shape that release 1.3 handed off in its LEF
# (tests/lef_shapes, cut from that LEF by make lef-shapes-release13), so the
# outline, the pins and their order along each edge stay as the chip's
# floorplan has them. The supply pins come from the power grid.
set shapes_file [file join [file dirname [info script]] .. tests lef_shapes $::env(DESIGN).shapes]
set channel [open $shapes_file]
set pin ""
set use ""
set layer ""
set shapes [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
    set use ""
    set layer ""
  } elseif {[regexp {^  OBS$} $line]} {
    set pin ""
  } elseif {$pin eq ""} {
    continue
  } elseif {[regexp {^ +USE (\S+) ;$} $line -> use]} {
  } elseif {[regexp {^ +LAYER (\S+) ;$} $line -> layer]} {
  } elseif {[regexp {^ +RECT +(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
    if {$use ne "SIGNAL"} {
      continue
    }
    if {[dict exists $shapes $pin]} {
      error "$shapes_file: pin $pin has more than one shape"
    }
    dict set shapes $pin [list $layer $x1 $y1 $x2 $y2]
  } elseif {[regexp {^  END (\S+)$} $line -> name]} {
    if {$name ne $pin} {
      error "$shapes_file: END $name inside pin $pin"
    }
    set pin ""
  } elseif {![regexp {^ +(DIRECTION|PORT|END)\y} $line]} {
    error "$shapes_file: unread line: $line"
  }
}
close $channel

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $shapes $name]} {
    error "port $name has no shape in $shapes_file"
  }
  lassign [dict get $shapes $name] layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "$shapes_file: pin $name on unknown layer $layer_name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $bpin setPlacementStatus FIRM
  dict unset shapes $name
  incr placed
}
if {[dict size $shapes]} {
  error "shapes in $shapes_file without a port: [dict keys $shapes]"
}
puts "pins: $placed signal pins placed from the shapes of release 1.3"

write_db $::env(OUTPUT_DB)

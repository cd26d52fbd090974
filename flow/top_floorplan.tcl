source [file join [file dirname [info script]] kit.tcl]

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set bands {}
foreach band {0 1 2 3} {
  lappend bands [find_macro *u_band$band]
}
set memories {}
foreach pattern {*u_history0* *u_history1* *u_history2* *u_history3* *u_params*} {
  lappend memories [find_macro $pattern]
}
set band_width [microns [[[lindex $bands 0] getMaster] getWidth]]
set band_height [microns [[[lindex $bands 0] getMaster] getHeight]]
set memory_width [microns [[[lindex $memories 0] getMaster] getWidth]]
set memory_height [microns [[[lindex $memories 0] getMaster] getHeight]]

# standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# The partitions stand on the south edge of the core, under a band for the
# links. The core is one row in from the die on the south and north.
set core_height [expr {ceil(($band_height + $north_band) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $row_height}]
set band_y $row_height

# The top region takes the memory column and its cells at the top's own
# utilization, counted like the partition's (macros and halos excluded).
# The column stands clear of the region's side edges, so its halos lie on
# all four sides but under the lowest memory, which stands on the core edge.
set memory_area [expr {[llength $memories] * $memory_width * $memory_height}]
set memory_halo [expr {[llength $memories] * $halo * (2 * $memory_width + 2 * $memory_height + 4 * $halo) \
  - $halo * ($memory_width + 2 * $halo)}]

# A channel keeps cell rows only along its memory's pin edge, for the read
# flops and the tie cells. The rest of it carries wires alone, because other
# logic placed there sends its nets out through the two ends of the channel.
# That strip counts as kept out, like a halo.
set pin_rows 3
set wire_strip [expr {max(0.0, $memory_channel - 2 * $halo - $pin_rows * $row_height)}]
set channel_strips [expr {([llength $memories] - 1) * ($memory_width + 2 * $halo) * $wire_strip}]
set region_area [expr {$cell_area / $top_utilization + $memory_area + $memory_halo + $channel_strips}]
set region_width $top_region_width
if {$region_area / $core_height > $region_width} {
  error [format "the top region needs %.0f um of width at %.2f utilization, over the outline's %.0f um" \
    [expr {$region_area / $core_height}] $top_utilization $region_width]
}

# Partitions 0 and 1 sit west of the region, 2 and 3 east of it, mirrored.
# Every partition's origin falls on a whole strap pitch, so the top's straps
# meet the partitions' own. The region is widened to reach the next pitch.
set band_x(0) 0.0
set band_x(1) [expr {$band_width + $band_channel}]
set region_x [expr {$band_x(1) + $band_width + $top_keepout}]
set band_x(2) [expr {ceil(($region_x + $region_width + $top_keepout) / $strap_pitch) * $strap_pitch}]
set band_x(3) [expr {$band_x(2) + $band_width + $band_channel}]
set region_width [expr {$band_x(2) - $top_keepout - $region_x}]
set die_width [expr {$band_x(3) + $band_width}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$core_height + $row_height}]] -site CoreSite

# tracks
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# partitions
foreach band {0 1 2 3} orientation {R0 R0 MY MY} {
  place_macro -macro_name [[lindex $bands $band] getName] -location [list $band_x($band) $band_y] \
    -orientation $orientation -exact
}

# The memories stand in one column in the middle of the region, every one
# with its pins up, so each pin edge faces a channel of its own that opens
# into the logic on both sides. The last one faces the logic above.
set column_x [expr {$region_x + round(($region_width - $memory_width) / 2.0 / $site_width) * $site_width}]
set y $band_y
foreach memory $memories {
  place_macro -macro_name [$memory getName] -location [list $column_x $y] -orientation MX -exact
  set y [expr {$y + $memory_height + $memory_channel}]
}

# Halos and keep-outs. The partitions' rings fill the channels between
# them, so those stay plain, and make the keep-out around the top region.
set margin [expr {round($halo * $dbu)}]
set core [$block getCoreArea]
foreach inst [concat $bands $memories] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBox_create $inst $margin $margin $margin $margin
  odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $margin)}] \
    [expr {max([$core yMin], [$box yMin] - $margin)}] [expr {min([$core xMax], [$box xMax] + $margin)}] \
    [expr {min([$core yMax], [$box yMax] + $margin)}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# wire strips of the channels
foreach memory [lrange $memories 0 end-1] {
  set box [$memory getBBox]
  set bottom [expr {[$box yMax] + $margin + round($pin_rows * $row_height * $dbu)}]
  set top [expr {$bottom + round($wire_strip * $dbu)}]
  if {$bottom < $top} {
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] $bottom [expr {[$box xMax] + $margin}] $top
  }
}

# The band over the partitions is kept mostly for the link wires and their
# repeaters.
set link_density 20
foreach pair {{0 1} {2 3}} {
  set west [[lindex $bands [lindex $pair 0]] getBBox]
  set east [[lindex $bands [lindex $pair 1]] getBBox]
  create_blockage -region [list [microns [$west xMin]] [microns [expr {[$west yMax] + $margin}]] \
    [microns [$east xMax]] [microns [$core yMax]]] -max_density $link_density
}

set free_area [expr {$region_width * $core_height - $memory_area - $memory_halo - $channel_strips}]
puts [format "floorplan: die %.2f x %.2f um, top region %.2f um wide, cells %.0f um2, region utilization %.1f%%" \
  $die_width $die_height $region_width $cell_area [expr {100.0 * $cell_area / $free_area}]]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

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
  error "no memory matches $pattern"
}

set ping [find_macro *u_sample_ping*]
set pong [find_macro *u_sample_pong*]
set state [find_macro *u_state*]
set sample_width [expr {double([[$ping getMaster] getWidth]) / $dbu}]
set sample_height [expr {double([[$ping getMaster] getHeight]) / $dbu}]
set state_width [expr {double([[$state getMaster] getWidth]) / $dbu}]
set state_height [expr {double([[$state getMaster] getHeight]) / $dbu}]

# standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# The memories are flush with the west edge, ping with the south edge and
# state with the north edge, so only the halo sides facing the logic count.
set macro_area [expr {2 * $sample_width * $sample_height + $state_width * $state_height}]
set ping_halo [expr {$halo * ($sample_width + $halo + $sample_height)}]
set pong_halo [expr {$halo * (2 * ($sample_width + $halo) + $sample_height)}]
set state_halo [expr {$halo * ($state_width + $halo + $state_height)}]
set core_area [expr {$cell_area / $start_utilization + $macro_area + $ping_halo + $pong_halo + $state_halo}]

# The outline stays as handed to integration. Width plus channel is a whole
# number of strap pitches, so the top's straps continue the partition's over
# every copy, mirrored or not.
lassign $band_core_size core_width core_height
if {$core_area > $core_width * $core_height} {
  error [format "the cells need a core of %.0f um2 at %.2f utilization, over the outline's %.0f um2" \
    $core_area $start_utilization [expr {$core_width * $core_height}]]
}

# One row is left free along the south and north edges, so the rails stay
# inside the die.
set die_height [expr {$core_height + 2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $core_width $die_height] \
  -core_area [list 0 $row_height $core_width [expr {$core_height + $row_height}]] -site CoreSite

# tracks
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# memories
set pong_y [expr {$row_height + ceil(($sample_height + $sample_channel) / $row_height) * $row_height}]
set state_y [expr {$row_height + $core_height - $state_height}]
place_macro -macro_name [$ping getName] -location [list 0 $row_height] -orientation MX -exact
place_macro -macro_name [$pong getName] -location [list 0 $pong_y] -orientation R0 -exact
place_macro -macro_name [$state getName] -location [list 0 $state_y] -orientation R0 -exact

# halos
set margin [expr {round($halo * $dbu)}]
set core [$block getCoreArea]
foreach inst [list $ping $pong $state] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set left [expr {max([$core xMin], [$box xMin] - $margin)}]
  set bottom [expr {max([$core yMin], [$box yMin] - $margin)}]
  set right [expr {min([$core xMax], [$box xMax] + $margin)}]
  set top [expr {min([$core yMax], [$box yMax] + $margin)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  odb::dbBlockage_create $block $left $bottom $right $top
}
cut_rows -halo_width_x $halo -halo_width_y $halo

set free_area [expr {$core_width * $core_height - $macro_area - $ping_halo - $pong_halo - $state_halo}]
puts [format "floorplan: %.2f x %.2f um, cells %.0f um2, starting utilization %.1f%%" \
  $core_width $core_height $cell_area [expr {100.0 * $cell_area / $free_area}]]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

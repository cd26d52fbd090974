source [file join [file dirname [info script]] kit.tcl]

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# The link and clock pins face the top region from the north-east corner,
# and the sample pins sit in the south-east corner, away from the memories.
set quarter_start [expr {0.75 * $width}]
set edge_end [expr {$width - $halo}]
set sample_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  if {[string match adc_sample* [$bterm getName]]} {
    lappend sample_pins [$bterm getName]
  } else {
    lappend north_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $sample_pins -region bottom:$quarter_start-$edge_end
set_io_pin_constraint -pin_names $north_pins -region top:$quarter_start-$edge_end
place_pins -hor_layers Metal3 -ver_layers $pin_layers_vertical

write_db $::env(OUTPUT_DB)

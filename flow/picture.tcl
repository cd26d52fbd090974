read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# The supply straps are taken out of the session, so the cells show.
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

# About 1,000 pixels across, but no coarser than 2 um a pixel, below which
# the cells are no longer drawn.
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {min($width / 1000.0, 2.0)}] $::env(OUTPUT_PNG)

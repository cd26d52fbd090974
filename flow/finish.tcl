source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl

# Plain filler only, since the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# A net that shares its name with an instance, as the scan enable tree's
# do, is renamed, because netlist readers keep both in one name space.
set block [ord::get_db_block]
set instance_names {}
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# views
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(OUTPUT_DIR)/final.v
restore_cut_resistances
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_DIR)/final.spef
read_spef $::env(OUTPUT_DIR)/final.spef

# results
report_design_area
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

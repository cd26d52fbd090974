source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

set violations_report $::env(OUTPUT_DIR)/route_violations.rpt
detailed_route -output_drc $violations_report -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# Routed nets run longer than their global routes, and one output buffer's
# input reached 199 against 200, so antennas are mended again on the routed
# wires from 20% below the limit and the changed nets routed once more.
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_route -output_drc $violations_report -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# The database is written before extraction, which drops the router's
# patches.
write_db $::env(OUTPUT_DB)

# checks
detailed_route -check_only -output_drc $violations_report
check_antennas
check_wiring

# results
restore_cut_resistances
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

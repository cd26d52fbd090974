source [file join [file dirname [info script]] kit.tcl]

read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# results
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout} -digits 3 -sort_by_slack -group_path_count 1

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

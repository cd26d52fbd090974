# gatesyn script: one level, flat, on the restricted kit
# settings come from the environment that tools/tools.mk sets

proc words {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

set top [words SYNTH_TOP]
set out [words SYNTH_OUT]
file mkdir $out

# libraries: slow standard cells first, then the memories
read_liberty [words SYNTH_LIBS]
set_dont_use -quiet [words SYNTH_DONT_USE]
read_lef [words SYNTH_LEFS]
set_thread_count [words SYNTH_THREADS]

# design
set read_options [list -top $top]
foreach module [words SYNTH_BLACKBOXES] { lappend read_options -blackbox $module }
foreach parameter [words SYNTH_PARAMETERS] { lappend read_options -parameter $parameter }
read_rtl {*}$read_options [words SYNTH_RTL]

# registers keep their source names and values, so the netlist proves against the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# only the approved gate may be inferred
set_clock_gating -cells sg13g2_slgcp_1

read_sdc -read_dir /opt/signoff [words SYNTH_SDC]

# Cells are timed 5% later than in layout, because the slack that synthesis leaves is taken by
# placement wires.
set_timing_derate -late 1.10 -cell_delay

synthesize -stages $out/stages

# results
write_netlist $out/netlist.v
report_results > $out/results.txt
report_estimate -path_count 10 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 10 -group_path_count 5 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
write_register_record $out/registers.txt

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# sign-off times recovery, removal and clock gating checks as setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts "constraints: $::env(SDC)"
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "constraints failed: $message"
  exit 1
}
puts "constraints read"

# The extraction is read after the constraints, as sign-off reads it last.
read_spef $::env(SPEF)

report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4
puts [format "handoff slack %s %s %s: setup %.6f ns, hold %.6f ns" $::env(DESIGN) $::env(MODE) $::env(CORNER) \
  [worst_slack -max] [worst_slack -min]]

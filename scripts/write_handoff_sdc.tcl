source [file join [file dirname [info script]] .. flow corners.tcl]

# The final DEF, which OpenROAD reads as sign-off does the layout.
read_def $::env(INPUT_DEF)
read_spef $::env(SPEF)

# constraints of one mode at one corner, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 6 $::env(OUTPUT_SDC)

set channel [open $::env(OUTPUT_SDC)]
set text [read $channel]
close $channel

# Each clock must keep its propagation and both uncertainties, and every
# bound of the constraints ignores the clock latency, so a writer that
# drops either stops the hand-off here.
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pattern [list "^set_propagated_clock \\\[get_clocks \\{$name\\}\\\]" \
    "^set_clock_uncertainty -setup \\S+ $name\$" "^set_clock_uncertainty -hold \\S+ $name\$"] {
    if {![regexp -line $pattern $text]} {
      error "$::env(OUTPUT_SDC): no line matches $pattern"
    }
  }
}
if {[regexp -all -line {^set_max_delay } $text] != [regexp -all -line {^set_max_delay -ignore_clock_latency} $text]} {
  error "$::env(OUTPUT_SDC): a bound lost -ignore_clock_latency"
}
puts "reference pins: [regexp -all {\-reference_pin } $text], derates: [regexp -all -line {^set_timing_derate } $text]"

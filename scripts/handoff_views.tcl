source [file join [file dirname [info script]] .. flow corners.tcl]

# A hand-off timing view of one level, mode and corner, in a session that
# holds that corner alone, on sign-off's extraction of the corner (whose
# capacitance is already scaled to it). The back end's own views, which the
# top's layout reads, stay on the flow's extraction.
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set channel [open $::env(SPEF)]
set header [read $channel 2000]
close $channel
if {![regexp -line "^\\*C_UNIT $::env(CAPACITANCE_SCALE) PF$" $header]} {
  error "$::env(SPEF) is not scaled by $::env(CAPACITANCE_SCALE)"
}
read_spef $::env(SPEF)

set corner [lindex $::env(CORNERS) 0]
write_timing_model -corner $corner -library_name $::env(LIBRARY_NAME) $::env(OUTPUT_LIB)
puts "view $::env(LIBRARY_NAME): [file size $::env(OUTPUT_LIB)] bytes"

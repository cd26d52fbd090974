source [file join [file dirname [info script]] kit.tcl]

read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Every layer that the partition uses is blocked over its whole area, so no
# signal of the top passes over it.
set lef_file $::env(OUTPUT_DIR)/$::env(DESIGN).lef
write_abstract_lef -bloat_occupied_layers $lef_file

# The strap layer holds only the supply pins, and the top's own straps lie
# over them, so its blockage is taken out. No signal is routed on that layer.
set channel [open $lef_file]
set text [read $channel]
close $channel
regexp -indices {\n  OBS\n.*?\n  END\n} $text blockage
set obstructions [string range $text {*}$blockage]
regsub -all "\n *LAYER $strap_layer ;\n( *RECT\[^\n\]*\n)+" $obstructions "\n" obstructions
set channel [open $lef_file w]
puts -nonewline $channel [string replace $text {*}$blockage $obstructions]
close $channel

write_timing_model -library_name $::env(DESIGN)_slow $::env(OUTPUT_DIR)/$::env(DESIGN)_slow.lib

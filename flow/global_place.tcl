source [file join [file dirname [info script]] kit.tcl]

read_db $::env(INPUT_DB)
with_output_to_variable sdc_messages {
  read_sdc $::env(SDC)
}
puts -nonewline $sdc_messages
if {[regexp -line {^.*not found.*$} $sdc_messages unmatched]} {
  error "constraint matches nothing: $unmatched"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] is not fixed inside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Every tied pin gets a tie cell of its own, placed with the other cells.
# One tie net for all the memories' held pins would cross every channel.
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# The top packs its logic a little tighter than the partition. Spread
# thinner, it reached further into the memory channels and the corners where
# the links enter, and routed worse.
if {$::env(DESIGN) eq "vendome_corr"} {
  set place_density $top_place_density
}
global_placement -timing_driven -routability_driven -density $place_density -random_seed $random_seed

# Cells added by the placer's repairs join the supply nets here.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Scan data pins are left out, since the chains are stitched after this
# stage. So are the inputs of hardened partitions, whose timing views carry
# no check on their resets and scan inputs; those are timed inside them.
with_output_to_variable unconstrained {
  check_setup -unconstrained_endpoints -verbose
}
set endpoints {}
foreach endpoint [lrange [split [string trim $unconstrained] "\n"] 1 end] {
  set endpoint [string trim $endpoint]
  set inst [$block findInst [file dirname $endpoint]]
  if {[string match */SCD $endpoint] || ($inst ne "NULL" && [[$inst getMaster] isBlock] \
      && ![string match RM_IHPSG13_* [[$inst getMaster] getName]])} {
    continue
  }
  lappend endpoints $endpoint
}
if {[llength $endpoints] > 0} {
  error "unconstrained endpoints: [join [lrange $endpoints 0 9] {, }]"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)

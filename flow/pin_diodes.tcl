source [file join [file dirname [info script]] corners.tcl]

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers

# The router reads no gate area at the partitions' inputs, so it protects
# their nets with jumpers when it first routes them, and not those that the
# routed repair buffers again. Every net into a partition input gets a diode
# beside its driver here, unless it has one. Clock pins are left to the tree.
set block [ord::get_db_block]

# The reset tree stage builds each partition reset pin's chain of
# sg13g2_buf_8, and the repairs after it size some down where the back end's
# partition views read slack. Timed flat, the chain to u_band2 then reached
# its pin 7 ps past the 1.9 ns bound of shift. Every chain buffer goes back
# to full strength here, and only those cells and their nets move.
set resized {}
foreach inst [$block getInsts] {
  if {[string match reset_u_band*_rst_*_n_* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_buf_8"} {
    replace_cell [get_cells [$inst getName]] sg13g2_buf_8
    dict set resized [$inst getName] $inst
  }
}
set rerouted {}
dict for {name inst} $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
puts "reset chains: [dict size $resized] buffers back to sg13g2_buf_8, [dict size $rerouted] nets routed again"

set diode [[ord::get_db] findMaster sg13g2_antennanp]
set protected {}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match clk_* [[$iterm getMTerm] getName]] \
        || [dict exists $protected [$net getName]]} {
      continue
    }
    set driver NULL
    set has_diode 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
      if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        set has_diode 1
      }
    }
    if {$has_diode || $driver eq "NULL" || [[$driver getMaster] isBlock]} {
      continue
    }
    set cell [odb::dbInst_create $block $diode pin_diode_$count]
    lassign [$driver getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    dict set protected [$net getName] $net
    incr count
  }
}
puts "pin diodes: $count nets into partition inputs protected"
global_connect

# Only the new diodes and the resized buffers move; their nets are routed
# again.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match pin_diode_* [$inst getName]] \
      && ![dict exists $resized [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name net} [dict merge $protected $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(OUTPUT_DIR)/pin_diodes_violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
# the nets routed again are mended from 20% below the limit, as after the
# first detailed route
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_route -output_drc $::env(OUTPUT_DIR)/pin_diodes_violations.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
write_db $::env(OUTPUT_DB)

# checks
detailed_route -check_only -output_drc $::env(OUTPUT_DIR)/pin_diodes_violations.rpt
check_antennas
restore_cut_resistances
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

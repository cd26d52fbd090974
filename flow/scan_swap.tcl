source [file join [file dirname [info script]] kit.tcl]

read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Every flop is rebuilt under its own name as the scan twin, with its pins
# reconnected by name. The scan data input is stitched after placement.
set flops {}
foreach inst [$block getInsts] {
  if {[info exists scan_master([[$inst getMaster] getName])]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set old_master [[$inst getMaster] getName]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $scan_master($old_master)] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops"

write_db $::env(OUTPUT_DB)

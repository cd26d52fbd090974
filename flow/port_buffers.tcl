# One buffer at each input port: a port that meets anything but buffers
# gets a buffer of its own, and every input port net is marked so that
# repairs leave it as it is. Clock ports are left to the clock tree.
proc buffer_input_ports {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [string match clk_* $name]} {
      continue
    }
    set loads [$net getITerms]
    set other 0
    foreach iterm $loads {
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set other 1
      }
    }
    if {$other} {
      regsub -all {[^A-Za-z0-9_]} $name _ base
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [list [$net getName]]] -buffer_name port_$base -net_name port_$base
      puts "input $name: [llength $loads] loads now behind one buffer"
    }
    set_dont_touch [get_nets [list [$net getName]]]
  }
}

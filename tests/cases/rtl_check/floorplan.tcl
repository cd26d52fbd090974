read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_verilog $::env(NETLIST)
link_design estimator_slice
initialize_floorplan -die_area {0 0 400 400} -core_area {10 10 390 390} -site CoreSite
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2
write_def $::env(OUTPUT_DEF)

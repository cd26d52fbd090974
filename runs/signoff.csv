name,figure,value
band_correlator,bench_block_cycles,5291
band_correlator,cell_area_um2,428158
band_correlator,core_area_um2,1.0358e+06
band_correlator,die_area_um2,1.04436e+06
band_correlator,excepted_endpoints,6946
band_correlator,exceptions,14
band_correlator,hold_slack_ns,0.075471
band_correlator,max_delays_ns,7.272
band_correlator,period_ns,7.272
band_correlator,power_mw,20.4023
band_correlator,setup_slack_ns,1.11938
band_correlator,synth_cells,20993
band_correlator,timed_endpoints,21238
band_correlator,wire_length_um,1.32136e+06

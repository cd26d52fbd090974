name,figure,value
band_correlator,bench_block_cycles,5291
band_correlator,cell_area_um2,443652
band_correlator,core_area_um2,1.0358e+06
band_correlator,die_area_um2,1.04436e+06
band_correlator,excepted_endpoints,10453
band_correlator,exceptions,15
band_correlator,hold_slack_ns,0.063414
band_correlator,max_delays_ns,11.272
band_correlator,period_ns,7.272
band_correlator,power_mw,15.8212
band_correlator,setup_slack_ns,0.560673
band_correlator,synth_cells,20420
band_correlator,timed_endpoints,21284
band_correlator,wire_length_um,1.35029e+06
band_correlator_160,bench_block_cycles,5291
band_correlator_160,cell_area_um2,443652
band_correlator_160,core_area_um2,1.0358e+06
band_correlator_160,die_area_um2,1.04436e+06
band_correlator_160,excepted_endpoints,10453
band_correlator_160,exceptions,15
band_correlator_160,hold_slack_ns,0.063414
band_correlator_160,max_delays_ns,10.25
band_correlator_160,period_ns,6.25
band_correlator_160,power_mw,16.3444
band_correlator_160,setup_slack_ns,0.560673
band_correlator_160,synth_cells,20420
band_correlator_160,timed_endpoints,21284
band_correlator_160,wire_length_um,1.35029e+06
vendome_corr,bench_block_cycles,5301
vendome_corr,bench_fit_cycles,29552
vendome_corr,cell_area_um2,568535
vendome_corr,core_area_um2,6.4774e+06
vendome_corr,die_area_um2,6.52253e+06
vendome_corr,excepted_endpoints,5316
vendome_corr,exceptions,17
vendome_corr,hold_slack_ns,0.071536
vendome_corr,max_delays_ns,9.172
vendome_corr,period_ns,7.272
vendome_corr,power_mw,75.2023
vendome_corr,setup_slack_ns,0.788509
vendome_corr,synth_cells,21406
vendome_corr,timed_endpoints,25046
vendome_corr,wire_length_um,3.11e+06
vendome_corr_160,bench_block_cycles,5301
vendome_corr_160,bench_fit_cycles,29496
vendome_corr_160,cell_area_um2,568535
vendome_corr_160,core_area_um2,6.4774e+06
vendome_corr_160,die_area_um2,6.52253e+06
vendome_corr_160,excepted_endpoints,5316
vendome_corr_160,exceptions,17
vendome_corr_160,hold_slack_ns,0.071536
vendome_corr_160,max_delays_ns,8.15
vendome_corr_160,period_ns,6.25
vendome_corr_160,power_mw,78.719
vendome_corr_160,setup_slack_ns,0.170021
vendome_corr_160,synth_cells,21406
vendome_corr_160,timed_endpoints,25046
vendome_corr_160,wire_length_um,3.11e+06

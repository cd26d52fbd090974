name,figure,value
band_correlator,bench_block_cycles,5291
band_correlator,cell_area_um2,426585
band_correlator,core_area_um2,1.0358e+06
band_correlator,die_area_um2,1.04436e+06
band_correlator,excepted_endpoints,7004
band_correlator,exceptions,14
band_correlator,hold_slack_ns,0.070185
band_correlator,max_delays_ns,7.272
band_correlator,period_ns,7.272
band_correlator,power_mw,15.3032
band_correlator,setup_slack_ns,1.17901
band_correlator,synth_cells,20330
band_correlator,timed_endpoints,21284
band_correlator,wire_length_um,1.34281e+06
vendome_corr,bench_block_cycles,5301
vendome_corr,bench_fit_cycles,29720
vendome_corr,cell_area_um2,542475
vendome_corr,core_area_um2,6.4774e+06
vendome_corr,die_area_um2,6.52253e+06
vendome_corr,excepted_endpoints,5422
vendome_corr,exceptions,17
vendome_corr,hold_slack_ns,0.076181
vendome_corr,max_delays_ns,9.772
vendome_corr,period_ns,7.272
vendome_corr,power_mw,70.5825
vendome_corr,setup_slack_ns,0.647157
vendome_corr,synth_cells,20488
vendome_corr,timed_endpoints,22764
vendome_corr,wire_length_um,3.02162e+06
vendome_corr_eco1,bench_block_cycles,5301
vendome_corr_eco1,bench_fit_cycles,29720
vendome_corr_eco1,cell_area_um2,547610
vendome_corr_eco1,core_area_um2,6.4774e+06
vendome_corr_eco1,die_area_um2,6.52253e+06
vendome_corr_eco1,excepted_endpoints,5454
vendome_corr_eco1,exceptions,17
vendome_corr_eco1,hold_slack_ns,0.075241
vendome_corr_eco1,max_delays_ns,9.772
vendome_corr_eco1,period_ns,7.272
vendome_corr_eco1,power_mw,70.6337
vendome_corr_eco1,setup_slack_ns,0.537641
vendome_corr_eco1,synth_cells,20749
vendome_corr_eco1,timed_endpoints,22992
vendome_corr_eco1,wire_length_um,3.0736e+06

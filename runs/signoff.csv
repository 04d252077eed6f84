name,figure,value
rename_stripe,cell_area_um2,2577.28
rename_stripe,core_area_um2,195226
rename_stripe,die_area_um2,195882
rename_stripe,excepted_endpoints,488
rename_stripe,exceptions,15
rename_stripe,hold_slack_ns,0.022528
rename_stripe,max_delays_ns,1.176
rename_stripe,period_ns,1.176
rename_stripe,power_mw,220.784
rename_stripe,setup_slack_ns,0.068943
rename_stripe,synth_cells,4779
rename_stripe,timed_endpoints,45543
rename_stripe,wire_length_um,136828
rename_tile,bench_ops_per_cycle,10
rename_tile,bench_ops_per_cycle_scarce,8.93
rename_tile,bench_ops_per_cycle_ten_free,10
rename_tile,bench_peak_from_ns,686.432
rename_tile,bench_peak_to_ns,1039.23
rename_tile,cell_area_um2,10993.3
rename_tile,core_area_um2,20832.5
rename_tile,die_area_um2,21723.6
rename_tile,excepted_endpoints,14
rename_tile,exceptions,8
rename_tile,hold_slack_ns,0.011472
rename_tile,period_ns,1.176
rename_tile,power_mw,26.2267
rename_tile,setup_slack_ns,0.032655
rename_tile,synth_cells,69784
rename_tile,timed_endpoints,46665
rename_tile,wire_length_um,779242

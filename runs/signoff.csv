name,figure,value
rename_tile,bench_ops_per_cycle,10
rename_tile,bench_ops_per_cycle_scarce,8
rename_tile,cell_area_um2,9822.18
rename_tile,core_area_um2,18374.4
rename_tile,die_area_um2,19211.9
rename_tile,excepted_endpoints,14
rename_tile,exceptions,8
rename_tile,hold_slack_ns,0.006716
rename_tile,period_ns,1.176
rename_tile,power_mw,36.2607
rename_tile,setup_slack_ns,0.029586
rename_tile,synth_cells,62330
rename_tile,timed_endpoints,46662
rename_tile,wire_length_um,696910

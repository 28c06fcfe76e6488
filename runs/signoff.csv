name,figure,value
stb,bench_cycles,1782
stb,bench_drains_per_cycle,1
stb,bench_full_end_ns,1244.21
stb,bench_full_start_ns,132.888
stb,bench_idle_end_ns,2096.81
stb,bench_idle_start_ns,1391.21
stb,bench_load_lookups_per_cycle,2
stb,bench_page_port_squash_share,0.0689
stb,bench_store_writes_per_cycle,2
stb,cell_area_um2,10375.3
stb,core_area_um2,24719.3
stb,die_area_um2,25413
stb,excepted_endpoints,252
stb,exceptions,14
stb,hold_slack_ns,0.011892
stb,max_delays_ns,1.176
stb,period_ns,1.176
stb,power_mw,49.5576
stb,setup_slack_ns,0.021187
stb,synth_cells,66422
stb,timed_endpoints,39098
stb,wire_length_um,764956
stb_eco,bench_cycles,1782
stb_eco,bench_drains_per_cycle,1
stb_eco,bench_full_end_ns,1244.21
stb_eco,bench_full_start_ns,132.888
stb_eco,bench_idle_end_ns,2096.81
stb_eco,bench_idle_start_ns,1391.21
stb_eco,bench_load_lookups_per_cycle,2
stb_eco,bench_page_port_squash_share,0.0689
stb_eco,bench_store_writes_per_cycle,2
stb_eco,cell_area_um2,10375.3
stb_eco,core_area_um2,24719.3
stb_eco,die_area_um2,25413
stb_eco,disturbed_cells_pct,0.15904
stb_eco,excepted_endpoints,252
stb_eco,exceptions,14
stb_eco,hold_slack_ns,0.011905
stb_eco,max_delays_ns,1.176
stb_eco,period_ns,1.176
stb_eco,power_mw,49.5934
stb_eco,setup_slack_ns,0.021186
stb_eco,synth_cells,66422
stb_eco,timed_endpoints,39098
stb_eco,wire_length_um,768826

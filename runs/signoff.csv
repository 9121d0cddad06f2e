name,figure,value
bwr_port,bench_block_releases_per_kcycle,1000
bwr_port,bench_cycles,35920
bwr_port,bench_pass_latency_cycles,8
bwr_port,bench_port_headers_per_kcycle,1882
bwr_port,bench_port_headers_per_kcycle_alternating_bucket,1999
bwr_port,bench_port_headers_per_kcycle_beside_paid,1882
bwr_port,bench_port_headers_per_kcycle_beside_unpaid,2000
bwr_port,bench_port_headers_per_kcycle_random,2000
bwr_port,bench_port_headers_per_kcycle_rotating_banks,2000
bwr_port,bench_port_headers_per_kcycle_same_banks,2000
bwr_port,cell_area_um2,10743.2
bwr_port,core_area_um2,26206.2
bwr_port,die_area_um2,26566.7
bwr_port,excepted_endpoints,626
bwr_port,exceptions,9
bwr_port,hold_slack_ns,0.010925
bwr_port,max_delays_ns,11.111
bwr_port,outline_aspect,1.59498
bwr_port,period_ns,1.111
bwr_port,power_mw,52.2475
bwr_port,setup_slack_ns,0.024663
bwr_port,synth_cells,67366
bwr_port,timed_endpoints,67862
bwr_port,wire_length_um,551869
bwr_port_eco,bench_block_releases_per_kcycle,1000
bwr_port_eco,bench_cycles,35920
bwr_port_eco,bench_pass_latency_cycles,8
bwr_port_eco,bench_port_headers_per_kcycle,1882
bwr_port_eco,bench_port_headers_per_kcycle_alternating_bucket,1999
bwr_port_eco,bench_port_headers_per_kcycle_beside_paid,1882
bwr_port_eco,bench_port_headers_per_kcycle_beside_unpaid,2000
bwr_port_eco,bench_port_headers_per_kcycle_random,2000
bwr_port_eco,bench_port_headers_per_kcycle_rotating_banks,2000
bwr_port_eco,bench_port_headers_per_kcycle_same_banks,2000
bwr_port_eco,cell_area_um2,10752.1
bwr_port_eco,core_area_um2,26206.2
bwr_port_eco,die_area_um2,26566.7
bwr_port_eco,eco_cells_changed,101
bwr_port_eco,excepted_endpoints,626
bwr_port_eco,exceptions,9
bwr_port_eco,hold_slack_ns,0.010925
bwr_port_eco,max_delays_ns,11.111
bwr_port_eco,outline_aspect,1.59498
bwr_port_eco,period_ns,1.111
bwr_port_eco,power_mw,52.2512
bwr_port_eco,setup_slack_ns,0.024663
bwr_port_eco,synth_cells,67381
bwr_port_eco,timed_endpoints,67867
bwr_port_eco,wire_length_um,554755
bwr_top,bench_block_releases_per_kcycle,1000
bwr_top,bench_cycles,35920
bwr_top,bench_pass_latency_cycles,8
bwr_top,bench_port_headers_per_kcycle,1882
bwr_top,bench_port_headers_per_kcycle_alternating_bucket,1999
bwr_top,bench_port_headers_per_kcycle_beside_paid,1882
bwr_top,bench_port_headers_per_kcycle_beside_unpaid,2000
bwr_top,bench_port_headers_per_kcycle_random,2000
bwr_top,bench_port_headers_per_kcycle_rotating_banks,2000
bwr_top,bench_port_headers_per_kcycle_same_banks,2000
bwr_top,cell_area_um2,2878.41
bwr_top,core_area_um2,68973.5
bwr_top,die_area_um2,122663
bwr_top,excepted_endpoints,810
bwr_top,exceptions,10
bwr_top,hold_slack_ns,0.01066
bwr_top,max_delays_ns,11.111
bwr_top,period_ns,1.111
bwr_top,power_mw,220.167
bwr_top,setup_slack_ns,0.018626
bwr_top,synth_cells,18364
bwr_top,timed_endpoints,23054
bwr_top,wire_length_um,151153
bwr_top_eco,bench_block_releases_per_kcycle,1000
bwr_top_eco,bench_cycles,35920
bwr_top_eco,bench_pass_latency_cycles,8
bwr_top_eco,bench_port_headers_per_kcycle,1882
bwr_top_eco,bench_port_headers_per_kcycle_alternating_bucket,1999
bwr_top_eco,bench_port_headers_per_kcycle_beside_paid,1882
bwr_top_eco,bench_port_headers_per_kcycle_beside_unpaid,2000
bwr_top_eco,bench_port_headers_per_kcycle_random,2000
bwr_top_eco,bench_port_headers_per_kcycle_rotating_banks,2000
bwr_top_eco,bench_port_headers_per_kcycle_same_banks,2000
bwr_top_eco,cell_area_um2,2878.41
bwr_top_eco,core_area_um2,68973.5
bwr_top_eco,die_area_um2,122663
bwr_top_eco,excepted_endpoints,810
bwr_top_eco,exceptions,10
bwr_top_eco,hold_slack_ns,0.01066
bwr_top_eco,max_delays_ns,11.111
bwr_top_eco,period_ns,1.111
bwr_top_eco,power_mw,220.182
bwr_top_eco,setup_slack_ns,0.019146
bwr_top_eco,synth_cells,18364
bwr_top_eco,timed_endpoints,23054
bwr_top_eco,wire_length_um,151153

name,figure,value
bwr_port,bench_block_releases_per_kcycle,1000
bwr_port,bench_cycles,11676
bwr_port,bench_pass_latency_cycles,8
bwr_port,bench_port_headers_per_kcycle,2000
bwr_port,cell_area_um2,10052.5
bwr_port,core_area_um2,24896.1
bwr_port,die_area_um2,25247.5
bwr_port,excepted_endpoints,626
bwr_port,exceptions,9
bwr_port,hold_slack_ns,0.010212
bwr_port,max_delays_ns,11.111
bwr_port,outline_aspect,1.59485
bwr_port,period_ns,1.111
bwr_port,power_mw,47.5073
bwr_port,setup_slack_ns,0.057747
bwr_port,synth_cells,61879
bwr_port,timed_endpoints,63572
bwr_port,wire_length_um,517181

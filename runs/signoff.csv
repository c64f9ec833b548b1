name,figure,value
txd,bench_block_interval_cycles,8
txd,bench_idle_end_ns,1462.5
txd,bench_idle_start_ns,462.5
txd,bench_latency_cycles,41
txd,bench_steady_end_ns,2202.5
txd,bench_steady_start_ns,674.5
txd,cell_area_um2,5829.65
txd,core_area_um2,18285.1
txd,die_area_um2,19126
txd,excepted_endpoints,8
txd,exceptions,12
txd,hold_slack_ns,0.011583
txd,max_delays_ns,3
txd,period_ns,1
txd,power_mw,44.2725
txd,setup_slack_ns,0.048504
txd,synth_cells,34416
txd,timed_endpoints,27992
txd,wire_length_um,254560
txd-trial,bench_block_interval_cycles,8
txd-trial,bench_idle_end_ns,1462.5
txd-trial,bench_idle_start_ns,462.5
txd-trial,bench_latency_cycles,41
txd-trial,bench_steady_end_ns,2202.5
txd-trial,bench_steady_start_ns,674.5
txd-trial,cell_area_um2,5829.65
txd-trial,core_area_um2,18285.1
txd-trial,die_area_um2,19126
txd-trial,excepted_endpoints,8
txd-trial,exceptions,12
txd-trial,hold_slack_ns,0.011583
txd-trial,max_delays_ns,3
txd-trial,period_ns,1
txd-trial,power_mw,44.2726
txd-trial,setup_slack_ns,0.048504
txd-trial,synth_cells,34566
txd-trial,timed_endpoints,27992
txd-trial,wire_length_um,254934

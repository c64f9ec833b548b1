name,figure,value
txd,bench_block_interval_cycles,8
txd,bench_idle_end_ns,1462.5
txd,bench_idle_start_ns,462.5
txd,bench_latency_cycles,41
txd,bench_steady_end_ns,2202.5
txd,bench_steady_start_ns,674.5
txd,cell_area_um2,5857.17
txd,core_area_um2,15200.5
txd,die_area_um2,15984
txd,excepted_endpoints,8
txd,exceptions,12
txd,hold_slack_ns,0.012185
txd,max_delays_ns,3
txd,period_ns,1
txd,power_mw,44.5737
txd,setup_slack_ns,0.206198
txd,synth_cells,33980
txd,timed_endpoints,27996
txd,wire_length_um,273662
txd-trial,bench_block_interval_cycles,8
txd-trial,bench_idle_end_ns,1219.7
txd-trial,bench_idle_start_ns,385.7
txd-trial,bench_latency_cycles,41
txd-trial,bench_steady_end_ns,1836.9
txd-trial,bench_steady_start_ns,562.5
txd-trial,cell_area_um2,5857.17
txd-trial,core_area_um2,15200.5
txd-trial,die_area_um2,15984
txd-trial,excepted_endpoints,8
txd-trial,exceptions,12
txd-trial,hold_slack_ns,0.012185
txd-trial,max_delays_ns,5.499
txd-trial,period_ns,0.833
txd-trial,power_mw,53.2781
txd-trial,setup_slack_ns,0.039198
txd-trial,synth_cells,33980
txd-trial,timed_endpoints,27996
txd-trial,wire_length_um,273661
txd_1200,bench_block_interval_cycles,8
txd_1200,bench_idle_end_ns,1219.7
txd_1200,bench_idle_start_ns,385.7
txd_1200,bench_latency_cycles,41
txd_1200,bench_steady_end_ns,1836.9
txd_1200,bench_steady_start_ns,562.5
txd_1200,cell_area_um2,5857.17
txd_1200,core_area_um2,15200.5
txd_1200,die_area_um2,15984
txd_1200,excepted_endpoints,8
txd_1200,exceptions,12
txd_1200,hold_slack_ns,0.012185
txd_1200,max_delays_ns,5.499
txd_1200,period_ns,0.833
txd_1200,power_mw,53.2781
txd_1200,setup_slack_ns,0.039198
txd_1200,synth_cells,33980
txd_1200,timed_endpoints,27996
txd_1200,wire_length_um,273662

name,figure,value
bank_group,bench_cycles,4632
bank_group,bench_lookup_latency_max,12
bank_group,bench_lookup_rate,2
bank_group,cell_area_um2,5608.78
bank_group,core_area_um2,156123
bank_group,die_area_um2,156123
bank_group,excepted_endpoints,648
bank_group,exceptions,14
bank_group,hold_slack_ns,0.013368
bank_group,max_delays_ns,11
bank_group,period_ns,1
bank_group,power_mw,291.794
bank_group,setup_slack_ns,0.026576
bank_group,synth_cells,20612
bank_group,timed_endpoints,45715
bank_group,wire_length_um,980308
bank_group_final,bench_cycles,4632
bank_group_final,bench_lookup_latency_max,12
bank_group_final,bench_lookup_rate,2
bank_group_final,bench_scrub_lookup_latency_max,12
bank_group_final,bench_scrub_lookup_rate,2
bank_group_final,cell_area_um2,6281.22
bank_group_final,core_area_um2,156123
bank_group_final,die_area_um2,156123
bank_group_final,excepted_endpoints,1524
bank_group_final,exceptions,14
bank_group_final,hold_slack_ns,0.013738
bank_group_final,max_delays_ns,11
bank_group_final,period_ns,1
bank_group_final,power_mw,293.191
bank_group_final,setup_slack_ns,0.019886
bank_group_final,synth_cells,24048
bank_group_final,timed_endpoints,49849
bank_group_final,wire_length_um,993180
bank_pair,bench_cycles,4632
bank_pair,bench_lookup_latency_max,12
bank_pair,bench_lookup_rate,2
bank_pair,cell_area_um2,1956.67
bank_pair,core_area_um2,25849.3
bank_pair,die_area_um2,25849.3
bank_pair,excepted_endpoints,0
bank_pair,exceptions,6
bank_pair,hold_slack_ns,0.007695
bank_pair,period_ns,1
bank_pair,power_mw,58.1066
bank_pair,setup_slack_ns,0.033766
bank_pair,synth_cells,9584
bank_pair,timed_endpoints,19407
bank_pair,wire_length_um,360057
bank_pair_final,bench_cycles,4632
bank_pair_final,bench_lookup_latency_max,12
bank_pair_final,bench_lookup_rate,2
bank_pair_final,cell_area_um2,1956.67
bank_pair_final,core_area_um2,25849.3
bank_pair_final,die_area_um2,25849.3
bank_pair_final,excepted_endpoints,0
bank_pair_final,exceptions,6
bank_pair_final,hold_slack_ns,0.007695
bank_pair_final,period_ns,1
bank_pair_final,power_mw,58.1066
bank_pair_final,setup_slack_ns,0.033766
bank_pair_final,synth_cells,9584
bank_pair_final,timed_endpoints,19407
bank_pair_final,wire_length_um,360057
parity_bank,bench_cycles,4632
parity_bank,bench_lookup_latency_max,12
parity_bank,bench_lookup_rate,2
parity_bank,cell_area_um2,5522.5
parity_bank,core_area_um2,20653.7
parity_bank,die_area_um2,20653.7
parity_bank,excepted_endpoints,0
parity_bank,exceptions,6
parity_bank,hold_slack_ns,0.00586
parity_bank,period_ns,1
parity_bank,power_mw,36.3041
parity_bank,setup_slack_ns,0.018046
parity_bank,synth_cells,25680
parity_bank,timed_endpoints,50232
parity_bank,wire_length_um,517660
parity_bank_final,bench_cycles,4632
parity_bank_final,bench_lookup_latency_max,12
parity_bank_final,bench_lookup_rate,2
parity_bank_final,cell_area_um2,5552.65
parity_bank_final,core_area_um2,20653.7
parity_bank_final,die_area_um2,20653.7
parity_bank_final,excepted_endpoints,0
parity_bank_final,exceptions,6
parity_bank_final,hold_slack_ns,0.008134
parity_bank_final,period_ns,1
parity_bank_final,power_mw,36.429
parity_bank_final,setup_slack_ns,0.022205
parity_bank_final,synth_cells,26238
parity_bank_final,timed_endpoints,50232
parity_bank_final,wire_length_um,552519

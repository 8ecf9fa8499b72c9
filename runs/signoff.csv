name,figure,value
bosten_mf,bench_bytes_per_cycle,4
bosten_mf,bench_latency_cycles,14
bosten_mf,bench_latency_spread_cycles,0
bosten_mf,cell_area_um2,2858.1
bosten_mf,core_area_um2,45910.2
bosten_mf,die_area_um2,46859.9
bosten_mf,excepted_endpoints,630
bosten_mf,exceptions,16
bosten_mf,hold_slack_ns,0.005028
bosten_mf,max_delays_ns,1
bosten_mf,period_ns,1
bosten_mf,power_mw,112.968
bosten_mf,setup_slack_ns,0.016754
bosten_mf,synth_cells,15160
bosten_mf,timed_endpoints,13853
bosten_mf,wire_length_um,264020
bosten_mf_eco1,bench_bytes_per_cycle,4
bosten_mf_eco1,bench_latency_cycles,14
bosten_mf_eco1,bench_latency_spread_cycles,0
bosten_mf_eco1,cell_area_um2,2802.04
bosten_mf_eco1,core_area_um2,45910.2
bosten_mf_eco1,die_area_um2,46859.9
bosten_mf_eco1,excepted_endpoints,630
bosten_mf_eco1,exceptions,16
bosten_mf_eco1,hold_slack_ns,0.001794
bosten_mf_eco1,max_delays_ns,1
bosten_mf_eco1,period_ns,1
bosten_mf_eco1,power_mw,112.662
bosten_mf_eco1,setup_slack_ns,0.035271
bosten_mf_eco1,synth_cells,15160
bosten_mf_eco1,timed_endpoints,13853
bosten_mf_eco1,wire_length_um,258144
mf_partition,bench_bytes_per_cycle,4
mf_partition,bench_latency_cycles,14
mf_partition,bench_latency_spread_cycles,0
mf_partition,cell_area_um2,2587.37
mf_partition,core_area_um2,8206.12
mf_partition,die_area_um2,8615.81
mf_partition,excepted_endpoints,752
mf_partition,exceptions,20
mf_partition,hold_slack_ns,0.004662
mf_partition,max_delays_ns,1
mf_partition,period_ns,1
mf_partition,power_mw,24.4886
mf_partition,setup_slack_ns,0.054519
mf_partition,synth_cells,14913
mf_partition,timed_endpoints,14062
mf_partition,wire_length_um,100602
mf_partition_eco1,bench_bytes_per_cycle,4
mf_partition_eco1,bench_latency_cycles,14
mf_partition_eco1,bench_latency_spread_cycles,0
mf_partition_eco1,cell_area_um2,2525.64
mf_partition_eco1,core_area_um2,8206.12
mf_partition_eco1,die_area_um2,8615.81
mf_partition_eco1,excepted_endpoints,750
mf_partition_eco1,exceptions,20
mf_partition_eco1,hold_slack_ns,0.0031
mf_partition_eco1,max_delays_ns,1
mf_partition_eco1,period_ns,1
mf_partition_eco1,power_mw,24.4226
mf_partition_eco1,setup_slack_ns,0.055747
mf_partition_eco1,synth_cells,14913
mf_partition_eco1,timed_endpoints,14061
mf_partition_eco1,wire_length_um,100943

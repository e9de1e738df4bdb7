name,figure,value
bergamot_grf,bench_read_latency_cycles,5
bergamot_grf,bench_reads_per_eu_cycle,1.244
bergamot_grf,cell_area_um2,2227.69
bergamot_grf,core_area_um2,165571
bergamot_grf,die_area_um2,165796
bergamot_grf,excepted_endpoints,32
bergamot_grf,exceptions,4
bergamot_grf,hold_slack_ns,-0.042334
bergamot_grf,max_delays_ns,3.5
bergamot_grf,period_ns,1
bergamot_grf,power_mw,417.651
bergamot_grf,setup_slack_ns,-0.137635
bergamot_grf,synth_cells,8444
bergamot_grf,timed_endpoints,18340
bergamot_grf,wire_length_um,215553
grf_partition,bench_read_latency_cycles,5
grf_partition,bench_reads_per_eu_cycle,1.898
grf_partition,cell_area_um2,6931.64
grf_partition,core_area_um2,38335.4
grf_partition,die_area_um2,40076
grf_partition,excepted_endpoints,0
grf_partition,exceptions,2
grf_partition,hold_slack_ns,0.00334
grf_partition,period_ns,1
grf_partition,power_mw,100.224
grf_partition,setup_slack_ns,0.027552
grf_partition,synth_cells,38089
grf_partition,timed_endpoints,33732
grf_partition,wire_length_um,753091

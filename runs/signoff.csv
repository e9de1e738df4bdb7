name,figure,value
bergamot_grf,bench_read_latency_cycles,5
bergamot_grf,bench_reads_per_eu_cycle,1.892
bergamot_grf,cell_area_um2,2698.26
bergamot_grf,core_area_um2,187382
bergamot_grf,die_area_um2,187596
bergamot_grf,excepted_endpoints,32
bergamot_grf,exceptions,4
bergamot_grf,hold_slack_ns,0.00251
bergamot_grf,max_delays_ns,3.5
bergamot_grf,period_ns,1
bergamot_grf,power_mw,447.322
bergamot_grf,setup_slack_ns,0.006308
bergamot_grf,synth_cells,8490
bergamot_grf,timed_endpoints,18404
bergamot_grf,wire_length_um,242103
bergamot_grf_eco,bench_read_latency_cycles,5
bergamot_grf_eco,bench_reads_per_eu_cycle,1.892
bergamot_grf_eco,cell_area_um2,2761.44
bergamot_grf_eco,core_area_um2,187382
bergamot_grf_eco,die_area_um2,187596
bergamot_grf_eco,excepted_endpoints,32
bergamot_grf_eco,exceptions,4
bergamot_grf_eco,hold_slack_ns,0.00185
bergamot_grf_eco,max_delays_ns,3.5
bergamot_grf_eco,period_ns,1
bergamot_grf_eco,power_mw,450.86
bergamot_grf_eco,setup_slack_ns,0.003003
bergamot_grf_eco,synth_cells,8490
bergamot_grf_eco,timed_endpoints,18404
bergamot_grf_eco,wire_length_um,242581
grf_partition,bench_read_latency_cycles,5
grf_partition,bench_reads_per_eu_cycle,1.892
grf_partition,cell_area_um2,6933.31
grf_partition,core_area_um2,38335.4
grf_partition,die_area_um2,40076
grf_partition,excepted_endpoints,0
grf_partition,exceptions,2
grf_partition,hold_slack_ns,0.006317
grf_partition,period_ns,1
grf_partition,power_mw,100.155
grf_partition,setup_slack_ns,0.020423
grf_partition,synth_cells,38757
grf_partition,timed_endpoints,33732
grf_partition,wire_length_um,751197
grf_partition_eco,bench_read_latency_cycles,5
grf_partition_eco,bench_reads_per_eu_cycle,1.892
grf_partition_eco,cell_area_um2,6938.34
grf_partition_eco,core_area_um2,38335.4
grf_partition_eco,die_area_um2,40076
grf_partition_eco,excepted_endpoints,0
grf_partition_eco,exceptions,2
grf_partition_eco,hold_slack_ns,0.008393
grf_partition_eco,period_ns,1
grf_partition_eco,power_mw,100.924
grf_partition_eco,setup_slack_ns,0.014512
grf_partition_eco,synth_cells,38757
grf_partition_eco,timed_endpoints,33732
grf_partition_eco,wire_length_um,751270

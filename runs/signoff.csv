name,figure,value
grf_partition,bench_read_latency_cycles,5
grf_partition,bench_reads_per_eu_cycle,1.244
grf_partition,cell_area_um2,5790.87
grf_partition,core_area_um2,33382.4
grf_partition,die_area_um2,35040
grf_partition,excepted_endpoints,0
grf_partition,exceptions,2
grf_partition,hold_slack_ns,-0.004093
grf_partition,period_ns,1
grf_partition,power_mw,93.5054
grf_partition,setup_slack_ns,-0.042409
grf_partition,synth_cells,31156
grf_partition,timed_endpoints,28190
grf_partition,wire_length_um,774221

name,figure,value
flux_partition,bench_flux_latency_cycles,30
flux_partition,bench_samples_per_cycle,2
flux_partition,cell_area_um2,824400
flux_partition,core_area_um2,2.28005e+06
flux_partition,die_area_um2,2.34682e+06
flux_partition,excepted_endpoints,0
flux_partition,exceptions,7
flux_partition,hold_slack_ns,0.054331
flux_partition,period_ns,6.666
flux_partition,power_mw,113.635
flux_partition,setup_slack_ns,0.433948
flux_partition,synth_cells,44764
flux_partition,timed_endpoints,50726
flux_partition,wire_length_um,2.29134e+06

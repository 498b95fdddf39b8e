name,figure,value
flux_partition,bench_flux_latency_cycles,30
flux_partition,bench_records_open_from_ns,170846
flux_partition,bench_records_open_to_ns,199557
flux_partition,bench_samples_per_cycle,2
flux_partition,cell_area_um2,831685
flux_partition,core_area_um2,2.09004e+06
flux_partition,die_area_um2,2.15469e+06
flux_partition,excepted_endpoints,0
flux_partition,exceptions,7
flux_partition,hold_slack_ns,0.089069
flux_partition,period_ns,6.666
flux_partition,power_mw,119.245
flux_partition,setup_slack_ns,0.392275
flux_partition,synth_cells,44954
flux_partition,timed_endpoints,50735
flux_partition,wire_length_um,2.40501e+06
flux_partition_eco,bench_flux_latency_cycles,30
flux_partition_eco,bench_records_open_from_ns,170846
flux_partition_eco,bench_records_open_to_ns,199557
flux_partition_eco,bench_samples_per_cycle,2
flux_partition_eco,cell_area_um2,830028
flux_partition_eco,core_area_um2,2.09004e+06
flux_partition_eco,die_area_um2,2.15469e+06
flux_partition_eco,excepted_endpoints,0
flux_partition_eco,exceptions,7
flux_partition_eco,hold_slack_ns,0.057929
flux_partition_eco,period_ns,6.666
flux_partition_eco,power_mw,118.443
flux_partition_eco,setup_slack_ns,0.232883
flux_partition_eco,synth_cells,44954
flux_partition_eco,timed_endpoints,50735
flux_partition_eco,wire_length_um,2.34433e+06
flux_readout,bench_flux_latency_cycles,30
flux_readout,bench_records_open_from_ns,170846
flux_readout,bench_records_open_to_ns,199557
flux_readout,bench_samples_per_cycle,2
flux_readout,cell_area_um2,250893
flux_readout,core_area_um2,1.01697e+07
flux_readout,die_area_um2,1.0283e+07
flux_readout,excepted_endpoints,452
flux_readout,exceptions,12
flux_readout,hold_slack_ns,0.04977
flux_readout,max_delays_ns,11.666
flux_readout,period_ns,6.666
flux_readout,power_mw,504.861
flux_readout,setup_slack_ns,0.276622
flux_readout,synth_cells,8120
flux_readout,timed_endpoints,23385
flux_readout,wire_length_um,2.21421e+06
flux_readout_eco,bench_flux_latency_cycles,30
flux_readout_eco,bench_records_open_from_ns,170846
flux_readout_eco,bench_records_open_to_ns,199557
flux_readout_eco,bench_samples_per_cycle,2
flux_readout_eco,cell_area_um2,252737
flux_readout_eco,core_area_um2,1.01697e+07
flux_readout_eco,die_area_um2,1.0283e+07
flux_readout_eco,excepted_endpoints,440
flux_readout_eco,exceptions,12
flux_readout_eco,hold_slack_ns,0.066726
flux_readout_eco,max_delays_ns,11.666
flux_readout_eco,period_ns,6.666
flux_readout_eco,power_mw,499.58
flux_readout_eco,setup_slack_ns,0.280146
flux_readout_eco,synth_cells,8094
flux_readout_eco,timed_endpoints,23365
flux_readout_eco,wire_length_um,2.21737e+06

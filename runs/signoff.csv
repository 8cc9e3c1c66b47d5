name,figure,value
kirkwall,bench_read_latency_max_cycles,8
kirkwall,bench_read_lines_per_cycle,1
kirkwall,bench_write_latency_cycles,6
kirkwall,cell_area_um2,15782.1
kirkwall,core_area_um2,32563.6
kirkwall,die_area_um2,34163.9
kirkwall,excepted_endpoints,4420
kirkwall,exceptions,19
kirkwall,hold_slack_ns,0.006178
kirkwall,max_delays_ns,5.909
kirkwall,multicycles,-1
kirkwall,period_ns,0.909
kirkwall,power_mw,112.754
kirkwall,setup_slack_ns,0.037807
kirkwall,synth_cells,76410
kirkwall,timed_endpoints,127981
kirkwall,wire_length_um,885331

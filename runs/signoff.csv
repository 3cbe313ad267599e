name,figure,value
aalborg_fmt,bench_c2_columns,2
aalborg_fmt,bench_c2_set_cycles,3209
aalborg_fmt,bench_verify_latency_cycles,35
aalborg_fmt,bench_write_set_cycles,8320
aalborg_fmt,c2_throughput,6418
aalborg_fmt,cell_area_um2,1.96125e+06
aalborg_fmt,core_area_um2,6.2997e+06
aalborg_fmt,die_area_um2,1.08647e+07
aalborg_fmt,excepted_endpoints,2152
aalborg_fmt,exceptions,29
aalborg_fmt,hold_slack_ns,0.019694
aalborg_fmt,max_delays_ns,8
aalborg_fmt,period_ns,8.695
aalborg_fmt,power_mw,182.358
aalborg_fmt,setup_slack_ns,0.133232
aalborg_fmt,synth_cells,152221
aalborg_fmt,timed_endpoints,157817
aalborg_fmt,wire_length_um,7.83774e+06

name,figure,value
pimc,bench_latency_cycles,20
pimc,bench_throughput_msps,15.36
pimc,cell_area_um2,1.264e+06
pimc,core_area_um2,3.18464e+06
pimc,die_area_um2,3.26633e+06
pimc,die_aspect,1.39369
pimc,excepted_endpoints,7908
pimc,exceptions,6
pimc,hold_slack_ns,0.039438
pimc,max_delays_ns,8.138
pimc,period_ns,8.138
pimc,power_mw,58.1833
pimc,setup_slack_ns,-1.36841
pimc,synth_cells,116469
pimc,timed_endpoints,41582
pimc,wire_length_um,3.59258e+06

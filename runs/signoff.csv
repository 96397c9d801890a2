name,figure,value
pimc,bench_latency_cycles,20
pimc,bench_pass_queue_peak,4
pimc,bench_throughput_msps,15.36
pimc,cell_area_um2,1.68547e+06
pimc,core_area_um2,3.18464e+06
pimc,die_area_um2,3.26633e+06
pimc,die_aspect,1.39369
pimc,excepted_endpoints,12758
pimc,exceptions,6
pimc,hold_slack_ns,0.051364
pimc,max_delays_ns,8.138
pimc,period_ns,8.138
pimc,power_mw,70.5573
pimc,setup_slack_ns,0.050632
pimc,synth_cells,154924
pimc,timed_endpoints,59533
pimc,wire_length_um,4.94481e+06

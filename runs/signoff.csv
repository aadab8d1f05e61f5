name,figure,value
lanyard_rx,bench_blinks_lost,0
lanyard_rx,bench_report_latency_cycles,430
lanyard_rx,bench_report_readout_cycles,40625
lanyard_rx,bench_sample_words_per_cycle,1
lanyard_rx,cell_area_um2,2.1029e+06
lanyard_rx,core_area_um2,5.67122e+06
lanyard_rx,die_area_um2,9.8688e+06
lanyard_rx,excepted_endpoints,15751
lanyard_rx,exceptions,23
lanyard_rx,hold_slack_ns,0.072473
lanyard_rx,max_delays_ns,46.695
lanyard_rx,period_ns,8.695
lanyard_rx,power_mw,130.359
lanyard_rx,setup_slack_ns,0.079087
lanyard_rx,synth_cells,203929
lanyard_rx,timed_endpoints,98028
lanyard_rx,wire_length_um,8.23367e+06

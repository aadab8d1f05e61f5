name,figure,value
lanyard_rx,bench_blinks_lost,0
lanyard_rx,bench_report_latency_cycles,430
lanyard_rx,bench_report_readout_cycles,40625
lanyard_rx,bench_sample_words_per_cycle,1
lanyard_rx,cell_area_um2,2.10429e+06
lanyard_rx,core_area_um2,5.67122e+06
lanyard_rx,die_area_um2,9.8688e+06
lanyard_rx,excepted_endpoints,15768
lanyard_rx,exceptions,23
lanyard_rx,hold_slack_ns,0.098319
lanyard_rx,max_delays_ns,46.695
lanyard_rx,period_ns,8.695
lanyard_rx,power_mw,131.713
lanyard_rx,setup_slack_ns,0.09413
lanyard_rx,synth_cells,204153
lanyard_rx,timed_endpoints,98306
lanyard_rx,wire_length_um,8.33839e+06

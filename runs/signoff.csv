name,figure,value
lanyard_rx,bench_blinks_lost,0
lanyard_rx,bench_report_latency_cycles,430
lanyard_rx,bench_report_readout_cycles,40625
lanyard_rx,bench_sample_words_per_cycle,1
lanyard_rx,cell_area_um2,2.0114e+06
lanyard_rx,core_area_um2,5.67122e+06
lanyard_rx,die_area_um2,9.8688e+06
lanyard_rx,excepted_endpoints,15230
lanyard_rx,exceptions,23
lanyard_rx,hold_slack_ns,0.086694
lanyard_rx,max_delays_ns,46.695
lanyard_rx,period_ns,8.695
lanyard_rx,power_mw,126.882
lanyard_rx,setup_slack_ns,0.405345
lanyard_rx,synth_cells,193443
lanyard_rx,timed_endpoints,95121
lanyard_rx,wire_length_um,8.00113e+06

name,figure,value
lanyard_rx,bench_blinks_lost,0
lanyard_rx,bench_report_latency_cycles,430
lanyard_rx,bench_report_readout_cycles,40624
lanyard_rx,bench_sample_words_per_cycle,1
lanyard_rx,cell_area_um2,1.37317e+06
lanyard_rx,core_area_um2,4.68696e+06
lanyard_rx,die_area_um2,8.65152e+06
lanyard_rx,excepted_endpoints,11269
lanyard_rx,exceptions,22
lanyard_rx,hold_slack_ns,0.047255
lanyard_rx,max_delays_ns,38.695
lanyard_rx,period_ns,8.695
lanyard_rx,power_mw,120.199
lanyard_rx,setup_slack_ns,-0.496174
lanyard_rx,synth_cells,124758
lanyard_rx,timed_endpoints,67044
lanyard_rx,wire_length_um,6.49116e+06

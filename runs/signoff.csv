name,figure,value
masirah_ere,bench_cell_reads_per_cycle,1.5
masirah_ere,bench_cycles,1684
masirah_ere,bench_first_beat_latency_cycles,8
masirah_ere,cell_area_um2,8960.81
masirah_ere,core_area_um2,81360.6
masirah_ere,die_area_um2,84550
masirah_ere,excepted_endpoints,364
masirah_ere,exceptions,8
masirah_ere,hold_slack_ns,0.004285
masirah_ere,max_delays_ns,12.4999
masirah_ere,period_ns,0.8333
masirah_ere,power_mw,181.305
masirah_ere,setup_slack_ns,0.007879
masirah_ere,synth_cells,49234
masirah_ere,timed_endpoints,76614
masirah_ere,wire_length_um,1.06558e+06
masirah_ere_eco,bench_cell_reads_per_cycle,1.5
masirah_ere_eco,bench_cycles,1720
masirah_ere_eco,bench_first_beat_latency_cycles,8
masirah_ere_eco,cell_area_um2,9058.19
masirah_ere_eco,core_area_um2,81360.6
masirah_ere_eco,die_area_um2,84550
masirah_ere_eco,excepted_endpoints,364
masirah_ere_eco,exceptions,8
masirah_ere_eco,hold_slack_ns,0.00197
masirah_ere_eco,max_delays_ns,12.4999
masirah_ere_eco,period_ns,0.8333
masirah_ere_eco,power_mw,181.134
masirah_ere_eco,setup_slack_ns,0.005373
masirah_ere_eco,synth_cells,49735
masirah_ere_eco,timed_endpoints,77371
masirah_ere_eco,wire_length_um,1.08534e+06

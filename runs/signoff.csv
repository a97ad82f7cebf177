name,figure,value
pointer_agc,bench_fast_attack_cycles,5
pointer_agc,bench_fft_frame_cycles,2617
pointer_agc,cell_area_um2,731370
pointer_agc,core_area_um2,2.36499e+06
pointer_agc,die_area_um2,2.43286e+06
pointer_agc,excepted_endpoints,7122
pointer_agc,exceptions,17
pointer_agc,hold_slack_ns,0.068931
pointer_agc,max_delays_ns,93.138
pointer_agc,period_ns,8.138
pointer_agc,power_mw,44.2906
pointer_agc,setup_slack_ns,0.344107
pointer_agc,synth_cells,37391
pointer_agc,timed_endpoints,30684
pointer_agc,wire_length_um,2.38197e+06

name,figure,value
apatite_tts,bench_latency_max,8
apatite_tts,bench_latency_min,8
apatite_tts,bench_port_mbps,2400.06
apatite_tts,cell_area_um2,537274
apatite_tts,core_area_um2,6.4271e+06
apatite_tts,die_area_um2,6.537e+06
apatite_tts,excepted_endpoints,22756
apatite_tts,exceptions,18
apatite_tts,hold_slack_ns,0.07974
apatite_tts,latency_spread,0
apatite_tts,max_delays_ns,13.333
apatite_tts,period_ns,13.333
apatite_tts,power_mw,118.32
apatite_tts,setup_slack_ns,0.1573
apatite_tts,synth_cells,35558
apatite_tts,timed_endpoints,37042
apatite_tts,wire_length_um,3.02393e+06

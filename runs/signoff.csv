name,figure,value
apatite_tts,bench_latency_max,8
apatite_tts,bench_latency_min,8
apatite_tts,bench_port_mbps,2400.06
apatite_tts,cell_area_um2,498647
apatite_tts,core_area_um2,6.4271e+06
apatite_tts,die_area_um2,6.537e+06
apatite_tts,excepted_endpoints,22894
apatite_tts,exceptions,18
apatite_tts,hold_slack_ns,0.07399
apatite_tts,latency_spread,0
apatite_tts,max_delays_ns,13.333
apatite_tts,period_ns,13.333
apatite_tts,power_mw,120.133
apatite_tts,setup_slack_ns,0.046512
apatite_tts,synth_cells,35306
apatite_tts,timed_endpoints,59523
apatite_tts,wire_length_um,2.88132e+06

name,figure,value
linden_rbb,bench_pass_cycles,512
linden_rbb,bench_track_latency_cycles,7
linden_rbb,cell_area_um2,1.17211e+06
linden_rbb,core_area_um2,3.18323e+06
linden_rbb,die_area_um2,6.3001e+06
linden_rbb,excepted_endpoints,968
linden_rbb,exceptions,40
linden_rbb,hold_slack_ns,0.099802
linden_rbb,max_delays_ns,127.936
linden_rbb,period_ns,8.333
linden_rbb,power_mw,69.1286
linden_rbb,setup_slack_ns,0.57671
linden_rbb,synth_cells,48308
linden_rbb,timed_endpoints,67600
linden_rbb,wire_length_um,4.08245e+06

name,figure,value
linden_rbb,bench_pass_cycles,512
linden_rbb,bench_track_latency_cycles,7
linden_rbb,cell_area_um2,1.15827e+06
linden_rbb,core_area_um2,3.18323e+06
linden_rbb,die_area_um2,6.3001e+06
linden_rbb,hold_slack_ns,-0.767571
linden_rbb,period_ns,8.333
linden_rbb,power_mw,69.323
linden_rbb,setup_slack_ns,-1.69196
linden_rbb,synth_cells,47493
linden_rbb,wire_length_um,4.27823e+06

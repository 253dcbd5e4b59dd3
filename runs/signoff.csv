name,figure,value
ptf_lane,bench_cycles,14446
ptf_lane,bench_line_duty_pct,83.252
ptf_lane,bench_lost_words,0
ptf_lane,cell_area_um2,6204.83
ptf_lane,core_area_um2,9146.62
ptf_lane,die_area_um2,9449.94
ptf_lane,excepted_endpoints,284
ptf_lane,exceptions,20
ptf_lane,hold_slack_ns,-0.004203
ptf_lane,max_delays_ns,1.35
ptf_lane,period_ns,0.941176
ptf_lane,power_mw,12.3927
ptf_lane,setup_slack_ns,0.021265
ptf_lane,synth_cells,26065
ptf_lane,timed_endpoints,40076
ptf_lane,wire_length_um,249090

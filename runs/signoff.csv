name,figure,value
ptf_lane,bench_cycles,14446
ptf_lane,bench_line_duty_pct,83.252
ptf_lane,bench_lost_words,0
ptf_lane,cell_area_um2,5959.72
ptf_lane,core_area_um2,9146.62
ptf_lane,die_area_um2,9449.94
ptf_lane,excepted_endpoints,284
ptf_lane,exceptions,19
ptf_lane,hold_slack_ns,0.004533
ptf_lane,max_delays_ns,1.35
ptf_lane,period_ns,0.941176
ptf_lane,power_mw,12.6565
ptf_lane,setup_slack_ns,0.013069
ptf_lane,synth_cells,26067
ptf_lane,timed_endpoints,50490
ptf_lane,wire_length_um,247575
ptf_top,bench_cycles,14446
ptf_top,bench_line_duty_pct,83.252
ptf_top,bench_lost_words,0
ptf_top,cell_area_um2,6008.91
ptf_top,core_area_um2,166767
ptf_top,die_area_um2,168611
ptf_top,excepted_endpoints,904
ptf_top,exceptions,15
ptf_top,hold_slack_ns,-0.005374
ptf_top,max_delays_ns,0.7
ptf_top,period_ns,0.941176
ptf_top,power_mw,236.842
ptf_top,setup_slack_ns,0.029124
ptf_top,synth_cells,33700
ptf_top,timed_endpoints,30612
ptf_top,wire_length_um,1.06233e+06

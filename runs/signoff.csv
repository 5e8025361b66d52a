name,figure,value
tpd,bench_frame_cycles,563
tpd,cell_area_um2,4.28981e+06
tpd,core_area_um2,8.20342e+06
tpd,die_area_um2,8.50674e+06
tpd,excepted_endpoints,3060
tpd,exceptions,8
tpd,hold_slack_ns,0.079231
tpd,max_delays_ns,13
tpd,period_ns,6.51
tpd,power_mw,376.197
tpd,setup_slack_ns,0.05482
tpd,synth_cells,175016
tpd,timed_endpoints,157226
tpd,wire_length_um,1.70237e+07

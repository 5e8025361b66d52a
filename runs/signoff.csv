name,figure,value
tpd,bench_frame_cycles,612
tpd,cell_area_um2,4.3811e+06
tpd,core_area_um2,8.20342e+06
tpd,die_area_um2,8.50674e+06
tpd,excepted_endpoints,3176
tpd,exceptions,8
tpd,hold_slack_ns,0.074755
tpd,max_delays_ns,13
tpd,period_ns,5.918
tpd,power_mw,312.877
tpd,setup_slack_ns,0.098656
tpd,synth_cells,171616
tpd,timed_endpoints,158286
tpd,wire_length_um,1.6832e+07
tpd-eco,bench_frame_cycles,563
tpd-eco,cell_area_um2,4.29659e+06
tpd-eco,core_area_um2,8.20342e+06
tpd-eco,die_area_um2,8.50674e+06
tpd-eco,excepted_endpoints,3172
tpd-eco,exceptions,8
tpd-eco,hold_slack_ns,0.079231
tpd-eco,max_delays_ns,13
tpd-eco,period_ns,6.51
tpd-eco,power_mw,376.718
tpd-eco,setup_slack_ns,0.05286
tpd-eco,synth_cells,174937
tpd-eco,timed_endpoints,157590
tpd-eco,wire_length_um,1.70881e+07

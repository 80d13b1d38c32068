name,figure,value
dpe,bench_cycles_per_pixel,4
dpe,bench_point_latency,48
dpe,cell_area_um2,8106.51
dpe,core_area_um2,21875.1
dpe,die_area_um2,23468.2
dpe,excepted_endpoints,720
dpe,exceptions,11
dpe,hold_slack_ns,0.009112
dpe,max_delays_ns,13.5
dpe,period_ns,1
dpe,power_mw,67.1217
dpe,setup_slack_ns,0.011432
dpe,synth_cells,55470
dpe,timed_endpoints,33186
dpe,wire_length_um,310877

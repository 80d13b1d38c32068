name,figure,value
dpe,bench_cycles_per_pixel,4
dpe,bench_point_latency,48
dpe,cell_area_um2,8053.89
dpe,core_area_um2,21875.1
dpe,die_area_um2,23468.2
dpe,excepted_endpoints,724
dpe,exceptions,11
dpe,hold_slack_ns,0.009701
dpe,max_delays_ns,13.5
dpe,period_ns,1
dpe,power_mw,67.2414
dpe,setup_slack_ns,0.021167
dpe,synth_cells,54861
dpe,timed_endpoints,33042
dpe,wire_length_um,302804

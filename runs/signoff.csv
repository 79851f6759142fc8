name,figure,value
lupine_port,bench_port_gbps,104.811
lupine_port,cell_area_um2,12252
lupine_port,core_area_um2,22744.8
lupine_port,die_area_um2,23402.6
lupine_port,excepted_endpoints,620
lupine_port,exceptions,11
lupine_port,hold_slack_ns,0.008452
lupine_port,max_delays_ns,12.1103
lupine_port,period_ns,0.8889
lupine_port,power_mw,13.4451
lupine_port,setup_slack_ns,0.027181
lupine_port,synth_cells,42267
lupine_port,timed_endpoints,118914
lupine_port,wire_length_um,405066
lupine_sar,bench_port_gbps,104.811
lupine_sar,cell_area_um2,10874.7
lupine_sar,core_area_um2,284191
lupine_sar,die_area_um2,284191
lupine_sar,excepted_endpoints,208
lupine_sar,exceptions,15
lupine_sar,hold_slack_ns,0.015959
lupine_sar,max_delays_ns,13.8881
lupine_sar,period_ns,0.8889
lupine_sar,power_mw,236.65
lupine_sar,setup_slack_ns,0.004328
lupine_sar,synth_cells,33337
lupine_sar,timed_endpoints,92002
lupine_sar,wire_length_um,1.62249e+06

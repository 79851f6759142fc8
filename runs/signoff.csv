name,figure,value
lupine_port,bench_port_gbps,104.811
lupine_port,cell_area_um2,12196.1
lupine_port,core_area_um2,22744.8
lupine_port,die_area_um2,23402.6
lupine_port,excepted_endpoints,620
lupine_port,exceptions,11
lupine_port,hold_slack_ns,0.010129
lupine_port,max_delays_ns,12.1103
lupine_port,period_ns,0.8889
lupine_port,power_mw,13.4065
lupine_port,setup_slack_ns,0.054744
lupine_port,synth_cells,42264
lupine_port,timed_endpoints,118914
lupine_port,wire_length_um,394189
lupine_sar,bench_port_gbps,104.811
lupine_sar,cell_area_um2,10901.6
lupine_sar,core_area_um2,284191
lupine_sar,die_area_um2,284191
lupine_sar,excepted_endpoints,208
lupine_sar,exceptions,15
lupine_sar,hold_slack_ns,0.01536
lupine_sar,max_delays_ns,13.8881
lupine_sar,period_ns,0.8889
lupine_sar,power_mw,235.688
lupine_sar,setup_slack_ns,0.004201
lupine_sar,synth_cells,33337
lupine_sar,timed_endpoints,92002
lupine_sar,wire_length_um,1.63859e+06

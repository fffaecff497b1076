name,figure,value
rda_port,cell_area_um2,2393.67
rda_port,core_area_um2,3937.88
rda_port,die_area_um2,4214.79
rda_port,excepted_endpoints,276
rda_port,exceptions,12
rda_port,hold_slack_ns,0.010091
rda_port,max_delays_ns,0.8
rda_port,period_ns,0.9412
rda_port,power_mw,3.92113
rda_port,setup_slack_ns,0.025589
rda_port,synth_cells,14527
rda_port,timed_endpoints,12453
rda_port,wire_length_um,65084.3

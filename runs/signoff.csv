name,figure,value
kaslo_rda,bench_cycles,85695
kaslo_rda,bench_fft_cycles,27158
kaslo_rda,bench_overflows,0
kaslo_rda,cell_area_um2,14983.8
kaslo_rda,core_area_um2,145901
kaslo_rda,die_area_um2,149098
kaslo_rda,excepted_endpoints,426
kaslo_rda,exceptions,16
kaslo_rda,hold_slack_ns,0.01213
kaslo_rda,max_delays_ns,0.8
kaslo_rda,period_ns,0.9412
kaslo_rda,power_mw,168.362
kaslo_rda,setup_slack_ns,0.008497
kaslo_rda,synth_cells,67367
kaslo_rda,timed_endpoints,86610
kaslo_rda,wire_length_um,2.1305e+06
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

run,level,stage,cells,flops,area_um2,core_wns_ps,core_tns_ps,hold_ps,overflow,drc,utilization_pct,note
synth-1,rda_port,synthesis,12375,3053,1902.8,-40.5,-321.0,,,,,slack by ideal clocks and fan-out wires; SLVT 6.4%
synth-1,kaslo_rda units,synthesis,32234,7276,4639.5,,,,,,,"two rda_fft, rda_frame_ctrl, rda_axis_out, rda_regs, one rda_cfg_pipe, rda_ahb_bridge, each alone; banks, port buses and kaslo_rda not written yet"
floorplan-1,rda_port,floorplan,12375,3053,2125.4,,,,,,57.96,"scan flops in place; die 72.900 x 54.000 um"
place-1,rda_port,global placement,12952,3053,2169.1,19.1,0.0,18.9,0.0997,,59.6,"ideal clocks, SS, func; lane clocks +995 and +1025 ps; shift +3510 ps; SLVT 3.7%"

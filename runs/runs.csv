run,level,stage,cells,flops,area_um2,core_wns_ps,core_tns_ps,hold_ps,overflow,drc,utilization_pct,note
synth-1,rda_port,synthesis,12375,3053,1902.8,-40.5,-321.0,,,,,slack by ideal clocks and fan-out wires; SLVT 6.4%
synth-1,kaslo_rda units,synthesis,32234,7276,4639.5,,,,,,,"two rda_fft, rda_frame_ctrl, rda_axis_out, rda_regs, one rda_cfg_pipe, rda_ahb_bridge, each alone; banks, port buses and kaslo_rda not written yet"
floorplan-1,rda_port,floorplan,12375,3053,2125.4,,,,,,57.96,"scan flops in place; die 72.900 x 54.000 um"
place-1,rda_port,global placement,12952,3053,2169.1,19.1,0.0,18.9,0.0997,,59.6,"ideal clocks, SS, func; lane clocks +995 and +1025 ps; shift +3510 ps; SLVT 3.7%"
synth-2,kaslo_rda,synthesis,74363,20502,11386.2,-5,,,,,,"own cells, partitions as boxes on their slow view; 12855.8 um2 with scan flops; slack by the layout estimate; SLVT 6.0%"
floorplan-2,rda_port,floorplan,12375,3053,2125.4,,,,,,57.97,"outline from the top's synthesized area; die 67.446 x 58.320 um"
place-2,rda_port,global placement,12929,3053,2168.6,8.2,0.0,19.0,0.0986,,59.6,"ideal clocks, SS, func; lane clocks +996 and +1010 ps; shift +3425 ps; SLVT 3.8%"
place-3,rda_port,global placement,15147,3053,2332.1,-24.6,-136.5,18.5,,,,"elastic buffer rows on write enables instead of clock gates (14,527 cells at synthesis); die 70.956 x 59.400 um; ideal clocks, SS, func; worst in the rotator's product sum"
synth-3,kaslo_rda,synthesis,64595,17960,11364,,,,,,,"single read register in each bank; partitions as boxes"
floorplan-3,kaslo_rda,floorplan,64595,17960,12856,,,,,,52.0,"die 918.324 x 158.760 um; worst M6 cut 1810 of 2226 tracks"
place-4,kaslo_rda,placement,79549,17960,12504,30.2,0.0,3.4,,,52.8,"ideal clocks, SS, func; wires at M5/M6 values (-104 ps at average); SLVT 8.6%; grid drop estimate 2.5%"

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
cts-1,rda_port,clock trees,15675,3053,2386.3,38.0,0.0,10.2,,,61.1,"SS and FF together, estimated wires; core clock 111 to 136 ps at SS, lane clocks 102 to 122 ps; 201 port buffers, 214 hold buffers; SLVT 3.3%"
route-1,rda_port,global route,15733,3053,2391.5,23.6,0.0,9.8,0,,61.2,"after repair on the routes and a second global route; 96982 um of routes, tightest area 92%"
final-1,rda_port,detailed route,15733,3053,2391.5,35.2,0.0,9.7,0,0,61.2,"extracted, SS and FF; 65077 um of wire, 151253 vias; fill and decap placed before detailed route"
signoff-1,rda_port,sign-off,14523,3053,2369.2,23.7,,6.9,,0,,"FAIL: gatesim, electrical (66 ports without a buffer), record; tree bounded by the layout tool's own options, no port buffers; 500 s"
signoff-2,rda_port,sign-off,14523,3053,2383.7,27.8,,5.0,,0,,"FAIL: gatesim, record; port buffers, bounded tree; 465 s"
signoff-3,rda_port,sign-off,14523,3053,2391.5,41.0,,9.7,,0,,"OPEN: gatesim (the bench judged partials before the first reset; all 14 pass alone after its change) and record pending; core clock 114 ps mean at SS, skew 4.7 ps, slew 25 ps at TT; 3.87 mW at TT; drop 0.21%; 557 s"
signoff-5,rda_port,sign-off,14523,3053,2391.5,41.0,0.0,9.7,0,0,,"SIGNOFF PASS, 27 checks; whole run on make final-rda_port"
cts-1,kaslo_rda,clock tree,83993,17960,,0.8,0.0,10.0,,,,"SS and FF; trunk 394 ps (taps within 5 ps), latest register 685 ps; SRAM clocks 18 to 95 ps ahead (10 of 16 in 60 to 80); 2522 hold buffers; stage stops at the unconstrained-endpoint check on ahb_htrans[0] after writing its database"
groute-1,kaslo_rda,global route,83993,17960,,-941.6,-1072549,-28.3,116303,,,"M2 to M7, 0.25 reduction on every layer; M6 holds 80264 of the overflow; timing on global-route parasitics with detours; run by hand on the tree database"
groute-2,kaslo_rda,global route,83993,17960,,-1104.1,-1087249,-115.7,0,,,"as groute-1 without the 0.25 capacity reduction (command line only); 30% of the die above what detailed routing can fill; weak repeaters on the port buses set the slack"
groute-3,kaslo_rda,global route,,18853,,-903.2,-1010009,,0,,,"every net on every layer, 0.15 reduction on M6 and M7; 7,530 tracks over 115% of what detailed routing fills"
final-2,kaslo_rda,detailed route,,18853,13782,-484.1,-468479,2.0,0,0,64,"eight rounds of routed repair from -903.2 ps, 89 marked nets routed again; extracted, SS and FF"
signoff-1,kaslo_rda,sign-off,65957,18853,13782,-477.3,,-2.6,,0,,"FAIL: structure, crossings, slack, clocks, electrical, record; size open; 23 passed; patience 3"
groute-T6,kaslo_rda,global route,,,,-859.6,,,13611,,,"trial T6: the trunk on a wide rule on M6 and M7 without first-level repeaters; leaves 678.9 to 876.6 ps; 46 edges short; dropped (runs/kaslo_rda_closure.rst)"
final-3,kaslo_rda,detailed route,,,13772,-485.9,-700526,5.3,11302,0,64,"clean rebuild of the T5 flow (02989a4) in make signoff; global route 11,302 tracks over, 1 edge short; flow's reading, extracted, SS and FF"
signoff-6,kaslo_rda,sign-off,66394,,13772,-478.2,,-3.9,,0,,"SIGNOFF OPEN, 27 passed; slack, clocks, electrical open; make signoff at 02989a4"
final-4,kaslo_rda,detailed route,,,14036,-597.5,-713679,3.1,13099,0,64,"trial T7 (14d7564), clean rebuild in make signoff: core reset chain, routed slew options, 15 ps hold margin, markers rerouted before repair; global route 13,099 tracks over, 14 edges short"
signoff-7,kaslo_rda,sign-off,66394,,14036,-598.3,,1.5,,0,,"SIGNOFF FAIL in make signoff at 14d7564: clocks (a pending row with nothing under it) and record failed, slack and electrical open, 26 passed"
groute-T8,kaslo_rda,global route,,,,-877.3,,,12437,,,"trial T8: scan enable chain, reset synchronizer fixed at the middle, 16 routed repair rounds (runs/kaslo_rda_closure.rst)"
signoff-T8,kaslo_rda,sign-off,,,,-412.2,,-22.5,,,,"trial T8, signoff --only slack,electrical: TT -95.1 ps; hold miss at scan_in[18]; 189 slew pins, 66 unbuffered ports"
groute-T9,kaslo_rda,global route,,,,-716.6,,,11694,,,"trial T9: trunk branches cut every 60 um at most, BUFx8 leaf balance; leaves 462 to 540 ps"
signoff-T9,kaslo_rda,sign-off,,,,-446.7,,3.8,,,,"trial T9, signoff --only slack,electrical: TT -50.8 ps; 308 slew pins, 68 unbuffered ports; clock report 781.6 ps, 139.5 ps"
groute-T10,kaslo_rda,global route,,,,-778.2,,,8955,,,"trial T10: lane port buffers in rows under the partitions"
signoff-T10,kaslo_rda,sign-off,,,,-592.7,,-3.6,,,,"trial T10, signoff --only slack,electrical: every port buffered; TT -133.4 ps; 812 slew pins"
groute-T12,kaslo_rda,global route,,,,-712.6,,,7445,,,"trial T12 on 7258fe7: tap trees from sink clusters; registers 20 ps later at the tree; dropped"
signoff-T13,kaslo_rda,sign-off,,,,-474.9,,,,,,"trial T13 on 7258fe7: scan enable tree built at global placement; 1,817 slew pins; dropped"
final-5,kaslo_rda,detailed route,,,14105,-428.2,-149508,8.7,10511,0,,"7258fe7 (T8 to T10) in make signoff; flow's reading, extracted, SS and FF"
signoff-8,kaslo_rda,sign-off,66394,,14105,-422.9,,7.0,,0,,"SIGNOFF FAIL in make signoff at 7258fe7: placement (taps in the port buffer rows), clocks (port-register skew) and record failed, slack and electrical open, 25 passed"
groute-T14,kaslo_rda,global route,,,,-825.3,,,9812,,,"trial T14 on 7258fe7: taps in the port buffer rows, early port registers delayed in the ECO stage"
signoff-T14,kaslo_rda,sign-off,,,,-452.5,,,,,,"trial T14, signoff --only clocks,placement,slack: taps and port-register skew pass (41.1 ps)"
groute-T15,kaslo_rda,global route,,,,-831.4,,,9177,,,"trial T15: as T14, scan enable tree built in the repair stage"
signoff-T15,kaslo_rda,sign-off,,,,,,,,,,"trial T15, signoff --only electrical,placement: 47 slew pins, every port buffered, taps pass"
final-6,kaslo_rda,detailed route,,,13863,-427.6,-407311,10.8,9177,0,,"c13806a (T8 to T10, T14, T15) in make signoff; global route -831.4 ps, 3 edges short; flow's reading, extracted, SS and FF"
signoff-9,kaslo_rda,sign-off,66394,,13863,-405.6,,10.9,,0,,"SIGNOFF OPEN in make signoff SIGNOFF_ARGS=--record at c13806a: 27 passed, slack and electrical open; TT -45.0 ps; 47 slew pins"
groute-T16,kaslo_rda,global route,,,,-652.5,-535020,,8104,,,"trial T16: repeaters planned every 150 um on 1,964 nets (2,134 BUFx6f), netlist of c13806a; was -831.4 ps, 9,177"
signoff-T16,kaslo_rda,sign-off,,,,-338.8,-168200,10.6,,0,,"trial T16 routed (68a2470 flow over the c13806a synthesis, 12 threads), signoff --only slack,electrical: 3,258 endpoints at SS; TT -53.2 ps; 8 slew pins, worst 0.322 ns"
groute-T17,kaslo_rda,global route,,,,-657.2,-710910,,7881,,,"trial T17: T16 with a BUFx12f beside each planned net's driver and BUFx12f chains (4,098 repeaters)"
signoff-T17,kaslo_rda,sign-off,,,,-470.2,-286500,-27.1,,,,"trial T17 routed, signoff --only slack,electrical: 3,649 endpoints at SS, TT -178.3 ps, hold misses at FF and TT, 7 slew pins; taken back"
groute-T18,kaslo_rda,global route,,,,-849.1,-315500,,3748,,,"trial T18: register stages (e45e3ea), copies held in the far bank's or port's region, flow of T16"
signoff-T18,kaslo_rda,sign-off,,,,-261.1,-33110,7.8,,,,"trial T18 routed (8 and 7 threads), signoff --only slack,electrical: 599 endpoints at SS, TT met; 13 slew pins, worst 0.697 ns"
groute-T19a,kaslo_rda,global route,,,,-590.0,-155200,,3307,,,"trial T19a: T18 with repair before the tree aiming 200 ps and after it 50 ps above the period"
groute-T19b,kaslo_rda,global route,,,,-363.0,-82792,,12026,,,"trial T19b: T18's tree with repair on the global routes; 112 edges short"
groute-T20a,kaslo_rda,global route,,,,-432.5,-118294,,2006,,,"trial T20a: copies free of regions (d65216b) with the margins of T19a"
groute-T20b,kaslo_rda,global route,,,,-202.3,-7176,,7884,,,"trial T20b: copies free of regions (d65216b) with repair on the global routes; 32 edges short"
signoff-T20b,kaslo_rda,sign-off,,,,-40.7,-229,11.7,,0,,"trial T20b routed (4 threads to global route, 7 after), signoff --only slack,electrical: 8 endpoints at SS; 1 slew pin, 0.332 ns"
groute-T20c,kaslo_rda,global route,,,,-194.6,-29399,,10271,,,"trial T20c: T20a's tree with repair on the global routes; 40 edges short"
groute-T21,kaslo_rda,global route,,,,-414.1,-46669,-26.4,13695,,,"trial T21: a range-stage copy for each FFT unit and four FFT clock gates (61312ca); trunk on M6-M7 at twice the width and spacing with repeaters every 120 um; scan-enable chain nets held; trunk leaves 318 ps on placement wires, 362 to 455 ps on global routes; first overflow 4,242 (2,210 in T20b)"
groute-T22a,kaslo_rda,global route,,,,-499.5,-120323,-59.0,6484,,,"trial T22a: T21 with the old trunk (M5 estimate, repeaters every 60 um); FFT unit A's range copy placed beside readout, 900 um from the unit; stopped after global route"
groute-T22b,kaslo_rda,global route,,,,-374.8,-12645,4.9,6021,,,"trial T22b: T21 with the trunk on M6-M7 at the stock width; trunk leaves 372 to 379 ps on placement wires, 426 to 478 ps on global routes; worst paths port 7 to bank 0 (detour 2.7) and strip_chirps"
route-T22b,kaslo_rda,detailed route,,,,,,,,58,,"trial T22b: detailed routing left 58 markers (37 shorts after the ECO's one reroute round), so extraction stopped the ECO (RCX-0577)"
signoff-T22b,kaslo_rda,sign-off,,,,-214.3,-1813,12.4,,0,,"trial T22b routed (ECO with reroute rounds), signoff --only slack,electrical: 22 endpoints at SS (port 7 into bank 0, strip_chirps, the table read); 67 slew pins on the held scan-enable chain; clock report insertion 735.4 ps, block skew 141.9 ps"
groute-T23,kaslo_rda,global route,,,,-391.1,-15203,-21.4,13534,,,"trial T23: T22b with FFT unit A's range copy held over partition 1; table class gone; detailed routing left 656 markers and reroute rounds diverged (627, 563, 2,635 nets); stopped"
groute-T24,kaslo_rda,global route,,,,-186.9,-11696,5.8,11045,,,"build of ac1cbec (make signoff --record from a clean checkout): range register at each FFT unit, scan-enable branch buffers, trunk of T22b; worst paths banks 2 and 3's read-cell picks; table read gone"
eco-T24,kaslo_rda,ECO,,,,,,,,0,,"build of ac1cbec: three reroute rounds (352, 117, 79 nets) left 59 shorts and make signoff stopped at extraction; the ECO run by hand with REROUTE_ROUNDS=8 found no marker in round 5"
signoff-T24,kaslo_rda,sign-off,,,,-51.8,-102,-12.5,,0,,"build of ac1cbec with the ECO of eight rounds, whole sign-off: SIGNOFF OPEN; 5 setup endpoints at SS (scan_in[16], strip_ready, port 6 into banks 0 and 1), hold -12.5 ps at FF on scan_in[18], 24 slew pins on bus nets; clock report insertion 763.3 ps, block skew 146.6 ps; flat timing -41.2 ps setup, -10.6 ps hold"
eco-T25,kaslo_rda,ECO,,,,-21.9,-21.9,15.0,,0,,"ECO of 083a092 on T24's routed database: constraints read again on the extracted wires, two late port registers moved up their trees, weak drivers sized up (166 cells, 40 of them buffered); the flow's final timing leaves scan_out[18] at -21.9 ps; sign-off not run"
groute-T26,kaslo_rda,global route,,,,-221.9,-7591,-57.2,10301,,,"build of 083a092 (make signoff --record, partition stages from release 1.1's folder): the ECO of T25 and the core scan inputs at 376 ps in func mode"
eco-T26,kaslo_rda,ECO,,,,-45.7,-93.2,14.9,,0,,"build of 083a092: three reroute rounds (124, 61, 0 nets); 105 weak drivers sized before the routed repair and 10 after; the flow's final timing leaves 3 endpoints, frame_chirps to strip_chirps[0] and [1] and u_cfg_west to port 0's register stage"
signoff-T26,kaslo_rda,sign-off,,,,-47.1,-86.8,12.6,,0,,"build of 083a092: SIGNOFF FAIL, 25 passed; hold and port-register skew pass; 3 setup endpoints at SS; 6 slew pins on the scan_mode net to partitions 6 and 7 (0.607 ns); m_axis_tready without a buffer; sdc fails the 376 ps scan budget (60% required); partition SIGNOFF PASS"
groute-T27,kaslo_rda,global route,,,,-289.2,-3750,-18.3,8623,,,"build of 9c92b54 (make signoff --record): ECO sizing of critical paths, slew pass on the constant test-control nets, the one buffer on every port held, scan_in[16] at the west end of partition 1's span"
route-T27,kaslo_rda,detailed route,,,,,,,,334,,"build of 9c92b54: 188 shorts on M7 among 334 violations"
eco-T27,kaslo_rda,ECO,,,,,,,,95,,"builds of 9c92b54 and c5b0ae6: reroute rounds 403, 256, 104, 126 (stopped at the rise), then with the rounds going on 84, 53, 75, 95 nets; extraction stopped on the shorts left in the band between x = 400 and 600 um; with REROUTE_ROUNDS=14 on a copy the ninth round found 1,015; no sign-off"
groute-T27a,kaslo_rda,global route,,,,-240.3,-20979,-12.6,14316,,,"trial on T27's clock-tree database: M7 capacity halved within 1 um of each partition's north edge; overflow 7,135 before the repair on global routes (T27: 4,755)"
route-T27a,kaslo_rda,detailed route,,,,,,,,395,,"trial T27a routed in detail: 395 violations (T27: 334)"
groute-T27b,kaslo_rda,global route,,,,,,,27056,,,"trial on T27's clock-tree database: M6 and M7 at a fifth of their capacity within 1.2 um of the partitions' north edge; global routing failed (GRT-0116)"
groute-T27c,kaslo_rda,global route,,,,,,,33559,,,"trial on T27's clock-tree database: M7 blocked within 0.6 um of the partitions' north edge; global routing failed (GRT-0116)"
route-T27d,kaslo_rda,detailed route,,,,,,,,79,,"trial on T27's routed database: the 403 marked nets and 4,712 nets with a wire within 1 um of a marker ripped up and routed again; 334 violations to 79"
route-T27e,kaslo_rda,detailed route,,,,,,,,118,,"trial on T27d's layout: the 119 marked nets and 7,154 whose wiring's bounding box lies within 1 um of a marker routed again; 79 violations to 118"
route-T27f,kaslo_rda,detailed route,,,,,,,,0,,"trial on T27d's layout: the 119 marked nets alone routed again; 79 violations to none"
eco-T28,kaslo_rda,ECO,,,,-28.1,,-26.1,,0,,"build of af7a697 (make signoff --record, T27's stages to the clock tree): reroute rounds with every net within 1 um of a marker, 403, 71, 79, 79 marked nets and 4,780, 2,314, 2,691, 2,695 routed again, 334 violations to 50, 47, 54, none; routed repair from -64.9 ps setup and -55.3 ps hold to -44.8 and -26.8; the flow's final timing"
signoff-T28,kaslo_rda,sign-off,,,15254.4,-13.5,-17.4,-22.7,,0,,"build of af7a697: SIGNOFF FAIL, 26 passed; setup at SS on 2 endpoints (port 6's west register into bank 0), hold at FF on 25 endpoints in bank 2, 3 slew pins (worst 0.432 ns), port-register skew at FF 50.6 ps against 47.06; sdc and port buffers pass; partition SIGNOFF PASS"
eco-T27f,kaslo_rda,ECO,,,,10.5,0,15.0,,0,,"the ECO of af7a697 (its reroute rounds finding no marker) and the final stage on T27f's layout, outside the make flow: routed repair from +10.6 ps to +10.4 ps setup with hold +15.0 ps and no pin over a limit; the flow's final timing; sign-off not run"
signoff-M1,kaslo_rda,sign-off,67403,19141,14894.0,-15.5,,4.0,,0,,"build of 168933d (the frame controller and bridge mends, first form): SIGNOFF FAIL, 25 passed; crossings (raw hresetn into the bridge's HREADYOUT register), setup at SS on 2 endpoints (port 0's east register into bank 3), port-register skew 80.9 ps at SS; electrical passes"
final-M2,kaslo_rda,detailed route,,,,-188.4,,-132.3,,0,,"first build of f048449: the bridge's hclk reset into its core-side synchronizer had no bound and was timed as a core_clk path with no common period, with bank 0 at -148 ps behind it; stopped before sign-off"
groute-M3,kaslo_rda,global route,,,,-221.1,,,8436,,,"build of b7895ac (make signoff --record from an empty build folder): hclk reset crossing bounded at 800 ps"
final-M3,kaslo_rda,detailed route,,,14983.8,14.6,0,15.0,,0,,"build of b7895ac: 62 violations after detailed routing, ECO reroute rounds 107, 124, 94 marked nets to none; routed repair from -4.2/-6.6 ps to +12.4/+14.8 ps; flow's final reading, extracted, SS and FF"
signoff-M3,kaslo_rda,sign-off,67367,19141,14983.8,8.5,0,12.1,,0,51.61,"build of b7895ac, top sign-off run again at 2d01ea6 on the same layout: SIGNOFF PASS, 29 passed; TT +112.0 ps, FF +163.2 ps; IR 0.63%; port-register skew 19.3 ps; the first run failed only on stale pending rows and hresetn's port budget"
signoff-M3,rda_port,sign-off,14527,3053,2393.7,25.6,0,10.1,,0,,"build of b7895ac: SIGNOFF PASS"

run,commit,netlist,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,design_area_um2,timing source
r0,803ddcf,16 walkers 67386 cells,placement,-23.0,-73.3,,,,18460,slow corner func with placement estimates
r1,803ddcf + tree and route settings,16 walkers 67386 cells,detailed route (fill stopped),25.5,0.0,10.9,611 tracks on 573 edges,3,19252,flow repair estimate at global route
r2,55d1edd,16 walkers 67386 cells,GDS and full sign-off,59.4,0.0,6.3,208 tracks on 202 edges,3,19110,sign-off: setup func SS and hold func FF extracted
r3,df91641,16 walkers 67386 cells,GDS,37.0,0.0,10.1,181 tracks on 176 edges,0,,flow repair estimate at global route
r4,74e2b6a,16 walkers 67386 cells,GDS,14.4,0.0,10.0,202 tracks on 195 edges,0,,flow repair estimate at global route
r5,5cb445d,16 walkers 67386 cells,GDS,20.2,0.0,10.0,173 tracks on 170 edges,0,18992,flow repair estimate at global route
r6,f3b3da7,10 walkers 54785 cells,GDS and full sign-off from a clean clone,63.3,0.0,8.4,149 tracks on 142 edges,0,17069,sign-off: setup func SS and hold func FF extracted
r7,1a572bb,10 walkers 55903 cells (RTL e111272 frozen),GDS with hold ECO and full sign-off from a clean clone,72.1,0.0,5.5,352 tracks on 343 edges,0,17177,sign-off: setup func SS and hold func FF extracted
r8,3d8c764,10 walkers 55616 cells (frozen outline),GDS with hold ECO and full sign-off from a clean clone: SIGNOFF PASS,48.0,0.0,7.3,31 tracks on 31 edges,0,17169,sign-off: setup func SS and hold func FF extracted
eco1,9011c76,ECO development on the base build before the splicer: 386 added 468 resized 303 moved,ECO rounds and sign-off groups timing logic layout,47.0,0.0,3.3,,0,,sign-off timing group on the ECO database
eco2,7a626cf,ECO development on the base with the splicer: 44 added 107 resized 172 moved,ECO rounds,2.4,0.0,8.2,,0,,ECO scripts own timing with derates on extraction
r9,9ef72a6,10 walkers 59893 cells with the splicer (netlist freeze of the base revision),GDS with hold ECO and full sign-off from a clean clone: SIGNOFF PASS; starting utilization 50.47% listed open,66.9,0.0,4.5,377 tracks on 367 edges,0,18127,sign-off: setup func SS and hold func FF extracted
eco3,9ef72a6,ECO revision of r9: 139 cells added 116 resized 147 moved,ECO on the routed base with full sign-off: SIGNOFF PASS,37.6,0.0,4.4,,0,18139,sign-off: setup func SS and hold func FF extracted with the ECO budgets
rel1,72e1711,10 walkers 59893 cells (netlist of the freeze at 9ef72a6),make signoff with --release from a clean clone: SIGNOFF PASS at release; layout byte-identical to r9,66.9,0.0,4.5,377 tracks on 367 edges,0,18127,sign-off release run: setup func SS and hold func FF extracted
rel1_eco,72e1711,ECO revision of rel1 (byte-identical to eco3),the same make signoff: ECO configuration in SIGNOFF PASS at release with its planted fault caught,37.6,0.0,4.4,,0,18139,sign-off release run: setup func SS and hold func FF extracted with the ECO budgets
r10,beea2ab,10 walkers 64936 cells with inner splices (RTL of 646bdf6),make signoff with --record from a clean clone: SIGNOFF PASS; netlist freeze,40.1,0.0,3.3,2492 tracks on 2371 edges,0,19032,sign-off: setup func SS and hold func FF extracted
r10_eco,beea2ab,ECO revision of r10: 130 cells added 111 resized 160 moved,the same make signoff: ECO configuration in SIGNOFF PASS with its planted fault caught,19.8,0.0,3.0,,0,19045,sign-off: setup func SS and hold func FF extracted with the ECO budgets
r11,7f4519b,10 walkers 69106 cells with the append tail filter (RTL of 16bdf49),make signoff with --record from a clean clone: both configurations FAIL electrical port_buffers on scan_in[7] (unbuffered scan input from the stitching script),49.4,0.0,6.5,,0,,sign-off: setup func SS and hold func FF extracted (not used)
r12,23dec6c,10 walkers 69106 cells with the append tail filter (RTL of 16bdf49),make signoff with --record from a clean clone: SIGNOFF PASS; netlist freeze,66.3,0.0,9.4,2424 tracks on 2282 edges,0,,sign-off: setup func SS and hold func FF extracted
r12_eco,23dec6c,ECO revision of r12: 111 cells added 93 resized 159 moved,the same make signoff: ECO configuration in SIGNOFF PASS with its planted fault caught,29.1,0.0,8.7,,0,,sign-off: setup func SS and hold func FF extracted with the ECO budgets
rel2,7185213,10 walkers 69106 cells (netlist of the freeze at 23dec6c),make signoff with --release from a clean clone: SIGNOFF PASS at release; views and pictures byte-identical to r12,66.3,0.0,9.4,2424 tracks on 2282 edges,0,,sign-off release run: setup func SS and hold func FF extracted
rel2_eco,7185213,ECO revision of rel2: 111 cells added 93 resized 159 moved,the same make signoff: ECO configuration in SIGNOFF PASS at release with its planted fault caught,29.1,0.0,8.7,,0,,sign-off release run: setup func SS and hold func FF extracted with the ECO budgets
r13_xp,5870690 + fractional-drive cells in synthesis,10 walkers 69531 cells (RTL of 16bdf49),detailed route (trial of the cell list),48.0,0.0,,,0,18764,flow repair estimate at global route (placement -27.8 ps)
r13,e5871d2,10 walkers 61243 cells after the area recovery: 48.13% starting utilization,make signoff with --record from a clean clone: SIGNOFF PASS; netlist freeze,111.9,0.0,4.2,2700 tracks on 2494 edges,0,,sign-off: setup func SS and hold func FF extracted
r13_eco,e5871d2,ECO revision of r13: 94 cells added 96 resized 144 moved,the same make signoff: ECO configuration in SIGNOFF PASS with its planted fault caught,16.7,0.0,4.9,,0,,sign-off: setup func SS and hold func FF extracted with the ECO budgets
rel3,d04176c,10 walkers 61243 cells (netlist of the freeze at e5871d2),make signoff with --release from a clean clone: SIGNOFF PASS at release; views and pictures byte-identical to r13,111.9,0.0,4.2,2700 tracks on 2494 edges,0,,sign-off release run: setup func SS and hold func FF extracted
rel3_eco,d04176c,ECO revision of rel3: 94 cells added 96 resized 144 moved,the same make signoff: ECO configuration in SIGNOFF PASS at release with its planted fault caught,16.7,0.0,4.9,,0,,sign-off release run: setup func SS and hold func FF extracted with the ECO budgets
r14,633d971,10 walkers 61790 cells (splicer claim back-pressure; netlist frozen at 767cdbf): 48.19% starting utilization,make signoff with --record from a clean clone: every check but rebuilt passed (views of r13 still committed); own checks pass after 8f44b51,71.5,0.0,11.1,2015 tracks on 1799 edges,0,,sign-off: setup func SS and hold func FF extracted
r14_eco,633d971,ECO revision of r14: 64 cells added 107 resized 151 moved,the same make signoff: ECO configuration passed every check but rebuilt with its planted fault caught,28.1,0.0,11.0,,0,,sign-off: setup func SS and hold func FF extracted with the ECO budgets
rel4,07fda04,10 walkers 61790 cells (netlist of the freeze at 767cdbf): 50.89% starting utilization counted after the scan swap,make signoff with --release from a clean clone: SIGNOFF PASS at release; views and pictures byte-identical to r14,71.5,0.0,11.1,2015 tracks on 1799 edges,0,,sign-off release run: setup func SS and hold func FF extracted
rel4_eco,07fda04,ECO revision of rel4: 64 cells added 107 resized 151 moved,the same make signoff: ECO configuration in SIGNOFF PASS at release with its planted fault caught,28.1,0.0,11.0,,0,,sign-off release run: setup func SS and hold func FF extracted with the ECO budgets
r15,514853c,10 walkers 62430 cells (netlist frozen at 7ed1489): 51.30% starting utilization after the scan swap,make signoff with --record from a clean clone: base SIGNOFF PASS; ECO passed every check up to goals; ECO faults and own checks stopped after a walker fault was found (mended in 24be1dc),69.9,0.0,10.3,2014 tracks on 1907 edges,0,,sign-off: setup func SS and hold func FF extracted
r16,68b946c,10 walkers 62278 cells (netlist frozen at 24be1dc: walker snapshot mend): 51.27% starting utilization after the scan swap,make signoff with --record from a clean clone: base SIGNOFF PASS; own checks of both revisions pass,105.5,0.0,9.6,1616 tracks on 1562 edges,0,,sign-off: setup func SS and hold func FF extracted
r16_eco,68b946c,ECO revision of r16: 82 cells added 126 resized in its rounds,the same make signoff: ECO configuration passed every check up to goals,29.9,0.0,10.6,,0,,worst slack of the sign-off timing reports at SS and FF with the ECO budgets
r17,777952e,10 walkers 62278 cells (netlist frozen at 24be1dc; layout byte-identical to r16): 51.27% starting utilization after the scan swap,make signoff with --record from a clean clone: base SIGNOFF PASS; own checks of both revisions pass; figures recorded in runs/signoff.csv,105.5,0.0,9.6,1616 tracks on 1562 edges,0,,sign-off: setup func SS and hold func FF extracted
r17_eco,777952e,ECO revision of r17: 82 cells added 126 resized in its rounds; changed share 0.47%,the same make signoff: ECO configuration SIGNOFF PASS with its faults check,29.9,0.0,10.6,,0,,worst slack of the sign-off timing reports at SS and FF with the ECO budgets
rel5,d0fe085,10 walkers 62278 cells (netlist frozen at 24be1dc; layout byte-identical to r16 and r17): 51.27% starting utilization after the scan swap,make signoff with --release from a clean clone: base SIGNOFF PASS; own checks pass with the utilization listed,105.5,0.0,9.6,1616 tracks on 1562 edges,0,,sign-off: setup func SS and hold func FF extracted
rel5_eco,d0fe085,ECO revision of rel5: changed share 0.47%,the same make signoff: ECO configuration SIGNOFF PASS at release with its faults check,29.9,0.0,10.6,,0,,sign-off: setup func SS and hold func FF extracted with the ECO budgets
r18,7db6867,10 walkers 72221 cells (RTL of 03d0a3e with the tail table and held read ahead): 56.55% starting utilization after the scan swap,make signoff with --record from a clean clone: base SIGNOFF FAIL on routing (4 M2 markers left by the hold ECO's route); own checks pass; figures recorded in runs/signoff.csv,98.8,0.0,10.2,,4,,sign-off: setup func SS and hold func FF extracted
r18_eco,7db6867,ECO revision of r18 in three rounds: 401 instances changed; changed share 0.45%,the same make signoff: ECO configuration SIGNOFF FAIL on the same routing markers; faults check passed,43.0,0.0,11.1,,4,,sign-off: setup func SS and hold func FF extracted with the ECO budgets
r19,872ecf6,10 walkers 62614 cells (RTL of a17571c: tails in the bucket rows; chain limit; compactor ranks): 51.21% starting utilization after the scan swap,make signoff with --record from a clean clone: base SIGNOFF PASS; own checks pass with the utilization listed; figures recorded in runs/signoff.csv,55.0,0.0,11.0,1849 tracks on 1777 edges (all with free tracks),0,17828,sign-off: setup func SS and hold func FF extracted
r19_eco,872ecf6,ECO revision of r19 in three rounds: 427 instances changed; changed share 0.56%,the same make signoff: ECO configuration SIGNOFF PASS with its faults check,14.8,0.0,11.0,,0,,sign-off: setup func SS and hold func FF extracted with the ECO budgets
rel6,ed8fee4,10 walkers 62614 cells (RTL of a17571c; layout byte-identical to r19): 51.21% starting utilization after the scan swap,make signoff with --release from a clean clone: base SIGNOFF PASS at release; own checks pass with the utilization listed,55.0,0.0,11.0,1849 tracks on 1777 edges (all with free tracks),0,17828,sign-off release run: setup func SS and hold func FF extracted
rel6_eco,ed8fee4,ECO revision of rel6: changed share 0.56%,the same make signoff: ECO configuration SIGNOFF PASS at release with its faults check,14.8,0.0,11.0,,0,,sign-off: setup func SS and hold func FF extracted with the ECO budgets

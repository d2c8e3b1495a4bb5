run,rtl,stage reached,clk_core WNS (ps),clk_core TNS (ps),clk_ctrl WNS (ps),clk_ctrl TNS (ps),hold WNS (ps),global route overflow,DRC,cell area (um2),utilization (%),SLVT (%),record
r01,first landing,macro placement (failed),,,,,,,,2322,,,r01_column_seven.rst
r02,first landing,detailed placement,-204.3,-5783.5,-58.7,-422.3,1.5,not run,not routed,3063,51.9,6.6,r02_scan_enable.rst
r03,first landing,detailed placement,42.0,0.0,125.9,0.0,1.5,not run,not routed,3090,51.9,5.6,r02_scan_enable.rst
r04,first landing,detailed placement,76.8,0.0,88.4,0.0,1.5,0,not routed,3099,51.9,6.7,r04_placed.rst
r05,101f01c,clock tree (stock builder; SRAM pins hung by hand),-191.8,-2563.9,not measured,not measured,5.0,not run,not routed,not measured,52.2,not measured,r05_clock_tree.rst
r06,101f01c,clock tree (SRAMs as sinks; clk_ctrl balanced; scan_out false path),26.4,0.0,69.9,0.0,6.9,not run,not routed,3151,52.0,7.3,r06_scan_out_path.rst
r07,101f01c,final DEF and GDS (first route),27.7,0.0,162.5,0.0,-16.3,0,200 before the via fix; 0 after,3177,52.1,5.7,r07_first_route.rst
r08,101f01c,final DEF and GDS,76.0,0.0,165.4,0.0,6.9,0,0,3193,52.1,6.7,r08_routed.rst
r09,7025afb,whole sign-off run,79.7,0.0,165.4,0.0,6.9,0,0,3193,52.1,6.7,r09_first_signoff.rst
r10,f0b4a76,final GDS and eight sign-off checks (hold fails),54.8,0.0,131.1,0.0,-1.8,0,0,3219,52.2,6.3,r10_power_grid.rst
r11,6bb559a,final GDS and eleven sign-off checks (all pass),82.2,0.0,149.6,0.0,12.0,0,0,3240,52.2,7.9,r10_power_grid.rst
r12,6bb559a,whole sign-off run: SIGNOFF PASS,82.2,0.0,149.6,0.0,12.0,0,0,3240,52.2,7.9,r12_signoff_pass.rst
r13,6e8d7b0,final GDS and six sign-off checks (all pass),86.3,0.0,141.8,0.0,10.9,0,0,3239,52.2,8.3,r13_clock_rule.rst
r14,6bb559a,sign-off ir check at ten bump alignments on the r12 layout (the four allowed pass; grid unchanged),not run,not run,not run,not run,not run,not run,not run,not run,not run,not run,r14_bump_alignment.rst
r15,fb2949a (A1 patch),A1 metal change on the r12 layout and A1 sign-off (frozen M1 and bench fail),82.2,0.0,149.6,0.0,12.0,not run,0,3240,52.2,7.9,r15_a1_eco.rst
r16,ed2c874,A0 whole sign-off run with the clock rule: SIGNOFF PASS,86.3,0.0,141.8,0.0,10.9,1 (M3),0,3239,52.2,8.3,r16_a0_closure.rst
r17,ed2c874 (A1 patch),A1 whole sign-off run on the r16 layout: SIGNOFF PASS,86.3,0.0,141.8,0.0,10.6,not run,0,3239,52.2,8.3,r17_a1_signoff.rst
r18,8a2d2cd,sign-off power and ir on the r16 layout at B0's clocks and SRAM figures (VSS 3.27%: fails),not run,not run,not run,not run,not run,not run,not run,not run,not run,not run,r18_b0_drop.rst
r19,b0eedec (B0: A1 RTL),B0 by the released flow at 0.833 ns through detailed route,10.4,0.0,22.5,0.0,8.3,13 after repair (resolved),0,not read,52.4,9.5,r19_b0_released_flow.rst
r20,b0eedec (B0: counts apart and as a tree),B0 through detailed route,48.3,0.0,60.3,0.0,9.3,1,0,not read,not read,5.5,r20_b0_counts_and_gates.rst
r21,b0eedec (B0: r20 and SRAM clock gates),B0 through detailed route and sign-off (power and ir stopped on the configuration; ir alone passes at 1.92%),18.8,0.0,22.4,0.0,18.6,1,0,3481,not read,6.2,r20_b0_counts_and_gates.rst
r22,b0eedec (B0: as r21),B0 through detailed route at hold margin 20 ps,12.1,0.0,31.1,0.0,10.3,1,0,not read,not read,6.9,r20_b0_counts_and_gates.rst
r23,b0eedec (B0: early enable of the bank gates),B0 through detailed route,23.9,0.0,51.9,0.0,0.4,1,0,not read,not read,5.9,r20_b0_counts_and_gates.rst
r24,2724b2f,B0 through detailed route at hold margin 25 ps,44.4,0.0,53.7,0.0,11.2,0,0,not read,53.0,10.1,r20_b0_counts_and_gates.rst
r25,b0eedec (B0: as r23),B0 through detailed route at hold margin 30 ps,26.0,0.0,12.5,0.0,10.1,not read,not read,not read,not read,not read,r20_b0_counts_and_gates.rst
r26,a5da77b,B0 whole sign-off run: SIGNOFF PASS,49.3,0.0,49.3,0.0,14.8,0,0,3395,53.0,10.1,r26_b0_signoff.rst
r27,5e9e94f (C0 first floorplan; platform layer values),C0 to GDS; power and ir at four alignments; sign-off stopped after 17 checks,46.6,0.0,106.6,0.0,9.3,2,0,3349,62.2,1.8,r27_c0_floorplan.rst
r28,93cd6c2 (C0 with fitted layer values),C0 whole sign-off run: SIGNOFF PASS,68.4,0.0,113.2,0.0,17.5,1,0,3355,62.2,1.6,r28_c0_signoff.rst
r29,D0 RTL draft (first D0 floorplan; C0's layer values; no skew bound),D0 to GDS; clock-tree check,47.2,0.0,80.1,0.0,20.0,5,0,3571,52.3,6.0,r29_d0_floorplan.rst
r30,D0 RTL draft (skew bound 40 ps),D0 to GDS; power and ir at four alignments and four moves,57.0,0.0,95.0,0.0,20.0,3,0,3571,52.2,6.0,r29_d0_floorplan.rst
r32,3eaea0c (D0 with its fitted layer values),D0 to GDS; clock-tree check (insertion over 350 ps),54.7,0.0,99.2,0.0,20.0,0 (58 before the last iteration),0,3570,52.3,5.0,r29_d0_floorplan.rst
r33,3eaea0c (flow of 873ab47; clock buffers every 100 um),D0 whole sign-off run: SIGNOFF PASS,90.0,0.0,117.5,0.0,13.1,0 (101 before the last iteration),0,3560,52.2,5.6,r33_d0_signoff.rst
r34,3eaea0c (the r33 layout; nothing built),D1 readiness read on the r33 layout: D-input slack; spares within reach; usage; overflow trials; clock segments,90.0,0.0,118.6,0.0,13.5,0,not run,3560,52.2,5.6,r34_d1_readiness.rst
r35,2570923 (D1 patch; flow of commit 88d67f8),D1 metal change on the r33 layout and D1 whole sign-off: SIGNOFF PASS,90.0,0.0,111.6 (flow extraction),0.0,13.7,0 (incremental route of the change),0,3560,52.2,5.6,r35_d1_change.rst
r36,2570923 (D1 patch; the r35 layout; bench of commit 587d633),D1 hardening: equivalence self-test times and its held write channel; model reset edge and two faults; D1 sign-off again: SIGNOFF PASS; drop at the other alignments and moves,90.0,0.0,111.6 (flow extraction),0.0,13.7,0 (the r35 layout),0,3560,52.2,5.6,r36_d1_hardening.rst
r37,a65cc44 (all six layouts from an empty build folder),whole sign-off of release 1.4.1: SIGNOFF PASS for A0 A1 B0 C0 D0 D1; 0 steps failed; final DEFs byte-identical to release 1.4,90.0 (D1),0.0,111.6 (D1 flow extraction),0.0,13.7 (D1),0 (D1),0,3560 (D1),52.2 (D1),5.6 (D1),r37_release_1_4_1.rst
r38,8cdd996 (all six layouts from an empty build folder on a new machine; A1 frozen exception at 60f72f7; spread estimate at 0c4c7fa),whole sign-off: SIGNOFF PASS for A0 A1 B0 C0 D0 D1 and final DEFs byte-identical to release 1.4; A1 sign-off with its frozen exception by name: SIGNOFF PASS; SRAM spread estimate: worst node read at SS -73.0 ps (C0) to -5.9 ps (D0 and D1) with the macros scaled,90.0 (D1),0.0,111.6 (D1 flow extraction),0.0,13.7 (D1),0 (D1),0,3560 (D1),52.2 (D1),5.6 (D1),r38_sram_spread.rst

run,commit,planes,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cells,area_um2,record
1,64f1838,4,place,-50.6,-11.8,-6,none,,59423,36331,r01_sizing.rst
2,0e803f0,5,final,+6.2,0,-4.2 (shift),none,3,73939,62784,r02_first_signoff.rst
3,282ffd2,5,final,-25.7,-0.135,+9.7,none,0,72895,62833,r03_freeze_signoff.rst
4,63d9be4,5,final,+12.3,0,+10.9,none,0,72895,62833,r04_signoff.rst
5,e41b759,5,final,-22.8,-0.040,+10.7,none,0,72895,62833,r05_signoff.rst
6,22270c9,5,final,+58.3,0,+8.7,none,,73727,62833,r06_fetch_register.rst
7,d49283b,5,final,+64.1,0,+9.1,none,,73727,62833,r07_south_row_mirrored.rst
8,0041510,5,final,+57.0,0,+8.9,none,,73727,62833,r08_routed_timing.rst
9,ef2ee73,5,final,+11.3,0,+10.2,none,0,73707,62833,r09_closing.rst
10,56bab64,5,final,+11.3,0,+10.2,none,0,73707,62833,r10_release.rst
11,4c82d50,5,eco1 final,+11.3,0,+10.2,none,0,73898,62833,r11_eco1.rst
12,7227597,5,eco1 final,+11.3,0,+10.2,none,0,73898,62833,r12_release.rst
13,56449ab,5,release 1.0 hold diagnosis,+11.3,0,+10.2,none,0,73707,62833,r13_hold_buffers.rst
14,f6eed02,5,eco2 final,+11.4,0,+10.2,none,0,73898,62833,r14_eco2.rst
15,54c8d3d,5,eco3 final,+11.4,0,+10.2,none,0,73624,62833,r15_eco3.rst
16,8c103fc,5,eco3 final (release 1.3),+11.4,0,+10.2,none,0,73624,62833,r16_release.rst
17,94699f7,5,release 1.3 power breakdown,+11.4,0,+10.2,none,0,73644,62833,r17_power_r13.rst
18,a689381,5,rev2 RTL on the release 1.x flow,+2.6,0,+10.2,none,,67311,62833,r18_gating_trial.rst
19,72a43bd,5,rev2 flow trials (final),+41.7,0,+10.4,none,0,67291,62833,r19_rev2_flow.rst
20,9ca1608,5,rev2 final (release 2.0),+41.1,0,+10.4,none,0,67291,62833,r20_release.rst
21,af6708d,5,rev2 views on a new model grid (release 2.0.1),+41.1,0,+10.4,none,0,67291,62833,r21_model_grid.rst
22,02cb282,5,clean make signoff of all five releases (release 2.0.1),+41.1,0,+10.4,none,0,67291,62833,r22_release.rst
23,79056e8,5,release 2.0.1 timed at 0.625 ns (rev3 constraints),-47.4,-22.1,,none,,67291,62833,r23_reading_0625.rst
24,f224030,5,rev3 RTL trials to placement and routing (trial 10 routed),-12.4,,,none,,67131,62833,r24_rtl_trials.rst
25,b344bc4,5,rev3 final (release 3.0 settings),+6.0,0,+6.1,none,0,65842,62833,r25_rev3_layout.rst
26,8f043a6,5,rev3 sign-off with views (SIGNOFF PASS),+6.5,0,+5.7,none,0,65822,62833,r26_rev3_signoff.rst
27,95973e7,5,clean make signoff of six releases (stopped after two sign-offs),,,,none,,,62833,r27_release_partial.rst
28,24c4790,5,ECO 4 on releases 1.3 and 2.0.1 (releases 1.4 and 2.0.2; flow timing of the first stage run),+11.1,0,+10.2,none,0,,62833,r28_eco4.rst
29,5926d04,5,release 3.0 laid out again with ECO 4's change (sign-off FAIL: constrained only),+27.5,0,+6.0,none,0,67800,62833,r29_rev3_relayout.rst
30,65c22c0,5,presetn bounded; release 3.0 laid out again with a setup ECO stage; SIGNOFF PASS of 1.4 2.0.2 and 3.0 on the working build,+2.7,0,+5.8,none,0,,62833,r30_presetn_bound.rst
31,0559f74,5,clean make signoff of all eight releases (releases 1.4 2.0.2 and 3.0; figures of 3.0),+2.7,0,+5.8,none,0,,62833,r31_release.rst

run,date,commit,level,stage,wns_ns,tns_ns,worst_hold_ns,overflow,drc,cell_area_um2,utilization_pct,cells,power_mw,power_ref_mw,hold_fast_ns,skew_ns,insertion_ns
site-r1,2026-12-23,uncommitted,stx_site,3_3_place_gp,,,,,,337455,51.7,19984,,,,,
site-r2,2026-12-23,uncommitted,stx_site,3_6_place_repair_timing,-1.004,-717.0,0.001,,,375855,57.2,23966,,,,,
site-r3,2026-12-23,uncommitted,stx_site,3_6_place_repair_timing,-1.070,-149.8,-0.004,51265,,392210,58.3,23323,,,,,
site-r4,2026-12-23,uncommitted,stx_site,3_6_place_repair_timing,-0.220,-1.81,-0.001,,,392124,58.3,23182,,,,,
top-r1,2026-12-23,uncommitted,alanya_stx,2_4_floorplan_pdn,,,,,,,,,,,,,
top-r2,2026-12-23,uncommitted,alanya_stx,3_6_place_repair_timing,-18.862,-25975.9,-18.031,,,,,,,,,,
top-r3,2026-12-23,uncommitted,alanya_stx,3_6_place_repair_timing,-0.356,-0.52,0.136,,,562326,68.1,27443,,,,,
top-r4,2026-12-23,uncommitted,alanya_stx,3_6_place_repair_timing,-0.351,-0.51,0.136,,,559260,67.7,27335,,,,,
r5,2026-12-23,628e782,stx_site,3_6_place_repair_timing,-0.62,-6.28,,,,,,19623,,,,,
r5,2026-12-23,628e782,alanya_stx,3_6_place_repair_timing,-0.89,-0.95,,,,,,19037,,,,,
r6,2026-12-23,3701b9d,stx_site,3_6_place_repair_timing,-0.47,-2.75,,,,,,19695,,,,,
r6,2026-12-23,3701b9d,alanya_stx,3_6_place_repair_timing,-0.02,-0.02,,,,,,19037,,,,,
r7,2026-12-23,ba3d75f,stx_site,3_6_place_repair_timing,-0.01,-0.02,,,,,,20010,,,,,
r7,2026-12-23,ba3d75f,alanya_stx,3_6_place_repair_timing,0.01,0.00,,,,,,19037,,,,,
r8,2026-12-24,1b162fc,stx_site,4_1_cts/5_1_grt,-0.16,-0.31,0.21,0,,428461,60.8,19666,,,,,
r8,2026-12-24,1b162fc,alanya_stx,4_1_cts/5_1_grt,-0.03,-0.05,0.25,0,,505503,61.2,19037,,,,,
r9,2026-12-24,4f6f2c6,stx_site,5_2_route (stopped after 9 iterations),,,,0,4723,,,19666,,,,,
r9,2026-12-24,1a7c109,alanya_stx,eco 6_final,-0.756,-8.324,0.068,0,0,508790,61.3,19037,,,,,
r10,2026-12-24,6bbed64,stx_site,6_final (no ECO),-0.41,-10.89,0.13,0,0,,,,,,,,
r10,2026-12-24,6bbed64,alanya_stx,5_route,,,,0,0,,,,,,,,
r11,2026-12-24,1aede8f,stx_site,6_final (before ECO; sign-off extraction),-0.061,-0.061,0.063,0,0,432410,,,,,,,
r11,2026-12-24,1aede8f,alanya_stx,6_final (before ECO; sign-off on clock-tree-stage views),-0.280,-0.280,,0,0,,,,,,,,
r12,2026-12-24,2eef89e,stx_site,6_final eco (port net names; no repair round; recorded sign-off),-0.061,-0.061,0.063,0,0,432410,58.2,,,,,,
r12,2026-12-24,d99b05c,alanya_stx,6_final eco (final abstract; no repair round; recorded sign-off),-0.280,-0.280,0.033,0,0,515781,62.4,,,,,,
r13,2026-12-25,a9a41ba,stx_site,5_1_grt (flow estimate),-0.15,,0.08,0,,,,,,,,,
r13,2026-12-25,a9a41ba,alanya_stx,5_1_grt (flow estimate),-0.11,,0.08,0,,,,,,,,,
r13,2026-12-25,37b2656,stx_site,6_final eco (no repair round; recorded sign-off),-0.202,-0.654,0.066,0,1,439713,58.7,26078,,,,,
r13,2026-12-25,37b2656,alanya_stx,6_final eco (partition's final views; partial sign-off without drc and lvs),0.146,0.000,0.041,0,0,504840,61.1,27032,,,,,
r14,2026-12-25,01e52af,stx_site,6_final eco (one repair round and diode step on run r13's routed partition; recorded sign-off),0.065,0.000,0.069,0,0,439493,58.7,26040,,,,,
r14,2026-12-25,ea81b32,alanya_stx,6_final eco (trunk and diode steps on run r13's routed top; recorded sign-off),0.146,0.000,0.045,0,0,504868,61.1,27041,,,,,
t15,2026-12-25,6ac1208,alanya_stx,5_route (top rebuilt from its floorplan with the committed flow; global-route estimate; ECO stage stopped in the diode step),-0.11,,0.08,0,0,,,,,,,,
t17,2026-12-25,3b8b2b0,alanya_stx,5_1_grt (diodes beside the gates that the partitions drive; trial t15's clock tree; global-route estimate; stopped at detailed routing),-0.09,,0.08,0,,,,,,,,,
t18,2026-12-25,3b8b2b0,alanya_stx,6_final eco (release run's routed top finished and through the ECO stage with run r14's partition; stricter antenna deck 2 signal gates above 220),,,,0,0,,,,,,,,
r15,2026-12-25,3b8b2b0,stx_site,6_final eco (release run from a clean checkout; recorded sign-off PASS),0.065,0.000,0.069,0,0,439493,58.7,26040,,,,,
r15,2026-12-25,3b8b2b0,alanya_stx,6_final eco (release run from a clean checkout; recorded sign-off FAIL on drc TM1.a at 3 places),0.175,0.000,0.054,0,9,514041,62.2,28697,,,,,
t19,2026-12-25,eff7cfd,alanya_stx,6_final eco (release run r16's routed top finished and through the ECO stage with run r15's partition; DEF identical to the release's; stricter antenna deck 2 signal gates above 220; signoff drc stopped unfinished),,,,0,0,,,,,,,,
r16,2026-12-25,eff7cfd,stx_site,6_final eco (release run 1.0 from a clean checkout; recorded sign-off PASS; --release PASS),0.065,0.000,0.069,0,0,439493,58.7,26040,,,,,
r16,2026-12-26,eff7cfd,alanya_stx,6_final eco (release run 1.0 from a clean checkout; recorded sign-off PASS on the sign-off stage's second pass; --release PASS),0.175,0.000,0.054,0,0,514041,62.2,28697,,,,,
t20,2026-12-26,f627a6b,alanya_stx,6_final eco (scratch copy of the build's routed top through fill and final report and the ECO stage with the partition's clock-tree views; 4 threads),,,,0,0,,,,,,,,
t21,2026-12-26,f627a6b,alanya_stx,6_1_fill eco1 (antenna ECO on t20: 2 Metal2 jumpers of 1.92 um; check_drc 0 markers in both boxes; frozen PASS with nets_rerouted 2),,,,,0,,,,,,,,
t22,2026-12-26,9c834bc,alanya_stx,6_final eco1 (antenna ECO on the build's release 1.0 top: 2 Metal2 jumpers; check_drc 0 markers; stricter deck PASS with output1015 and output1380 not named (721.5 and 346.1 before) and 6 places between 200 and 220),,,,,0,,,,,,,,
t23,2026-12-26,9c834bc,alanya_stx,6_final eco1 (signoff --only: 25 checks PASS with frozen and lvs and levels; drc and bench and gatesim and mutants not run; goals error on the bench figure),0.175,0.000,0.054,,0,5.1404e+05,,28693,,,,,
r17,2026-12-26,49fd3d7,stx_site,6_final eco (release run 1.1 from a clean checkout; recorded sign-off PASS with run r16's figures; --release PASS),0.065,,0.069,0,0,439493,58.7,26040,,,,,
r17,2026-12-27,49fd3d7,alanya_stx,6_final eco1 (release run 1.1; antenna ECO 2 Metal2 jumpers; recorded sign-off PASS on the sign-off stage's second pass; --release PASS),0.175,,0.054,0,0,514041,62.2,28697,,,,,
r17-power,2026-12-27,94f584f,stx_site,6_final eco (sign-off power of release 1.1 broken down by unit and kind),0.065,,,,,439493,,26040,53.48,,,,
r17-power,2026-12-27,94f584f,alanya_stx,6_final eco1 (sign-off power of release 1.1 broken down; own share 29.99 mW),0.175,,,,,514041,,28697,243.92,,,,
r17-cts,2026-12-27,94f584f,stx_site,4_cts (release 1.1 at the clock-tree stage; stage power estimate),-1.745,,,,,419143,,24655,49.94,49.94,0.062,0.333,1.367
r17-cts,2026-12-27,94f584f,alanya_stx,"4_cts (release 1.1 at the clock-tree stage; own share, stage power estimate)",-0.508,,,,,488378,,24695,27.99,27.99,0.042,0.147,2.727
t25a,2026-12-27,fab67f7,stx_site,4_cts (tree of buf_4 leaves and buf_8 above; from r17 placement),-1.813,,,,,400881,,24685,39.64,49.94,0.032,0.424,1.457
t25b,2026-12-27,fab67f7,stx_site,4_cts (tree of buf_8 leaves and buf_16 above; from r17 placement),-1.807,,,,,408841,,24667,44.54,49.94,0.057,0.333,1.367
t25c,2026-12-27,fab67f7,stx_site,4_cts (t25a without dummy loads),-1.818,,,,,398087,,24439,38.63,49.94,0.030,0.426,1.457
t27,2026-12-27,56aa384,stx_site,4_cts (t25c with the reorder buffer written only where the read differs; from synthesis),-0.167,,,,,398803,,24496,36.71,49.94,0.015,0.401,1.457
t26a,2026-12-27,fab67f7,alanya_stx,4_cts (register trees of buf_4 leaves and buf_8 above; release 1.1 RTL; own share),-0.547,,,,,465410,,24732,21.23,27.99,0.074,0.288,2.735
t26b,2026-12-27,56aa384,alanya_stx,4_cts (t26a with the fail merger clock gates; own share),0.101,,,,,437570,,20764,11.21,27.99,0.047,0.227,2.665
t26c,2026-12-27,2dd8fe2,alanya_stx,4_cts (t26b with buf_8 leaves and buf_16 above; own share),0.077,,,,,460166,,20784,13.10,27.99,0.043,0.182,2.749
t28,2026-12-27,56aa384,stx_site,5_1_grt (t27 continued at 8 threads; GRT-0116 with 38 gcells over at the spine; 914 spine repeaters),,,,38,,,,,,,,,
t29,2026-12-27,56aa384,stx_site,5_1_grt (t27 sources from an empty folder at 8 threads; the same 38 gcells as t28),,,,38,,,,,,,,,
t25c-grt,2026-12-27,fab67f7,stx_site,5_1_grt (t25c routed globally; 812 spine repeaters),,,,0,,,,,,,,,
t30,2026-12-27,eb3761c,stx_site,5_1_grt (release 1.1 RTL and the new tree from an empty folder at 8 threads; as t25c),,,,0,,,,,,,,,
t30,2026-12-27,eb3761c,stx_site,"6_final base (detailed route 2 h 22 min, 0 violations; sign-off power, slack and clocks before the ECO stage)",-0.297,,,,0,,,,42.12,53.48,0.072,0.308,1.581
t26c,2026-12-27,2dd8fe2,alanya_stx,"6_final base (against r17 partition views; detailed route 2 h 26 min, 0 violations; sign-off power before the ECO stage; own share)",,,,0,0,,,,14.96,30.00,,,
r18,2026-12-27,947b3e9,stx_site,"5_1_grt (release run of 1.2, empty folder, 8 threads)",,,,0,,,,,,,,,
r18,2026-12-27,f1109de,stx_site,"6_final eco (third start of the ECO stage, one round kept; signoff FAIL on slack alone)",-0.203,-0.695,0.073,0,0,418520,57.3,25836,42.12,53.48,0.073,0.310,1.591
r18,2026-12-27,8ce1854,alanya_stx,"5_route base (against the partition's clock-tree views; detailed route 2 h 20 min, 0 violations)",,,,0,0,,,,,,,,
t32,2026-12-27,f1109de,stx_site,"eco with two rounds (round 1 as r18's third start; round 2 stopped with EST-0104)",-0.203,-0.693,0.073,,0,,,,,,,,
t33,2026-12-27,f1109de,stx_site,"eco stage again on r18's partition ECO database (round stopped at its start with RSZ-0074)",-0.203,-0.695,0.073,,,,,,,,,,
r18,2026-12-27,f1109de,alanya_stx,"eco (trunk step left 6 shorts after 10 passes and 39.6 min; stage stopped)",,,,,6,,,,,,,,
t34,2026-12-27,5246c77,stx_site,"eco with ECO_SETUP_MARGIN 0.3 (400 nets rerouted; round taken back for u_retire/reorder_q[43] at 0.3103 pF against 0.3)",-0.017,-0.034,0.073,,0,,,,,,,,
r19,2026-12-27,b13cb0f,stx_site,"6_final eco (r18's routed partition; round sized 19 cells on the extracted wires, 148 nets rerouted, kept; signoff --record SIGNOFF PASS, 29 checks)",0.045,0.000,0.069,0,0,418588,57.3,25831,42.11,53.48,0.069,0.308,1.578
r19,2026-12-27,0ec1888,alanya_stx,"eco on r18's routed top (trunk step with retries: 6 violations after 10 passes, 20 after the first retry; stopped by hand)",,,,,20,,,,,,,,
r19,2026-12-27,aabbc9c,alanya_stx,"eco on r18's routed top (trunk step with the named nets' Metal5 guides moved out of the runs' rows: 17 violations after 10 passes; stopped by hand)",,,,,17,,,,,,,,
t41,2026-12-27,d35d27b,alanya_stx,"5_1_grt from r18's 4_cts with half of Metal5 held back over the trunk strip (other nets' Metal5 guides in the runs' rows 11.3 mm, was 29.8 mm)",,,,0,,,,,,,,,
r20,2026-12-27,d35d27b,alanya_stx,"5_route from r18's 4_cts with half of Metal5 held back over the trunk strip (detailed route 1 h 24 min; antenna repair 171, 22 and 3 diodes)",,,,0,0,,,,,,,,
r20,2026-12-28,d35d27b,alanya_stx,"eco (trunk step: 12 nets drawn, 75 other nets routed again to 0 violations at the first attempt in 49.4 min; 2 jumpers, 0 markers; not yet signed off)",,,,,0,,,,,,,,
r20,2026-12-28,c6c02e7,alanya_stx,"6_final eco (r20, no repair round; signoff --record SIGNOFF FAIL: slack, hold fast -0.063 ns on 11 endpoints; electrical, 2 pins at 302 fF; stricter antenna deck FAIL, SRAM input 238.5 on Metal3)",0.230,0.000,-0.063,0,0,494052,59.8,25244,182.62,243.92,-0.063,,
r21,2026-12-28,847341b,stx_site,"6_final eco (r18's routed partition; round as in r19; diodes on 2 SRAM inputs over the ratio with their own metal; signoff --record SIGNOFF PASS, 29 checks; --release PASS, 30)",0.045,0.000,0.069,0,0,418598,57.3,25833,42.11,53.48,0.069,,
r21,2026-12-28,146fc6d,alanya_stx,"eco on r20's routed top (trunk step 0 violations in 47.2 min; round: 20 hold buffers, 14 capacitance buffers, 114 nets rerouted, hold -0.064 to +0.036 ns, 1 capacitance pin left on a changed net)",0.234,0.000,0.036,,0,,,,,,0.036,,
r21,2026-12-28,1136b28,alanya_stx,"electrical step on the finished top (timer read the extraction in part: no pin named); signoff --only timing: electrical FAIL, value[18] Q 314 fF",0.236,0.000,0.035,,,,,,,,0.035,,
r21,2026-12-28,bc11e7a,alanya_stx,"6_final eco (round's database finished with the electrical step: value[18] to sg13g2_sdfrbpq_2, 6 nets rerouted; signoff --record SIGNOFF PASS, 30 checks; own scripts PASS)",0.236,0.000,0.035,0,0,494272,59.8,25204,182.62,243.92,0.035,0.655,3.655
r22,2026-12-28,09556ae,stx_site,"6_final eco (rebuilt from an empty build folder in passes; route 1 h 2 min, 0 violations; round as in r21; signoff --record SIGNOFF PASS, 29 checks, runs/signoff.csv unchanged)",0.045,0.000,0.069,0,0,418598,57.3,25833,42.11,53.48,0.069,,
r22,2026-12-28,09556ae,alanya_stx,"6_final eco (rebuilt from an empty build folder in passes; band held back before global routing, 0 overflow; route 1 h 17 min; ECO stage 70 min in one make; signoff --record SIGNOFF PASS, 30 checks, runs/signoff.csv unchanged; own scripts PASS)",0.236,0.000,0.035,0,0,494272,59.8,25204,182.62,243.92,0.035,0.655,3.655

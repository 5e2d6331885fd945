group,instances,mw,share_pct
"flip-flops, u_matcher, free-running",1696,10.090,24.0
SRAMs,5,9.078,21.6
clock tree buffers,614,8.810,20.9
"flip-flops, u_retire, free-running",511,2.904,6.9
"flip-flops, u_sequencer, free-running",466,2.842,6.7
"flip-flops, u_addr_gen, free-running",317,1.663,3.9
long-wire buffers (spine repeaters),812,1.397,3.3
repair buffers,1290,1.109,2.6
"fanout trees (reset, scan enable and controls)",2449,1.090,2.6
port buffers,828,0.932,2.2
"flip-flops, u_control, free-running",155,0.882,2.1
"logic, u_matcher (128-bit compare, queue and tag flags)",7090,0.456,1.1
hold buffers,515,0.223,0.5
"logic, u_sequencer",1530,0.188,0.4
"clock delay cells (band, SRAM and root matching)",36,0.152,0.4
"logic, u_addr_gen",3592,0.083,0.2
"logic, u_exp_lo",26,0.065,0.2
"flip-flops, u_tag_alloc, free-running",10,0.055,0.1
"logic, u_retire",1496,0.027,0.1
"logic, u_rob_lo",26,0.015,0.0
"logic, u_control",645,0.015,0.0
"logic, u_exp_hi",26,0.013,0.0
"logic, u_tag_alloc",64,0.005,0.0
"logic, u_addr_mask",26,0.005,0.0
"logic, level",7,0.004,0.0
"logic, u_rob_hi",26,0.004,0.0
"fill, tap, tie and diode cells",140496,0.000,0.0
"logic, data generator (128-bit datapath)",218,0.000,0.0
total,164972,42.109,100.0

group,instances,mw,share_pct
clock tree buffers,614,18.586,34.8
"flip-flops, u_matcher, free-running",1696,10.191,19.1
SRAMs,5,9.078,17.0
"flip-flops, u_retire, free-running",511,2.935,5.5
"flip-flops, u_sequencer, free-running",466,2.877,5.4
"flip-flops, u_addr_gen, free-running",317,1.678,3.1
clock tree dummy loads,248,1.430,2.7
long-wire buffers (spine repeaters),813,1.428,2.7
"fanout trees (reset, scan enable and controls)",2448,1.090,2.0
repair buffers,1278,1.077,2.0
port buffers,829,0.957,1.8
"flip-flops, u_control, free-running",155,0.889,1.7
"logic, u_matcher (128-bit compare, queue and tag flags)",7090,0.450,0.8
"logic, u_sequencer",1530,0.192,0.4
hold buffers,486,0.189,0.4
"clock delay cells (band, SRAM and root matching)",30,0.139,0.3
"logic, u_addr_gen",3592,0.083,0.2
"logic, u_exp_lo",26,0.070,0.1
"flip-flops, u_tag_alloc, free-running",10,0.056,0.1
"logic, u_retire",1496,0.027,0.1
"logic, u_control",645,0.015,0.0
"logic, u_rob_lo",26,0.014,0.0
"logic, u_exp_hi",26,0.013,0.0
"logic, u_tag_alloc",64,0.006,0.0
"logic, u_addr_mask",26,0.004,0.0
"logic, u_rob_hi",26,0.004,0.0
"logic, level",7,0.004,0.0
"fill, tap, tie and diode cells",134641,0.000,0.0
"logic, data generator (128-bit datapath)",218,0.000,0.0
total,159319,53.482,100.0

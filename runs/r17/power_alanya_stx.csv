group,instances,mw,share_pct
partitions,4,213.928,87.7
clock tree buffers,913,14.525,6.0
"flip-flops, u_fail_merger, free-running",1466,8.539,3.5
"flip-flops, u_regbank, free-running",252,1.436,0.6
port buffers,1455,0.751,0.3
clock tree dummy loads,118,0.738,0.3
"flip-flops, u_site_regs0, free-running",129,0.719,0.3
"flip-flops, u_site_regs1, free-running",129,0.717,0.3
"flip-flops, u_site_regs2, free-running",129,0.717,0.3
"flip-flops, u_site_regs3, free-running",129,0.716,0.3
"clock delay cells (band, SRAM and root matching)",60,0.472,0.2
"flip-flops, u_regport, free-running",88,0.197,0.1
clock gates,77,0.154,0.1
"fanout trees (reset, scan enable and controls)",3238,0.101,0.0
"logic, u_fail_merger",6693,0.077,0.0
repair buffers,1014,0.014,0.0
"logic, u_regbank",648,0.013,0.0
"flip-flops, u_site_reset3, free-running",2,0.012,0.0
"flip-flops, u_site_reset1, free-running",2,0.012,0.0
"flip-flops, u_site_reset0, free-running",2,0.012,0.0
"flip-flops, u_core_reset, free-running",2,0.012,0.0
"flip-flops, u_site_reset2, free-running",2,0.012,0.0
"logic, u_regport",186,0.010,0.0
"flip-flops, u_site_regs2, gated",501,0.008,0.0
"flip-flops, u_site_regs1, gated",501,0.007,0.0
"flip-flops, u_site_regs3, gated",501,0.007,0.0
"flip-flops, u_site_regs0, gated",501,0.007,0.0
"flip-flops, u_regport_reset, free-running",2,0.005,0.0
"logic, u_site_regs3",1685,0.002,0.0
hold buffers,151,0.002,0.0
"logic, u_site_regs0",1389,0.001,0.0
"logic, u_site_regs2",1388,0.001,0.0
"logic, u_site_regs1",1388,0.001,0.0
"flip-flops, u_regbank, gated",32,0.001,0.0
"fill, tap, tie and diode cells",93447,0.000,0.0
"logic, u_core_reset",4,0.000,0.0
"logic, u_regport_reset",4,0.000,0.0
"logic, u_site_reset0",4,0.000,0.0
"logic, u_site_reset2",4,0.000,0.0
"logic, u_site_reset1",4,0.000,0.0
"logic, u_site_reset3",4,0.000,0.0
total,118248,243.924,100.0

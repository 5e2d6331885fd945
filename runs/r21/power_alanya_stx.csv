group,instances,mw,share_pct
partitions,4,168.435,92.2
clock tree buffers,1105,6.545,3.6
"flip-flops, u_regbank, free-running",252,1.425,0.8
"clock delay cells (band, SRAM and root matching)",150,0.850,0.5
port buffers,1455,0.740,0.4
"flip-flops, u_site_regs0, free-running",129,0.714,0.4
"flip-flops, u_site_regs1, free-running",129,0.711,0.4
"flip-flops, u_site_regs2, free-running",129,0.710,0.4
"flip-flops, u_site_regs3, free-running",129,0.709,0.4
"flip-flops, u_fail_merger, free-running",101,0.607,0.3
"flip-flops, u_fail_merger, gated",1365,0.367,0.2
"flip-flops, u_regport, free-running",133,0.292,0.2
clock gates,98,0.201,0.1
"logic, u_fail_merger",2970,0.067,0.0
"fanout trees (reset, scan enable and controls)",2720,0.066,0.0
repair buffers,1039,0.031,0.0
clock tree dummy loads,413,0.028,0.0
"logic, u_regbank",648,0.017,0.0
"flip-flops, u_site_reset0, free-running",2,0.012,0.0
"flip-flops, u_site_reset1, free-running",2,0.012,0.0
"flip-flops, u_site_reset2, free-running",2,0.012,0.0
"flip-flops, u_site_reset3, free-running",2,0.011,0.0
"flip-flops, u_core_reset, free-running",2,0.011,0.0
"flip-flops, u_site_regs2, gated",501,0.008,0.0
"logic, u_regport",413,0.008,0.0
"flip-flops, u_site_regs1, gated",501,0.007,0.0
"flip-flops, u_site_regs0, gated",501,0.007,0.0
"flip-flops, u_site_regs3, gated",501,0.007,0.0
"flip-flops, u_regport_reset, free-running",2,0.004,0.0
hold buffers,300,0.003,0.0
"logic, u_site_regs3",1373,0.001,0.0
"logic, u_site_regs0",1389,0.001,0.0
"logic, u_site_regs2",1388,0.001,0.0
"logic, u_site_regs1",1388,0.001,0.0
"flip-flops, u_regbank, gated",32,0.001,0.0
"fill, tap, tie and diode cells",98243,0.000,0.0
"logic, u_site_reset0",4,0.000,0.0
"logic, u_regport_reset",4,0.000,0.0
"logic, u_site_reset2",4,0.000,0.0
"logic, u_core_reset",4,0.000,0.0
"logic, u_site_reset1",4,0.000,0.0
"logic, u_site_reset3",4,0.000,0.0
total,119535,182.621,100.0

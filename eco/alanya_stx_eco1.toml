# Release 1.1 of the top: the metal-only antenna ECO (eco/) on the final database of release 1.0.
# Limits, modes, corners, macros, crossings and power are those of signoff/alanya_stx.toml, which
# stays the configuration of release 1.0; only the files and the [frozen] table differ.
include = "signoff/alanya_stx.limits.toml"
design = "design.json"

[vars]
site = "build/orfs/views/stx_site"

[files]
synth = "build/orfs/results/ihp-sg13g2/alanya_stx/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/alanya_stx/eco1/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/alanya_stx/eco1/6_final.gds"

# The ECO starts from the final database of release 1.0 as make rebuilds it. Every routing and cut
# layer but Metal2 is compared and must stay as it was: the ECO may change Metal2 wires alone
[frozen]
start = "build/orfs/results/ihp-sg13g2/alanya_stx/eco/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO after release 1.0: each of the two output buffers that the stricter antenna deck finds above 220 gets its antenna diode joined to its input wire by one Metal2 jumper, with no cell added, removed, resized or moved; Metal2 is the one layer left out of layers"

# Budgets of the ports that the specification leaves to the implementation
[[timing.port]]
name = "scan_in[9]"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_out[9]"
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[mode]]
name = "func"
sdc = ["constraints/alanya_stx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alanya_stx.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "stx_site"
lef = "$site/stx_site.lef"
gds = "build/orfs/results/ihp-sg13g2/stx_site/eco/6_final.gds"
lib = { slow = "$site/stx_site_slow.lib", typical = "$site/stx_site_typ.lib", fast = "$site/stx_site_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones at the floorplan, and the top's two chains are stitched after a first placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "regport_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through the two-stage reset synchronizers u_core_reset and u_regport_reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "regport_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request"]
reason = "four-phase request, sampled by u_regbank.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.acknowledge", "u_regbank.core_ready"]
reason = "four-phase acknowledge and the core domain's end of reset, sampled by u_regport.u_acknowledge_sync and u_regport.u_core_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_we", "u_regport.hold_addr", "u_regport.hold_wdata"]
reason = "held from before the request rises until the acknowledge returns; the core side loads them only after its synchronizer has seen the request"

[[crossing]]
scheme = "qualified"
from = ["u_regbank.return_error", "u_regbank.return_rdata"]
reason = "loaded before the acknowledge rises and held to the next request; the register side samples them only after its synchronizer has seen the acknowledge"

# The chip feeds the block at both ends of its TopMetal2 straps, on the west and east edges. The
# feed points below are written by scripts/power_sources.tcl from the top's floorplan.
[power]
sources.VDD = [["TopMetal2", 0.50, 1734.64], ["TopMetal2", 4172.62, 1734.64], ["TopMetal2", 0.50, 1689.28], ["TopMetal2", 4172.62, 1689.28], ["TopMetal2", 0.50, 1643.92], ["TopMetal2", 4172.62, 1643.92], ["TopMetal2", 0.50, 1598.56], ["TopMetal2", 4172.62, 1598.56], ["TopMetal2", 0.50, 1553.20], ["TopMetal2", 4172.62, 1553.20], ["TopMetal2", 0.50, 1507.84], ["TopMetal2", 4172.62, 1507.84], ["TopMetal2", 0.50, 1462.48], ["TopMetal2", 4172.62, 1462.48], ["TopMetal2", 0.50, 1417.12], ["TopMetal2", 4172.62, 1417.12], ["TopMetal2", 0.50, 1371.76], ["TopMetal2", 4172.62, 1371.76], ["TopMetal2", 0.50, 1326.40], ["TopMetal2", 4172.62, 1326.40], ["TopMetal2", 0.50, 1281.04], ["TopMetal2", 4172.62, 1281.04], ["TopMetal2", 0.50, 1235.68], ["TopMetal2", 4172.62, 1235.68], ["TopMetal2", 0.50, 1190.32], ["TopMetal2", 4172.62, 1190.32], ["TopMetal2", 0.50, 1144.96], ["TopMetal2", 4172.62, 1144.96], ["TopMetal2", 0.50, 1099.60], ["TopMetal2", 4172.62, 1099.60], ["TopMetal2", 0.50, 1054.24], ["TopMetal2", 4172.62, 1054.24], ["TopMetal2", 0.50, 1008.88], ["TopMetal2", 4172.62, 1008.88], ["TopMetal2", 0.50, 963.52], ["TopMetal2", 4172.62, 963.52], ["TopMetal2", 0.50, 918.16], ["TopMetal2", 4172.62, 918.16], ["TopMetal2", 0.50, 872.80], ["TopMetal2", 4172.62, 872.80], ["TopMetal2", 0.50, 827.44], ["TopMetal2", 4172.62, 827.44], ["TopMetal2", 0.50, 782.08], ["TopMetal2", 4172.62, 782.08], ["TopMetal2", 0.50, 736.72], ["TopMetal2", 4172.62, 736.72], ["TopMetal2", 0.50, 691.36], ["TopMetal2", 4172.62, 691.36], ["TopMetal2", 0.50, 646.00], ["TopMetal2", 4172.62, 646.00], ["TopMetal2", 0.50, 600.64], ["TopMetal2", 4172.62, 600.64], ["TopMetal2", 0.50, 555.28], ["TopMetal2", 4172.62, 555.28], ["TopMetal2", 0.50, 509.92], ["TopMetal2", 4172.62, 509.92], ["TopMetal2", 0.50, 464.56], ["TopMetal2", 4172.62, 464.56], ["TopMetal2", 0.50, 419.20], ["TopMetal2", 4172.62, 419.20], ["TopMetal2", 0.50, 373.84], ["TopMetal2", 4172.62, 373.84], ["TopMetal2", 0.50, 328.48], ["TopMetal2", 4172.62, 328.48], ["TopMetal2", 0.50, 283.12], ["TopMetal2", 4172.62, 283.12], ["TopMetal2", 0.50, 237.76], ["TopMetal2", 4172.62, 237.76], ["TopMetal2", 0.50, 192.40], ["TopMetal2", 4172.62, 192.40], ["TopMetal2", 0.50, 147.04], ["TopMetal2", 4172.62, 147.04], ["TopMetal2", 0.50, 101.68], ["TopMetal2", 4172.62, 101.68], ["TopMetal2", 0.50, 56.32], ["TopMetal2", 4172.62, 56.32], ["TopMetal2", 0.50, 10.96], ["TopMetal2", 4172.62, 10.96]]
sources.VSS = [["TopMetal2", 0.50, 1727.76], ["TopMetal2", 4172.62, 1727.76], ["TopMetal2", 0.50, 1682.40], ["TopMetal2", 4172.62, 1682.40], ["TopMetal2", 0.50, 1637.04], ["TopMetal2", 4172.62, 1637.04], ["TopMetal2", 0.50, 1591.68], ["TopMetal2", 4172.62, 1591.68], ["TopMetal2", 0.50, 1546.32], ["TopMetal2", 4172.62, 1546.32], ["TopMetal2", 0.50, 1500.96], ["TopMetal2", 4172.62, 1500.96], ["TopMetal2", 0.50, 1455.60], ["TopMetal2", 4172.62, 1455.60], ["TopMetal2", 0.50, 1410.24], ["TopMetal2", 4172.62, 1410.24], ["TopMetal2", 0.50, 1364.88], ["TopMetal2", 4172.62, 1364.88], ["TopMetal2", 0.50, 1319.52], ["TopMetal2", 4172.62, 1319.52], ["TopMetal2", 0.50, 1274.16], ["TopMetal2", 4172.62, 1274.16], ["TopMetal2", 0.50, 1228.80], ["TopMetal2", 4172.62, 1228.80], ["TopMetal2", 0.50, 1183.44], ["TopMetal2", 4172.62, 1183.44], ["TopMetal2", 0.50, 1138.08], ["TopMetal2", 4172.62, 1138.08], ["TopMetal2", 0.50, 1092.72], ["TopMetal2", 4172.62, 1092.72], ["TopMetal2", 0.50, 1047.36], ["TopMetal2", 4172.62, 1047.36], ["TopMetal2", 0.50, 1002.00], ["TopMetal2", 4172.62, 1002.00], ["TopMetal2", 0.50, 956.64], ["TopMetal2", 4172.62, 956.64], ["TopMetal2", 0.50, 911.28], ["TopMetal2", 4172.62, 911.28], ["TopMetal2", 0.50, 865.92], ["TopMetal2", 4172.62, 865.92], ["TopMetal2", 0.50, 820.56], ["TopMetal2", 4172.62, 820.56], ["TopMetal2", 0.50, 775.20], ["TopMetal2", 4172.62, 775.20], ["TopMetal2", 0.50, 729.84], ["TopMetal2", 4172.62, 729.84], ["TopMetal2", 0.50, 684.48], ["TopMetal2", 4172.62, 684.48], ["TopMetal2", 0.50, 639.12], ["TopMetal2", 4172.62, 639.12], ["TopMetal2", 0.50, 593.76], ["TopMetal2", 4172.62, 593.76], ["TopMetal2", 0.50, 548.40], ["TopMetal2", 4172.62, 548.40], ["TopMetal2", 0.50, 503.04], ["TopMetal2", 4172.62, 503.04], ["TopMetal2", 0.50, 457.68], ["TopMetal2", 4172.62, 457.68], ["TopMetal2", 0.50, 412.32], ["TopMetal2", 4172.62, 412.32], ["TopMetal2", 0.50, 366.96], ["TopMetal2", 4172.62, 366.96], ["TopMetal2", 0.50, 321.60], ["TopMetal2", 4172.62, 321.60], ["TopMetal2", 0.50, 276.24], ["TopMetal2", 4172.62, 276.24], ["TopMetal2", 0.50, 230.88], ["TopMetal2", 4172.62, 230.88], ["TopMetal2", 0.50, 185.52], ["TopMetal2", 4172.62, 185.52], ["TopMetal2", 0.50, 140.16], ["TopMetal2", 4172.62, 140.16], ["TopMetal2", 0.50, 94.80], ["TopMetal2", 4172.62, 94.80], ["TopMetal2", 0.50, 49.44], ["TopMetal2", 4172.62, 49.44], ["TopMetal2", 0.50, 4.08], ["TopMetal2", 4172.62, 4.08]]

include = "signoff/stx_site.limits.toml"
design = "designs/stx_site.json"

[vars]
synth = "build/orfs/results/ihp-sg13g2/stx_site/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/stx_site/eco/6_final.odb"

[files]
synth = "$synth"
odb = "$odb"
gds = "build/orfs/results/ihp-sg13g2/stx_site/eco/6_final.gds"

# Port budgets of the partition, derived from the top's in the constraints document
[[timing.port]]
name = "cmd_*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "tbl_index*"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/stx_site.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stx_site.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_*/u_sram/A_DOUT*"]
reason = "the kit's Liberty gives these outputs a max_capacitance of 6.4e-14 pF, farads written in a picofarad file; the SDC holds them to 0.064 pF, the largest load of their delay tables"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones at the floorplan, and the two chains are stitched after a first placement"

[[allow]]
what = "unread_input"
names = ["tbl_entry[11]", "tbl_entry[12]", "tbl_entry[13]", "tbl_entry[14]", "tbl_entry[15]"]
reason = "bits 15 to 11 of a sequence-table entry are reserved (interface specification, sequence table), and the site reads the entry's other fields only"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the site's resets arrive synchronized from the top, whose synchronizers take the test-mode bypass; the port stays so that the partition's test ports match the interface specification"

# Power on the bench's workload, from the specification's power budget
[[goal]]
figure = "power_mw"
max = 48.1

# Top level, scan shift mode

# Shift the chains, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Let the reset ports drive the flip-flops directly, as the tester does during shift
set_case_analysis 1 [get_ports test_mode]

# Clocks, both from the tester
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name regport_clk -period 50.0 [get_ports regport_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set regport [at_mean_arrival regport_clk]

# Scan chains; chain 9 holds the register-port registers
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max 10.0 $core_scan
set_input_delay {*}$core -min 0.0 $core_scan
set_output_delay {*}$core -max 10.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$regport -max 10.0 [get_ports scan_in[9]]
set_input_delay {*}$regport -min 0.0 [get_ports scan_in[9]]
set_output_delay {*}$regport -max 10.0 [get_ports scan_out[9]]
set_output_delay {*}$regport -min 0.0 [get_ports scan_out[9]]

# Functional ports, which toggle with the chains
set_output_delay {*}$core -max 10.0 [get_ports {site*_cmd_* fail_valid fail_data[*] fail_last}]
set_output_delay {*}$core -min 0.0 [get_ports {site*_cmd_* fail_valid fail_data[*] fail_last}]
set_input_delay {*}$core -max 10.0 [get_ports {site*_rsp_* fail_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {site*_rsp_* fail_ready}]
set_input_delay {*}$regport -max 10.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$regport -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$regport -max 10.0 [get_ports {reg_ack reg_err reg_rdata[*]}]
set_output_delay {*}$regport -min 0.0 [get_ports {reg_ack reg_err reg_rdata[*]}]

# Bound the reset ports at the shift period; in test mode they reach the flip-flops directly and are held
# inactive while the chains shift, so hold does not apply
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {core_rst_n regport_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n regport_rst_n}]

# Bound the functional crossings at the shift period; the two clocks shift separate chains, so these
# paths carry no scan data
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks regport_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks regport_clk] -to [get_clocks core_clk]
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks regport_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks regport_clk]

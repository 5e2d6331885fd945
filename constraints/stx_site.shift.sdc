# Site partition, scan shift mode

# Shift the chains, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Let the reset port drive the flip-flops directly, as the tester does during shift
set_case_analysis 1 [get_ports test_mode]

# Clock
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Hold the SRAM outputs to the largest load in their delay tables, since the kit's Liberty states
# their limit in the wrong unit
set_max_capacitance 0.064 [get_pins {u_*/u_sram/A_DOUT[*]}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Scan chains
set_input_delay {*}$core -max 10.0 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.0 [get_ports scan_out[*]]

# Reset, held inactive by the tester while the chains shift
set_input_delay {*}$core -max 10.0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]

# Functional ports, which toggle with the chains
set_input_delay {*}$core -max 10.0 [get_ports {rsp_* fail_ready cfg_* tbl_entry[*] ctl_*}]
set_input_delay {*}$core -min 0.0 [get_ports {rsp_* fail_ready cfg_* tbl_entry[*] ctl_*}]
set_output_delay {*}$core -max 10.0 [get_ports {cmd_* fail_valid fail_data[*] fail_last tbl_index[*] sts_*}]
set_output_delay {*}$core -min 0.0 [get_ports {cmd_* fail_valid fail_data[*] fail_last tbl_index[*] sts_*}]

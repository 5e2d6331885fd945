# Site partition, functional constraints for the flow

# Clock
create_clock -name core_clk -period 7.518 [get_ports core_clk]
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

# Command and response ports, south edge
set_output_delay {*}$core -max 3.3 [get_ports cmd_*]
set_output_delay {*}$core -min 0.0 [get_ports cmd_*]
set_input_delay {*}$core -max 3.5 [get_ports rsp_*]
set_input_delay {*}$core -min 0.0 [get_ports rsp_*]

# Fail stream
set_output_delay {*}$core -max 3.8 [get_ports {fail_valid fail_data[*] fail_last}]
set_output_delay {*}$core -min 0.0 [get_ports {fail_valid fail_data[*] fail_last}]
set_input_delay {*}$core -max 3.8 [get_ports fail_ready]
set_input_delay {*}$core -min 0.0 [get_ports fail_ready]

# Configuration, table, control and status
set_input_delay {*}$core -max 3.8 [get_ports {cfg_* tbl_entry[*] ctl_*}]
set_input_delay {*}$core -min 0.0 [get_ports {cfg_* tbl_entry[*] ctl_*}]
set_output_delay {*}$core -max 4.5 [get_ports tbl_index[*]]
set_output_delay {*}$core -min 0.0 [get_ports tbl_index[*]]
set_output_delay {*}$core -max 3.8 [get_ports sts_*]
set_output_delay {*}$core -min 0.0 [get_ports sts_*]

# Reset from the top's synchronizer, timed for recovery and removal
set_input_delay {*}$core -max 3.8 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]

# Test ports. scan_en and test_mode change only between shift and capture, with idle cycles around
# them, and each mode holds them by case analysis; here they get a short budget, so that the flow
# builds their trees and repairs hold on the shift paths.
set_input_delay {*}$core -max 1.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 3.8 [get_ports scan_in[*]]
set_input_delay {*}$core -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$core -max 3.8 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0.0 [get_ports scan_out[*]]

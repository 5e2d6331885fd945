# Site constraints with a port that does not exist

source constraints/stx_site.flow.sdc
set_input_delay -clock core_clk -max 3.8 [get_ports cfg_missing_port]

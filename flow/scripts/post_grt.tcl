# After global routing

# Repair slew and capacitance again after the timing repair, which removes and resizes buffers
# without looking at the loads it leaves: a flop output at 270 fF set the site's worst path in run r12.
# The timing repair's rebuffer chains stay here: remove_buffers stopped with a segmentation fault in
# this session (grt::GlobalRouter::removeNet), so they come out only after the clock tree.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair antennas here rather than in the stock step, and legalize the diodes with the padding in
# force. The stock step's own placement left 15 diodes against padded cells at the top.
repair_antennas -iterations 5
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas

# Count what the detailed router inherits
estimate_parasitics -global_routing
puts "post global route: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout violations"
report_worst_slack -max
report_worst_slack -min

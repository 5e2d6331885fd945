# After the clock tree

# Put a strong buffer right inside each clock pin, in front of the tree's root buffer, which stands
# at the middle of the sinks. The port's driver then sees a few microns of wire.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach clock_port {core_clk regport_clk} {
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL" || [llength [[$bterm getNet] getITerms]] < 2} continue
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 10000) / 1000.0}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 4000) / 1000.0}]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell sg13g2_buf_16 \
    -location [list $x $y] -buffer_name ${clock_port}_root -net_name ${clock_port}_trunk
}

# Read the constraints again once the tree is built, so that every port budget counts from the mean
# arrival at the registers that the tree now gives
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# Repair setup and hold against the built tree, after the level's own clock corrections, with wire
# loads matched to sign-off's extraction at each corner
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
source $::env(FLOW_SCRIPTS)/repair_margins.tcl
source $::env(FLOW_SCRIPTS)/clock_fanout.tcl
estimate_parasitics -placement
if {[info exists ::env(CLOCK_MATCH_TCL)]} {
  source $::env(CLOCK_MATCH_TCL)
}
repair_timing_helper
source $::env(FLOW_SCRIPTS)/rebuffer_chains.tcl
repair_timing_helper
source $::env(FLOW_SCRIPTS)/rebuffer_chains.tcl
detailed_placement
check_placement -verbose

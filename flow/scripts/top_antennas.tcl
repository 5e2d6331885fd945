# Top, before global routing

source $::env(FLOW_SCRIPTS)/padding.tcl

# Apply the layer settings again, since the flow reads them only at the floorplan
source $::env(FLOW_SCRIPTS)/fastroute.tcl

# Estimate the routed wires as sign-off extracts them, for the repairs after global routing
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
source $::env(FLOW_SCRIPTS)/repair_margins.tcl

# Put an antenna diode beside each partition input. The partition's abstract carries no antenna
# values, so the repair cannot see the gates on the far side of its edge. The gates that a partition
# drives are the top's own, and the repair sees them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set offset [expr {round(6.0 * $dbu)}]
set count 0

proc add_diode {net x y} {
  upvar block block diode diode count count
  set inst [odb::dbInst_create $block $diode "partition_diode_$count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}

foreach site [$block getInsts] {
  if {![[$site getMaster] isBlock]} continue
  set box [$site getBBox]
  foreach iterm [$site getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set y [expr {$y > [$box yMax] - $offset ? [$box yMax] + $offset : [$box yMin] - $offset}]
    add_diode $net $x $y
  }
}

# Legalize the diodes and join them to the supply
detailed_placement
global_connect
puts "antennas: $count diodes beside the partitions' pins"

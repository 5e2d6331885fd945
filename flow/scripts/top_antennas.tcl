# Top, before global routing

source $::env(FLOW_SCRIPTS)/padding.tcl

# Apply the layer settings again, since the flow reads them only at the floorplan
source $::env(FLOW_SCRIPTS)/fastroute.tcl
source $::env(FLOW_SCRIPTS)/top_trunk_band.tcl

# Estimate the routed wires as sign-off extracts them, for the repairs after global routing
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
source $::env(FLOW_SCRIPTS)/repair_margins.tcl

# Put an antenna diode beside each partition input. The partition's abstract carries no antenna
# values, so the repair cannot see the gates on the far side of its edge.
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

set inputs $count

# Put one beside each of the top's gates that a partition drives. The repair sees only the top's
# part of such a net, from the partition's pin to the gate, and takes the pin for a driver. In the
# merged layout the driver sits inside the partition, so up to the layer that first joins the
# driver, the gate holds the partition's wire alone. A stricter copy of the kit's antenna deck (the
# driver counted only where a lower metal joins it) read ratios up to 1,132 against 200 at the
# top's output buffers of run r14; the kit's deck and the flow's check passed them.
foreach site [$block getInsts] {
  if {![[$site getMaster] isBlock]} continue
  foreach iterm [$site getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {![$iterm isOutputSignal]} continue
    foreach sink [$net getITerms] {
      set gate [$sink getInst]
      if {![$sink isInputSignal] || [[$gate getMaster] isBlock]} continue
      if {[[$gate getMaster] getType] eq "CORE_ANTENNACELL"} continue
      lassign [$sink getAvgXY] found x y
      add_diode $net $x [lindex [$gate getLocation] 1]
    }
  }
}

# Legalize the diodes and join them to the supply
detailed_placement
global_connect
puts "antennas: $inputs diodes beside the partitions' inputs and [expr {$count - $inputs}] beside the gates that the partitions drive"

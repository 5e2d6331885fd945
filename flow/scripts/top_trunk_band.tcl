# Metal5 held back for the top's clock trunk in global routing
#
# Sourced after fastroute.tcl by the top's hook before global routing (top_antennas.tcl) and by the
# top's ECO stage, once the tree stage has placed the trunk buffers; it stops where none stands.
#
# The ECO stage draws each of the trunk's nets on one Metal5 run, within three 1.68 um bands of its
# pins, with an obstruction on the track on each side (top_trunk_layers.tcl). A run and its shields
# take three of the four Metal5 tracks of its band, and global routing, which runs before them, gave
# the Metal5 of those gcell rows to other nets: in release 1.2's top the register bank's long data
# nets had their Metal5 guides in the rows of the runs of trunk_4, h0 and trunk_5 over the fail
# merger, and the trunk step left 6 shorts after 10 router passes (run r18). Moving those guides one
# row away at the ECO stage put them among the fail merger's own wires and left 17 (run r19).
#
# Hold back half of Metal5 over the trunk buffers' strip, from the westmost to the eastmost buffer and
# from three bands and a shield below their rows to three bands and a shield above, so that global
# routing plans the other nets around the runs from the start. Up to three runs overlap at one place
# (trunk_4, h0 and h1_west_mid near x 2,000 um), and with their shields they take half or more of the
# Metal5 tracks that are not reserved in the gcell row that holds them.
set trunk_band_block [ord::get_db_block]
set trunk_band_dbu [$trunk_band_block getDbUnitsPerMicron]
set trunk_band_box {}
foreach inst [$trunk_band_block getInsts] {
  if {![regexp {^core_clk_(root|trunk_[0-9]+|h0|h1_(west|east)(_mid)?)$} [$inst getName]]} continue
  set box [$inst getBBox]
  if {$trunk_band_box eq ""} {
    set trunk_band_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $trunk_band_box x0 y0 x1 y1
    set trunk_band_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {$trunk_band_box eq ""} {
  error "top_trunk_band: no trunk buffer of core_clk in the database"
}
lassign $trunk_band_box x0 y0 x1 y1
set trunk_band_reach [expr {3 * 1680 + 640}]
set trunk_band_um [lmap value [list $x0 [expr {$y0 - $trunk_band_reach}] $x1 [expr {$y1 + $trunk_band_reach}]] \
  {expr {$value / double($trunk_band_dbu)}}]
set_global_routing_region_adjustment $trunk_band_um -layer Metal5 -adjustment 0.5
puts [format "top_trunk_band: Metal5 held back by half over x %.2f to %.2f um, y %.2f to %.2f um" \
  {*}[lmap i {0 2 1 3} {lindex $trunk_band_um $i}]]

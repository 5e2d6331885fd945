# Faulty site floorplan for the floorplan check

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn u_exp_lo's pins down, away from the low lane band, in the same place
set sram [$block findInst u_exp_lo/u_sram]
set before [$sram getBBox]
set x [$before xMin]
set y [$before yMin]
$sram setPlacementStatus PLACED
$sram setOrient R0
lassign [$sram getLocation] location_x location_y
set after [$sram getBBox]
$sram setLocation [expr {$location_x + $x - [$after xMin]}] [expr {$location_y + $y - [$after yMin]}]
$sram setPlacementStatus FIRM

# Move a command port to the north edge
set pin [lindex [[$block findBTerm {cmd_addr[0]}] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set x [$shape xMin]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm {cmd_addr[0]}]]
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer $x [expr {$top - round(0.8 * $dbu)}] [expr {$x + round(0.2 * $dbu)}] $top
$pin setPlacementStatus FIRM

# Cut one chain at a flip-flop's scan input
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] disconnect
    break
  }
}

# Give Metal5 a track on a reserved position
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer Metal5]]
$grid addGridPatternY 0 1 [expr {round(1.68 * $dbu)}]

write_db $::env(BAD_DB)
puts "case: wrote $::env(BAD_DB) with four faults"

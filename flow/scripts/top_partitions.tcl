# Partition placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [expr {round(15.12 * $dbu)}]

# Space the partitions one grid pitch apart that leaves a channel of 20 to 40 um
set site [$block findInst u_site0]
if {$site eq "NULL"} {
  error "partition u_site0 is missing from the netlist"
}
set width [[$site getMaster] getWidth]
set height [[$site getMaster] getHeight]
set pitch [expr {(($width + round(20.0 * $dbu) + $grid - 1) / $grid) * $grid}]
if {$pitch - $width > round(40.0 * $dbu)} {
  error "the partitions' channel would be [expr {($pitch - $width) / double($dbu)}] um wide"
}

# Centre the row on the die, on the grid, one grid step above the south edge
set row_width [expr {3 * $pitch + $width}]
set west [expr {(([$die dx] - $row_width) / 2 / $grid) * $grid}]
for {set k 0} {$k < 4} {incr k} {
  set x [expr {($west + $k * $pitch) / double($dbu)}]
  place_macro -macro_name u_site$k -location [list $x [expr {$grid / double($dbu)}]] -orientation R0 -exact
  [$block findInst u_site$k] setPlacementStatus FIRM
}
puts "partitions: pitch [expr {$pitch / double($dbu)}] um, channel [expr {($pitch - $width) / double($dbu)}] um"

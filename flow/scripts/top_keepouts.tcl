# Top keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [expr {round(15.12 * $dbu)}]
set height [[[$block findInst u_site0] getMaster] getHeight]

# Keep the channels and the ends of the row free of cells, and one row clear north of the partitions.
# The port buffers sit in the strip south of the partitions. This comes after the macro placer, which
# counts the blockage as lost area and then finds no room for the cells.
set north [expr {$grid + $height + round((2.0 + 3.78) * $dbu)}]
odb::dbBlockage_create $block [$core xMin] $grid [$core xMax] $north

# Place the fail merger's registers over the fail stream pins
source $::env(FLOW_SCRIPTS)/top_fail_merger.tcl

# Fail merger registers

# Place the registers of the fail arbiter and of its four merge skids in one block over the fail
# stream pins, fixed for global placement, one column for each pair of bits. Placed for wire length
# alone, the merge skids of sites 2 and 3 sat up to 1.1 mm east of the arbiter, and its select logic
# drove 1 mm nets between two registers. The site and relay skid registers stay free, so the long
# hops to the sites run from one register to the next. top_post_global_place.tcl frees the block.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the registers and the area of the whole arbiter
set arbiter_area 0
set columns [dict create]
set control {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_fail_merger/* $name] || [regexp {u_site_skid|u_relay_skid} $name]} continue
  set master [$inst getMaster]
  set arbiter_area [expr {$arbiter_area + double([$master getWidth]) * [$master getHeight]}]
  if {![$master isSequential]} continue
  if {[regexp {\[(\d+)\\?\][^\[]*$} $name -> bit]} {
    dict lappend columns [expr {$bit / 2}] $inst
  } else {
    lappend control $inst
  }
}

# Size the block for half its area in cells, across the north strip above the partitions' keep-out
set fail_x {}
foreach bterm [$block getBTerms] {
  if {[string match fail_* [$bterm getName]]} {
    lassign [$bterm getFirstPinLocation] found x y
    lappend fail_x $x
  }
}
set bottom [expr {$north + $row_height}]
set height [expr {[$core yMax] - $bottom}]
set width [expr {round($arbiter_area / 0.5 / $height)}]
set centre [expr {([tcl::mathfunc::min {*}$fail_x] + [tcl::mathfunc::max {*}$fail_x]) / 2}]
set left [expr {[$core xMin] + (($centre - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
set pitch [expr {($width / [dict size $columns] / $site_width) * $site_width}]

# Orient each register as its row
set orients [dict create]
foreach row [$block getRows] {
  dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}
proc fix_register {inst x y} {
  upvar orients orients
  set rows [lsort -integer [dict keys $orients]]
  set row_y [lindex $rows [expr {max(0, [lsearch -sorted -integer -bisect $rows $y])}]]
  $inst setOrient [dict get $orients $row_y]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
}

# Stack each column's registers on every other row, upward from the block's lower edge
set column 0
foreach key [lsort -integer [dict keys $columns]] {
  set x [expr {$left + $column * $pitch}]
  set y $bottom
  foreach inst [dict get $columns $key] {
    fix_register $inst $x $y
    set y [expr {$y + 2 * $row_height}]
  }
  incr column
}

# Put the control registers across the middle, on a row between the columns' registers
set x [expr {$left + (($width - [llength $control] * $pitch) / 2 / $site_width) * $site_width}]
set y [expr {$bottom + (2 * ($height / $row_height / 4) + 1) * $row_height}]
foreach inst $control {
  fix_register $inst $x $y
  set x [expr {$x + $pitch}]
}
puts [format "fail merger: %d registers fixed in %.1f um from x %.1f, %d columns" \
  [expr {[llength $control] + [llength [concat {*}[dict values $columns]]]}] \
  [expr {$width / double($dbu)}] [expr {$left / double($dbu)}] [dict size $columns]]

# Partition utilization

# Stop at once when an input is missing or unreadable
proc give_up {message} {
  puts "utilization: $message"
  puts "utilization: FAIL"
  exit 1
}

foreach name {UTIL_LEVEL UTIL_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set level $::env(UTIL_LEVEL)
if {$level ni {stx_site alanya_stx}} {
  give_up "unknown level $level"
}
if {![file readable $::env(UTIL_DB)]} {
  give_up "cannot read $::env(UTIL_DB)"
}
puts "utilization: $level from $::env(UTIL_DB)"

read_db $::env(UTIL_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$::env(UTIL_DB) holds no design"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
if {$core_area <= 0.0} {
  give_up "the core area is empty"
}

# Sum cell and macro areas, leaving out fill and decap cells, which count as free space
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set spacers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {$type eq "CORE_SPACER" || [regexp {fill|decap} [$master getName]]} {
    incr spacers
  } elseif {[string match CORE* $type] || [string match ENDCAP* $type]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  } else {
    give_up "[$inst getName] has a master of type $type, which this check does not know"
  }
}
if {!$cells} {
  give_up "no standard cells in the database"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "utilization: %-28s %10d" "standard cells" $cells]
puts [format "utilization: %-28s %10d" "fill and decap cells, left out" $spacers]
puts [format "utilization: %-28s %10d" "macros" $macros]
puts [format "utilization: %-28s %13.0f um2" "cell area" $cell_area]
puts [format "utilization: %-28s %13.0f um2" "macro area" $macro_area]
puts [format "utilization: %-28s %13.0f um2" "core area" $core_area]
puts [format "utilization: %-28s %12.1f %%" "cells and macros over core" $utilization]

# Judge the site over its whole core, and the top over the strips that the keep-out around the
# partitions leaves free, as the floorplan check does, both against its bar of 70%
set limit 70.0
if {$level eq "stx_site"} {
  set judged $utilization

  # Starting utilization of the specification: this same sum on the floorplan database (run r13)
  set start 52.0
  puts [format "utilization: %-28s %12.1f %% (floorplan), %.1f points grown" "starting utilization" $start [expr {$judged - $start}]]
} else {
  set free [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set free [expr {$free - [$box getDX] / $dbu * [$box getDY] / $dbu}]
  }
  if {$free <= 0.0 || $free >= $core_area} {
    give_up "no keep-out around the partitions, so the strips cannot be measured"
  }
  set judged [expr {100.0 * $cell_area / $free}]
  puts [format "utilization: %-28s %13.0f um2" "free strips" $free]
  puts [format "utilization: %-28s %12.1f %%" "cells over the strips" $judged]
}

if {$judged > $limit} {
  puts [format "utilization: %s %.1f%% exceeds %.1f%%" $level $judged $limit]
  puts "utilization: FAIL"
  exit 1
}
puts [format "utilization: %s %.1f%%, limit %.1f%%" $level $judged $limit]
puts "utilization: PASS"
exit 0

# Clock trunk fault for the rules report

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Pick the feed net in the middle of the spine, which the pin's own net does not reach
set feeds {}
foreach net [$block getNets] {
  if {[regexp {^core_clk_feed_([0-9]+)$} [$net getName] -> index]} {
    lappend feeds [list $index $net]
  }
}
if {![llength $feeds]} {
  puts "bad_rules_trunk: no core_clk_feed_* net"
  exit 1
}
set feeds [lsort -integer -index 0 $feeds]
set net [lindex $feeds [expr {[llength $feeds] / 2}] 1]

# Add a detour of 300 um on Metal3 beside its driver, as a router would on a crowded spine
set driver [$net getFirstOutput]
lassign [$driver getAvgXY] found x y
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append $wire
}
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 300 * $dbu}] $y
$encoder end
puts "bad_rules_trunk: [$net getName] has 300 um more of Metal3"
write_db $::env(BAD_DB)

# Top supply feed points

# Print the [power] sources of the top's sign-off configuration: both ends of every TopMetal2 strap,
# where the chip feeds the block. Run on any top database that holds its grid.
if {![info exists ::env(SOURCES_DB)]} {
  error "power sources: SOURCES_DB is not set"
}
read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Collect each net's TopMetal2 straps
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "power sources: no net $net_name"
  }
  set points {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
      if {[$wire getDX] < [$die dx] / 2} continue
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      set west [expr {([$wire xMin] + round(0.5 * $dbu)) / double($dbu)}]
      set east [expr {([$wire xMax] - round(0.5 * $dbu)) / double($dbu)}]
      lappend points [format {["TopMetal2", %.2f, %.2f]} $west $y] [format {["TopMetal2", %.2f, %.2f]} $east $y]
    }
  }
  if {![llength $points]} {
    error "power sources: no TopMetal2 straps on $net_name"
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
  puts "# power sources: $net_name, [expr {[llength $points] / 2}] straps"
}

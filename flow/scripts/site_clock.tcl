# Site clock trunk

# Run the trunk from the north-edge clock pin down the spine with a tap buffer in each band, and hand
# each band's registers and SRAM clocks to its own tap. The tree builder then builds one tree in each
# band, so no clock net has to pass an SRAM row, and post_cts.tcl delays the taps to a common arrival.
# Left to itself, the tree builder rooted one H-tree in the middle of the site, on the SRAM rows, and
# its branches crossed them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

# Find the bands between the SRAM rows, south to north, and the middle of the spine
set rows {}
set spine_left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
    set spine_left [expr {max($spine_left, [$box xMax])}]
  }
}
set rows [lsort -integer -index 0 $rows]
set bands {}
set bottom [$core yMin]
foreach row $rows {
  lassign $row row_bottom row_top
  if {$row_bottom - $bottom > round(20.0 * $dbu)} {
    lappend bands [list $bottom $row_bottom]
  }
  set bottom $row_top
}
lappend bands [list $bottom [$core yMax]]
set spine_x [expr {($spine_left + [$core xMax]) / 2}]

# Return the band nearest to a point
proc nearest_band {y} {
  upvar bands bands
  set best 0
  set distance 1e12
  for {set index 0} {$index < [llength $bands]} {incr index} {
    lassign [lindex $bands $index] low high
    set gap [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$gap < $distance} {
      set distance $gap
      set best $index
    }
  }
  return $best
}

# Put a tap buffer in the spine in each band, fed north to south from the clock pin
set clock_net [[$block findBTerm core_clk] getNet]
set sinks [$clock_net getITerms]
set feed $clock_net
set tap_nets {}
for {set index [expr {[llength $bands] - 1}]} {$index >= 0} {incr index -1} {
  lassign [lindex $bands $index] low high
  set y [expr {$index == [llength $bands] - 1 ? $low + round(40.0 * $dbu) : ($low + $high) / 2}]
  set tap [odb::dbInst_create $block $trunk_master core_clk_tap_$index]
  $tap setLocation [expr {$spine_x + round(($index % 2 ? 8.0 : -8.0) * $dbu)}] $y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $feed
  set tap_net [odb::dbNet_create $block core_clk_band_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  lappend tap_nets core_clk_band_$index
  set tap_output($index) $tap_net

  # Feed the next tap south from a trunk buffer beside this one
  if {$index > 0} {
    set trunk [odb::dbInst_create $block $trunk_master core_clk_trunk_$index]
    $trunk setLocation [expr {$spine_x + round(($index % 2 ? -8.0 : 8.0) * $dbu)}] $y
    $trunk setPlacementStatus PLACED
    [$trunk findITerm A] connect $feed
    set feed [odb::dbNet_create $block core_clk_feed_$index]
    $feed setSigType CLOCK
    [$trunk findITerm X] connect $feed
  }
}

# Move each sink to the tap of its band; an SRAM clock pin counts in the band its pin edge faces
set moved 0
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set band [nearest_band $y]
  $iterm disconnect
  $iterm connect $tap_output($band)
  incr moved
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none -clk_nets [join $tap_nets " "] \
  -buf_list $::env(CTS_BUF_LIST) -sink_clustering_buffer $::env(CTS_LEAF_BUFFER)]
if {!$::env(CTS_DUMMY_LOADS)} {
  lappend ::env(CTS_ARGS) -dont_use_dummy_load
}
puts "site clock: [llength $bands] bands, $moved sinks on their taps"

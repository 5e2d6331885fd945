# Site, repeaters in the spine

# Give every net that joins two bands of the SRAM column a repeater in the spine for each band that it
# enters. The global router searches a box around each net, so a net between two bands at the same x
# never saw the way round through the spine and crossed the SRAM rows instead, about 100 nets in all.
# With a repeater in the spine each part of the net has the spine inside its box.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set repeater_master [[ord::get_db] findMaster sg13g2_buf_4]

# Find the bands between the SRAM rows, south to north, and the spine east of the SRAMs
set rows {}
set spine_left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
    set spine_left [expr {max($spine_left, [$box xMax] + round(4.0 * $dbu))}]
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
set spine_right [expr {[$core xMax] - round(4.0 * $dbu)}]

# Return the band of a pin west of the spine, or -1 in the spine. An SRAM pin counts in the band that
# its pin edge faces.
proc pin_band {x y} {
  upvar bands bands spine_left spine_left
  if {$x >= $spine_left} {
    return -1
  }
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

set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET SCAN}} continue
  set driver_band -1
  set loads [dict create]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set band [pin_band $x $y]
    if {[$iterm isOutputSignal]} {
      set driver_band $band
    } elseif {[$iterm isInputSignal] && $band >= 0} {
      if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
        set loads [dict create]
        break
      }
      dict lappend loads $band $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set band [pin_band [$box xMin] [$box yMin]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_band $band
    } elseif {$band >= 0} {
      dict lappend loads $band $bterm
    }
  }

  # Feed each band that the driver is not in from a repeater in the spine
  dict for {band group} $loads {
    if {$band == $driver_band} continue
    lassign [lindex $bands $band] low high
    set x [expr {$spine_left + ($added * 7919) % ($spine_right - $spine_left - round(4.0 * $dbu))}]
    set y [expr {($low + $high) / 2 + ($added * 3571) % round(60.0 * $dbu) - round(30.0 * $dbu)}]
    if {$band == [llength $bands] - 1} {
      set y [expr {$low + round(10.0 * $dbu) + ($added * 3571) % round(120.0 * $dbu)}]
    }
    set name "spine_repeater_$added"
    set repeater [odb::dbInst_create $block $repeater_master $name]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    # A port among the loads takes its name to the repeater's output net, so that no net of the
    # partition carries a port's name without the port
    set output_name "${name}_net"
    if {[llength [lsearch -all -inline -glob $group *dbBTerm*]]} {
      set output_name [$net getName]
      $net rename "${name}_feed"
    }
    set output [odb::dbNet_create $block $output_name]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $output
    incr added
  }
}

# Legalize the repeaters and join them to the supply
detailed_placement
global_connect
puts "spine repeaters: $added"

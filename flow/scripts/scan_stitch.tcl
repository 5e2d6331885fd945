# Scan chain stitching

set block [ord::get_db_block]

# Place roughly first, since all ports are placed and the flow skips this pass; the chains follow it
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Apply the level's own placement corrections first, so the chains follow the cells' final bands
if {[info exists ::env(BANDS_TCL)]} {
  source $::env(BANDS_TCL)
}

# Return the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set cell [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $cell] || [string match sg13g2_inv* $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Collect the scan flip-flops of each clock with their places
set dbu [$block getDbUnitsPerMicron]
set band [expr {30 * $dbu}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan: no clock port found behind [$inst getName]/CLK"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend flops($clock) [list $inst $row [expr {$row % 2 ? -$x : $x}]]
}

# Keep each synchronizer's first stage right ahead of its second, so that its output feeds that
# flip-flop alone and no chain ends on it
proc keep_stages_together {order} {
  set follower [dict create]
  foreach inst $order {
    if {![string match *stage1* [$inst getName]]} continue
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      set next [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [string match *stage2* [$next getName]]} {
        dict set follower $inst $next
      }
    }
  }
  set moved [dict values $follower]
  set result {}
  foreach inst $order {
    if {$inst in $moved} continue
    lappend result $inst
    if {[dict exists $follower $inst]} {
      lappend result [dict get $follower $inst]
    }
  }
  return $result
}

# Split each clock's flip-flops, ordered in 30 um bands that run alternately east and west, over its chains
set enable [[$block findBTerm scan_en] getNet]
foreach {chain clock} [string map {: " "} $::env(SCAN_CHAINS)] {
  lappend chains($clock) $chain
}
foreach clock [array names flops] {
  if {![info exists chains($clock)]} {
    error "scan: no chain is planned for the flip-flops on $clock"
  }
  set sorted [lsort -integer -index 2 $flops($clock)]
  set sorted [lsort -integer -index 1 $sorted]
  set order [keep_stages_together [lmap entry $sorted {lindex $entry 0}]]

  # Move a first stage that would end the last chain to the front of the order
  for {set moves 0} {$moves < [llength $order] && [string match *stage1* [[lindex $order end] getName]]} {incr moves} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  set count [llength $chains($clock)]
  set length [expr {([llength $order] + $count - 1) / $count}]
  set start 0
  foreach chain $chains($clock) {
    set members [lrange $order $start [expr {$start + $length - 1}]]
    while {[string match *stage1* [[lindex $members end] getName]] && $start + $length < [llength $order]} {
      incr length
      set members [lrange $order $start [expr {$start + $length - 1}]]
    }
    set start [expr {$start + [llength $members]}]

    # Connect the chain from its scan_in port through its flip-flops to its scan_out port
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      [$inst findITerm SCE] connect $enable
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $previous
    puts "scan: chain $chain on $clock has [llength $members] flip-flops"

    # Remove the tie cell that held the port low in the RTL
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
}

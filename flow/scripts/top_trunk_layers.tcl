# Top clock trunk on its own layers

# Read a wire's patches from its raw data, in their order in the wire. The decoder cannot hand their
# corners to Tcl, so each patch opcode (14) is read with the three operands after it.
proc trunk_wire_patches {wire} {
  set patches {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend patches [lmap j {0 1 2 3} {$wire getData [expr {$i + $j}]}]
      incr i 3
    }
  }
  return $patches
}

# Decode a routed wire into boxes {LAYER x0 y0 x1 y1}, and note each Metal1 via as {x y VIA}
proc trunk_wire_boxes {wire {pin_vias_name ""}} {
  if {$pin_vias_name ne ""} {
    upvar $pin_vias_name pin_vias
    set pin_vias {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set boxes {}
  set patches ""
  set patch 0
  set layer NULL
  set width 0
  set point {}
  set junctions [dict create]
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set point {}
        if {$opcode == 1 && [dict exists $junctions [$decoder getJunctionValue]]} {
          set point [dict get $junctions [$decoder getJunctionValue]]
        }
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
        if {[llength $point] && ($x != [lindex $point 0] || $y != [lindex $point 1])} {
          lassign $point px py
          set half [expr {$width / 2}]
          lappend boxes [list [$layer getName] [expr {min($x, $px) - $half}] [expr {min($y, $py) - $half}] \
            [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}]]
        }
        set point [list $x $y]
        dict set junctions [$decoder getJunctionId] $point
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $point px py
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {$box_layer eq "NULL" || [$box_layer getType] ne "ROUTING"} continue
          lappend boxes [list [$box_layer getName] [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
            [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
        }
        if {$pin_vias_name ne "" && [[$via getBottomLayer] getName] eq "Metal1"} {
          lappend pin_vias [list $px $py [$via getName]]
        }
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
          set width [$layer getWidth]
        }
        dict set junctions [$decoder getJunctionId] $point
      }
      8 {
        if {$patches eq ""} {
          set patches [trunk_wire_patches $wire]
        }
        lassign $point px py
        lassign [lindex $patches $patch] x0 y0 x1 y1
        incr patch
        lappend boxes [list [$layer getName] [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]]
      }
      11 {
        set rule [$decoder getRule]
        if {$rule ne "NULL"} {
          set width [$rule getWidth]
        }
      }
      12 {
        break
      }
    }
  }
  return $boxes
}

# Find the trunk: every net from the core_clk port to a partition's clock pin, the partition's own
# leaf net aside, which leaves the buffer on Metal2 straight down to the pin
proc trunk_nets {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $port]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    set leaf 1
    while {1} {
      if {!$leaf} {
        dict set nets [$net getName] $net
      }
      set leaf 0
      if {$net eq $root} break
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        error "trunk: [$net getName] has no buffer driving it"
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $nets
}

# Index of the shapes that the new trunk must keep clear of, in bins 20 um wide. Supply wiring,
# obstructions, ports and partitions are hard; other nets' wires are soft, since they can be routed again.
proc trunk_index_add {layer x0 y0 x1 y1 owner kind} {
  global trunk_index trunk_region
  lassign $trunk_region rx0 ry0 rx1 ry1
  if {$x1 < $rx0 || $x0 > $rx1 || $y1 < $ry0 || $y0 > $ry1} return
  for {set bin [expr {$x0 / 20000}]} {$bin <= $x1 / 20000} {incr bin} {
    dict lappend trunk_index $layer,$bin [list $x0 $y0 $x1 $y1 $owner $kind]
  }
}

proc trunk_build_index {trunk} {
  global trunk_index
  set trunk_index [dict create]
  set block [ord::get_db_block]
  set layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $trunk $name]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          lassign [$sbox getViaXY] vx vy
          foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} continue
            trunk_index_add $layer [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
              [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}] $name hard
          }
        } elseif {[[$sbox getTechLayer] getName] in $layers} {
          trunk_index_add [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $name hard
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
      foreach box [trunk_wire_boxes $wire] {
        lassign $box layer x0 y0 x1 y1
        if {$layer in $layers} {
          trunk_index_add $layer $x0 $y0 $x1 $y1 $name soft
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer in $layers} {
      trunk_index_add $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction hard
    }
  }
  foreach bterm [$block getBTerms] {
    set owner [expr {[$bterm getNet] eq "NULL" ? [$bterm getName] : [[$bterm getNet] getName]}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
          trunk_index_add $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner hard
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] ne "R0"} {
      error "trunk: [$inst getName] is not placed R0"
    }
    lassign [$inst getOrigin] dx dy
    foreach box [[$inst getMaster] getObstructions] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $layers} continue
      trunk_index_add [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] [$inst getName] hard
    }
    foreach iterm [$inst getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ni $layers} continue
          trunk_index_add [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] [$inst getName] hard
        }
      }
    }
  }
}

# List the shapes of the index, and of the trunk drawn so far, within a layer's spacing of a box
proc trunk_conflicts {layer x0 y0 x1 y1} {
  global trunk_index trunk_drawn
  set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set x0 [expr {$x0 - $spacing}]
  set y0 [expr {$y0 - $spacing}]
  set x1 [expr {$x1 + $spacing}]
  set y1 [expr {$y1 + $spacing}]
  set found {}
  for {set bin [expr {$x0 / 20000}]} {$bin <= $x1 / 20000} {incr bin} {
    if {![dict exists $trunk_index $layer,$bin]} continue
    foreach shape [dict get $trunk_index $layer,$bin] {
      lassign $shape sx0 sy0 sx1 sy1 owner kind
      if {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1} {
        lappend found [list $owner $kind]
      }
    }
  }
  foreach shape $trunk_drawn {
    lassign $shape slayer sx0 sy0 sx1 sy1 owner
    if {$slayer eq $layer && $sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1} {
      lappend found [list $owner hard]
    }
  }
  return [lsort -unique $found]
}

# Boxes of a planned item: {segment LAYER x0 y0 x1 y1} along its centre line, or {via NAME x y}
proc trunk_item_boxes {item} {
  set tech [ord::get_db_tech]
  if {[lindex $item 0] eq "segment"} {
    lassign $item kind layer x0 y0 x1 y1
    set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
    return [list [list $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
      [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]]
  }
  lassign $item kind name x y
  set boxes {}
  foreach box [[$tech findVia $name] getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Score planned items: hard conflicts and the soft nets that they touch. Metal1 is the pins' own layer.
proc trunk_score {items own} {
  set hard {}
  set soft {}
  foreach item $items {
    foreach box [trunk_item_boxes $item] {
      lassign $box layer x0 y0 x1 y1
      if {$layer eq "Metal1"} continue
      foreach conflict [trunk_conflicts $layer $x0 $y0 $x1 $y1] {
        lassign $conflict owner kind
        if {$owner eq $own} continue
        if {$kind eq "hard"} {
          lappend hard "$owner on $layer at ([expr {$x0 / 1000.0}], [expr {$y0 / 1000.0}])"
        } else {
          lappend soft $owner
        }
      }
    }
  }
  return [list [lsort -unique $hard] [lsort -unique $soft]]
}

# The middle one of the three Metal5 tracks between two reserved tracks, nearest to y. A TopVia1 pad
# (0.62 um) on either other track comes within 0.01 um of the reserved track's obstruction.
proc trunk_middle_track {y} {
  return [expr {840 + 1680 * round(($y - 840) / 1680.0)}]
}

# Segments of a short piece on an intermediate layer of a via stack, long enough for the layer's
# minimum area (0.144 um2 at 0.2 um width)
proc trunk_patch {layer x y} {
  set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
  if {$direction eq "HORIZONTAL"} {
    return [list [list segment $layer [expr {$x - 260}] $y $x $y] [list segment $layer $x $y [expr {$x + 260}] $y]]
  }
  return [list [list segment $layer $x [expr {$y - 260}] $x $y] [list segment $layer $x $y $x [expr {$y + 260}]]]
}

# Plan the way from one pin up to the run on Metal5 at y_run. A pin is {x y VIA1} on Metal1, or
# {x y port} for the port's Metal2 pin. Returns the items and the x at which the way lands on the run.
proc trunk_pin_way {pin y_run net_name} {
  lassign $pin x y via
  set items {}
  if {$via eq "port"} {
    # Leave the port on Metal2 to the nearest middle track whose TopVia1 pad stays inside the die
    set die_top [[[ord::get_db_block] getDieArea] yMax]
    set y_stack [trunk_middle_track $y]
    while {$y_stack + 750 > $die_top || $y_stack > $y} {
      incr y_stack -1680
    }
    lappend items [list segment Metal2 $x $y $x $y_stack]
    set y $y_stack
  } else {
    lappend items [list via $via $x $y]
    lappend items {*}[trunk_patch Metal2 $x $y]
  }
  lappend items [list via Via2_YX $x $y]

  # Go up from the pin, or from a Metal4 track a few pitches along Metal3 where a supply strap on
  # Metal4 covers the pin
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set x_up [expr {$x + 480 * $step}]
    if {$step == 0} {
      set climb [trunk_patch Metal3 $x $y]
    } else {
      set climb [list [list segment Metal3 $x $y $x_up $y]]
    }
    lappend climb [list via Via3_XY $x_up $y] {*}[trunk_patch Metal4 $x_up $y]
    if {[catch {trunk_upper_way $x_up $y $y_run $net_name} upper]} continue
    lassign $upper upper_items x_run
    lappend climb {*}$upper_items
    lassign [trunk_score $climb $net_name] hard soft
    if {![llength $hard]} {
      return [list [list {*}$items {*}$climb] $x_run]
    }
  }
  error "trunk: no way up for $net_name from ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# Plan the way from Metal4 at (x, y) to the run: on Metal4 to a run up to a row away, otherwise up
# to TopMetal1 from the middle track nearest the pin and down again on the run. Where the TopMetal1
# line meets a hard shape, it is tried a few Metal4 pitches to either side. A TopVia1's Metal5 pad
# leaves 0.01 um to wires on the tracks beside it, so the buffers' row keeps the short steps on Metal4.
proc trunk_upper_way {x y y_run net_name} {
  if {abs($y_run - $y) <= 4200} {
    set items {}
    if {$y_run != $y} {
      lappend items [list segment Metal4 $x $y $x $y_run]
    }
    lappend items [list via Via4_YX $x $y_run]
    return [list $items $x]
  }
  set items {}
  set y_middle [trunk_middle_track $y]
  if {$y_middle != $y} {
    lappend items [list segment Metal4 $x $y $x $y_middle]
  }
  lappend items [list via Via4_YX $x $y_middle]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set x_top [expr {$x + 480 * $step}]
    set climb {}
    if {$step != 0} {
      lappend climb [list segment Metal5 $x $y_middle $x_top $y_middle]
    }
    lappend climb [list via TopVia1EWNS $x_top $y_middle] [list segment TopMetal1 $x_top $y_middle $x_top $y_run] \
      [list via TopVia1EWNS $x_top $y_run]
    lassign [trunk_score $climb $net_name] hard soft
    if {![llength $hard]} {
      return [list [list {*}$items {*}$climb] $x_top]
    }
  }
  error "trunk: no free TopMetal1 line for $net_name near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# Plan a whole net on one Metal5 run: each pin's way to the run, and the run split at every landing
proc trunk_plan_net {net_name pins y_run} {
  set items {}
  set landings {}
  foreach pin $pins {
    lassign [trunk_pin_way $pin $y_run $net_name] way x
    lappend items {*}$way
    lappend landings $x
  }
  set landings [lsort -integer -unique $landings]
  for {set i 1} {$i < [llength $landings]} {incr i} {
    lappend items [list segment Metal5 [lindex $landings [expr {$i - 1}]] $y_run [lindex $landings $i] $y_run]
  }
  return $items
}

# Note where each pin of a net is reached today: the Metal1 via of its present wire on the pin, or the
# port's pin centre
proc trunk_pins {net} {
  set pins {}
  set pin_vias {}
  if {[$net getWire] ne "NULL"} {
    trunk_wire_boxes [$net getWire] pin_vias
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] port]
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set found ""
    foreach pin_via $pin_vias {
      lassign $pin_via x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set found $pin_via
        break
      }
    }
    if {$found eq ""} {
      error "trunk: no via of [$net getName] on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend pins $found
  }
  return $pins
}

# Choose a net's run among the middle tracks near its pins: no hard conflict, then the fewest other
# nets to route again, then the least TopMetal1
proc trunk_choose {net_name pins} {
  set candidates {}
  foreach pin $pins {
    set middle [trunk_middle_track [lindex $pin 1]]
    foreach step {0 -1 1 -2 2 -3 3} {
      lappend candidates [expr {$middle + 1680 * $step}]
    }
  }
  set best ""
  foreach y_run [lsort -integer -unique $candidates] {
    if {[catch {trunk_plan_net $net_name $pins $y_run} items]} continue
    lassign [trunk_score $items $net_name] hard soft
    set vertical 0
    foreach item $items {
      if {[lindex $item 0] eq "segment" && [lindex $item 1] eq "TopMetal1"} {
        incr vertical [expr {abs([lindex $item 5] - [lindex $item 3])}]
      }
    }
    set cost [expr {[llength $hard] * 1000000 + [llength $soft] * 20000 + $vertical}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $y_run $items $hard $soft]
    }
  }
  return $best
}

# Write planned items as a net's only wire, fixed, so that the detailed router keeps it as drawn
proc trunk_write {net items} {
  set tech [ord::get_db_tech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $items {
    if {[lindex $item 0] eq "segment"} {
      lassign $item kind layer x0 y0 x1 y1
      $encoder newPath [$tech findLayer $layer] FIXED
      $encoder addPoint $x0 $y0
      $encoder addPoint $x1 $y1
    } else {
      lassign $item kind name x y
      set via [$tech findVia $name]
      $encoder newPath [$via getBottomLayer] FIXED
      $encoder addPoint $x $y
      $encoder addTechVia $via
    }
  }
  $encoder end
}

# Plan the trunk of a clock port on Metal5 runs and TopMetal1 lines, net by net, each clear of those
# planned before it. Returns the planned items of each net and the other nets that they touch.
proc trunk_plan {port} {
  global trunk_region trunk_drawn
  set start [clock seconds]
  set block [ord::get_db_block]
  set trunk [trunk_nets $port]
  puts "trunk: [dict size $trunk] nets from $port to the partitions"

  # Index the shapes around the trunk's pins
  set x0 [[$block getDieArea] xMax]
  set y0 [[$block getDieArea] yMax]
  set x1 0
  set y1 0
  set all_pins [dict create]
  dict for {name net} $trunk {
    set pins [trunk_pins $net]
    dict set all_pins $name $pins
    foreach pin $pins {
      lassign $pin x y
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
  }
  set trunk_region [list [expr {$x0 - 20000}] [expr {$y0 - 20000}] [expr {$x1 + 20000}] [expr {$y1 + 20000}]]
  trunk_build_index $trunk
  puts "trunk: shapes indexed in [expr {[clock seconds] - $start}] s"

  # Plan the nets one by one
  set trunk_drawn {}
  set plans [dict create]
  set disturbed [dict create]
  dict for {name net} $trunk {
    set best [trunk_choose $name [dict get $all_pins $name]]
    if {$best eq ""} {
      error "trunk: no run found for $name"
    }
    lassign $best cost y_run items hard soft
    if {[llength $hard]} {
      error "trunk: $name meets [join $hard {, }]"
    }
    dict set plans $name $items
    foreach owner $soft {
      dict set disturbed $owner 1
    }
    set top 0
    foreach item $items {
      foreach box [trunk_item_boxes $item] {
        lappend trunk_drawn [list {*}$box $name]
      }
      if {[lindex $item 0] eq "segment" && [lindex $item 1] eq "TopMetal1"} {
        incr top [expr {abs([lindex $item 5] - [lindex $item 3])}]
      }
    }
    puts [format "trunk: %s on Metal5 at y %.2f, %.2f um of TopMetal1, touches %d other nets" \
      $name [expr {$y_run / 1000.0}] [expr {$top / 1000.0}] [llength $soft]]
  }

  return [list $trunk $plans [dict keys $disturbed]]
}

# Put an obstruction on the Metal5 track on each side of every run, in pieces clear of hard shapes. It
# starts one spacing beyond a TopVia1 pad on the run (0.31 um from its centre line), so that a wire on
# the next track (0.42 um away) cannot pass. Returns the nets that have wires under the obstructions.
proc trunk_shield {plans} {
  set block [ord::get_db_block]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set spacing [$metal5 getSpacing]
  set near [expr {310 + $spacing}]
  set far [expr {$near + 120}]
  set step 2000
  set touched [dict create]
  set pieces 0
  dict for {name items} $plans {
    foreach item $items {
      lassign $item kind layer x0 y0 x1 y1
      if {$kind ne "segment" || $layer ne "Metal5" || $y0 != $y1} continue
      set left [expr {min($x0, $x1)}]
      set right [expr {max($x0, $x1)}]
      foreach {low high} [list [expr {$y0 + $near}] [expr {$y0 + $far}] [expr {$y0 - $far}] [expr {$y0 - $near}]] {
        set open ""
        for {set x $left} {$x < $right} {incr x $step} {
          set end [expr {min($x + $step, $right)}]
          set hard 0
          foreach conflict [trunk_conflicts Metal5 $x $low $end $high] {
            lassign $conflict owner type
            if {$owner in [list $name obstruction]} continue
            if {$type eq "hard"} {
              set hard 1
            } else {
              dict set touched $owner 1
            }
          }
          if {!$hard && $open eq ""} {
            set open $x
          }
          if {($hard || $end >= $right) && $open ne ""} {
            set close [expr {$hard ? $x : $end}]
            if {$close > $open} {
              odb::dbObstruction_create $block $metal5 $open $low $close $high
              incr pieces
            }
            set open ""
          }
        }
      }
    }
  }
  puts "trunk: $pieces Metal5 obstructions beside the runs, [dict size $touched] nets under them"
  return [dict keys $touched]
}

# Draw the trunk of a clock port, route again every other net that the new wires touch, and stop on
# any violation that the router leaves after the retries
proc trunk_redraw {port passes report {retries 0}} {
  set start [clock seconds]
  set block [ord::get_db_block]
  lassign [trunk_plan $port] trunk plans disturbed

  # Draw the trunk and take up the wires that it touches
  dict for {name items} $plans {
    trunk_write [$block findNet $name] $items
  }
  # Keep the Metal5 tracks beside each run free of other nets. With signal wires on both of them the
  # coupling took up to 0.11 pF more on a 1 mm run, and the partitions' clock 0.14 to 0.19 ns later.
  set shielded [trunk_shield $plans]
  foreach name $shielded {
    if {$name ni $disturbed} {
      lappend disturbed $name
    }
  }

  set taken 0
  foreach name $disturbed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $trunk $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr taken
    }
  }
  puts "trunk: [dict size $plans] nets drawn, $taken other nets to route again"

  # Route the nets taken up within their guides from global routing. Where violations are left, the
  # other nets that the report names lose their wires and are routed again, up to retries times: in
  # release 1.2's top the first passes left 6 shorts between signal nets squeezed onto the two Metal5
  # tracks below the runs of trunk_4, h0 and trunk_5 over the fail merger.
  for {set attempt 0} {1} {incr attempt} {
    set file [expr {$attempt == 0 ? $report : "[file rootname $report].retry$attempt.rpt"}]
    detailed_route -droute_end_iter $passes -verbose 1 -output_drc $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set violations [regexp -all -line {^\s*violation type:} $text]
    puts "trunk: attempt [expr {$attempt + 1}] leaves $violations router violations,\
      [format %.1f [expr {([clock seconds] - $start) / 60.0}]] minutes"
    if {$violations == 0} {
      return $disturbed
    }
    set named {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "trunk: the router's report $file names $name, which the database does not hold"
      }
      if {[dict exists $trunk $name] || [$net getSigType] in {POWER GROUND} || $name in $named} continue
      lappend named $name
    }
    if {$attempt >= $retries || [llength $named] == 0} {
      error "trunk: $violations router violations left after drawing the trunk ($file)"
    }
    foreach name $named {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "trunk: routes [join $named { }] again"
  }
}

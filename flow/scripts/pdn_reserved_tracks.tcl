# Grid via stacks off the reserved tracks

# Move the Metal5 part of each supply via stack that comes within Metal5 spacing of a reserved track to
# the middle of its gap, 0.84 um above a multiple of 1.68 um, and bridge it to the rail's stack on Metal4.
# The TopMetal1 straps run upright, so they still land on the moved TopVia1 cuts. Where the stack goes
# on up through a TopVia2 that stays in place (the top's channel straps), the moved TopVia1's 1.26 um
# TopMetal1 pad would stand out of the 1.90 um TopVia2 pad by a sliver narrower than the layer's
# 1.64 um minimum width (rule TM1.a, run r15), so the two pads are covered by one TopMetal1 rectangle.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set topmetal1 [$tech findLayer TopMetal1]
set period [expr {round(1.68 * $dbu)}]
set base [[$block getDieArea] yMin]
set keep_out [expr {[$metal5 getWidth] / 2 + [$metal5 getSpacing]}]

set moved 0
set kept 0
set bridged 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue

  # Collect the net's stacks by via origin, with their Metal5 fill
  set stacks [dict create]
  set fills [dict create]
  set pads {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} continue
        set layers [lmap box [$via getBoxes] {$box getTechLayer}]
        if {$metal5 ni $layers} {
          # A TopMetal1 pad of a via that stays in place
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $topmetal1} continue
            lassign [$sbox getViaXY] vx vy
            lappend pads [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
              [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          }
          continue
        }
        dict lappend stacks [$sbox getViaXY] $sbox
      } elseif {[$sbox getTechLayer] eq $metal5 && [$sbox getWireShapeType] eq "DRCFILL"} {
        dict lappend fills [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]] $sbox
      }
    }
  }

  dict for {origin vias} $stacks {
    lassign $origin x y
    set shapes $vias
    if {[dict exists $fills $origin]} {
      lappend shapes {*}[dict get $fills $origin]
    }

    # Find the Metal5 extent and the Metal4 pad of the stack's upper vias
    set extent {}
    set pad ""
    foreach sbox $shapes {
      if {![$sbox isVia]} {
        lappend extent [$sbox yMin] [$sbox yMax]
        continue
      }
      foreach box [[$sbox getBlockVia] getBoxes] {
        if {[$box getTechLayer] eq $metal5} {
          lappend extent [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]
        } elseif {[$box getTechLayer] eq $metal4} {
          set pad [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set low [tcl::mathfunc::min {*}$extent]
    set high [tcl::mathfunc::max {*}$extent]

    # Skip a stack that already keeps its distance from the tracks around it
    set track [expr {$base + int(floor(double($low - $keep_out - $base) / $period) + 1) * $period}]
    if {$track >= $high + $keep_out} continue
    set target [expr {$base + int(floor(double($y - $base) / $period)) * $period + $period / 2}]
    set shift [expr {$target - $y}]
    if {$pad eq "" || $high - $low > $period - 2 * $keep_out || $shift == 0} {
      incr kept
      puts "reserved tracks: cannot move the [$net getName] stack at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
      continue
    }

    # The TopMetal1 pads of the upper vias, relative to the stack's origin
    set tm1boxes {}
    foreach sbox $vias {
      foreach box [[$sbox getBlockVia] getBoxes] {
        if {[$box getTechLayer] eq $topmetal1} {
          lappend tm1boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    # Rebuild the upper vias and fill at the target, and bridge them on Metal4
    set swire [[lindex $vias 0] getSWire]
    foreach sbox $shapes {
      if {[$sbox isVia]} {
        odb::dbSBox_create $swire [$sbox getBlockVia] $x $target [$sbox getWireShapeType]
      } else {
        odb::dbSBox_create $swire $metal5 [$sbox xMin] [expr {[$sbox yMin] + $shift}] \
          [$sbox xMax] [expr {[$sbox yMax] + $shift}] DRCFILL
      }
      odb::dbSBox_destroy $sbox
    }
    lassign $pad px0 py0 px1 py1
    odb::dbSBox_create $swire $metal4 [expr {$x + $px0}] [expr {min($y, $target) + $py0}] \
      [expr {$x + $px1}] [expr {max($y, $target) + $py1}] NONE
    incr moved

    # Cover a moved TopMetal1 pad and the pad it met before the move with one rectangle, where the
    # moved pad no longer lies inside that pad
    foreach box $tm1boxes {
      lassign $box bx0 by0 bx1 by1
      set ox0 [expr {$x + $bx0}]
      set ox1 [expr {$x + $bx1}]
      set oy0 [expr {$y + $by0}]
      set oy1 [expr {$y + $by1}]
      set ny0 [expr {$oy0 + $shift}]
      set ny1 [expr {$oy1 + $shift}]
      foreach other $pads {
        lassign $other qx0 qy0 qx1 qy1
        if {$qx1 < $ox0 || $qx0 > $ox1 || $qy1 < $oy0 || $qy0 > $oy1} continue
        if {$qx0 <= $ox0 && $qx1 >= $ox1 && $qy0 <= $ny0 && $qy1 >= $ny1} continue
        odb::dbSBox_create $swire $topmetal1 [expr {min($qx0, $ox0)}] [expr {min($qy0, $ny0)}] \
          [expr {max($qx1, $ox1)}] [expr {max($qy1, $ny1)}] NONE
        incr bridged
      }
    }
  }
}
puts "reserved tracks: moved $moved supply via stacks into the gaps between reserved tracks, $kept left in place"
puts "reserved tracks: covered $bridged moved TopMetal1 pads together with the TopVia2 pads they met"

# Site, after global placement

# Move the north-band units' cells that the placer left south of the north band up into it, all but
# the reorder-buffer read register, which must stand at the SRAM pins of its lane. Left there, the
# record path and the address words filled the high lane band, and 676 nets had to leave that band
# through the spine, which offers about 480 tracks.
#
# Each moved cell keeps its x and goes to the first bin north of the band's south edge, in its own
# column or the nearest one with room, whose cells stay at or below the target density. Packed into
# one band 60 um deep, as in run r9, the moved cells and the buffers that repair put among them
# filled the band to 90%, and detailed routing left 4,723 violations there. Detailed placement then
# legalizes the cells within their bins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set north_edge [expr {[[[$block findInst u_addr_mask/u_sram] getBBox] yMax] + round(12.0 * $dbu)}]
set band_target 0.65
set bin_width [expr {round(24.0 * $dbu)}]
set row_height [[lindex [$block getRows] 0] getSite]
set bin_height [expr {4 * [$row_height getHeight]}]
set columns [expr {([$core xMax] - [$core xMin]) / $bin_width + 1}]
set bin_rows [expr {([$core yMax] - $north_edge) / $bin_height}]

proc band_bin_area {boxes core north_edge bin_width bin_height column row} {
  # Free area of one bin: its box less the macros and hard blockages over it
  set x0 [expr {[$core xMin] + $column * $bin_width}]
  set y0 [expr {$north_edge + $row * $bin_height}]
  set x1 [expr {min($x0 + $bin_width, [$core xMax])}]
  set y1 [expr {$y0 + $bin_height}]
  set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach box $boxes {
    set w [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set h [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$w > 0 && $h > 0} {
      set free [expr {$free - double($w) * $h}]
    }
  }
  return [expr {max($free, 0.0)}]
}

set obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend obstructions [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstructions [$blockage getBBox]
  }
}

# Cells to move, and the occupancy of every bin by the cells that stay
set to_move {}
array set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isFixed]} continue
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {$y < $north_edge && [regexp {^u_(retire|sequencer|addr_gen|tag_alloc|control)/} $name] &&
      ![string match {u_retire/reorder_q*} $name]} {
    lappend to_move [list $inst $x $y $area]
    continue
  }
  if {$y < $north_edge} continue
  set column [expr {($x - [$core xMin]) / $bin_width}]
  set row [expr {($y - $north_edge) / $bin_height}]
  set key $column,$row
  set used($key) [expr {([info exists used($key)] ? $used($key) : 0.0) + $area}]
}

# Nearest to the band first, so that the cells that were closest to it stay closest
set to_move [lsort -integer -decreasing -index 2 $to_move]
array set capacity {}
set moved 0
set deepest 0
foreach item $to_move {
  lassign $item inst x y area
  set home [expr {($x - [$core xMin]) / $bin_width}]
  set placed 0
  for {set offset 0} {$offset < $columns && !$placed} {incr offset} {
    foreach column [lsort -unique [list [expr {$home - $offset}] [expr {$home + $offset}]]] {
      if {$column < 0 || $column >= $columns} continue
      for {set row 0} {$row < $bin_rows} {incr row} {
        set key $column,$row
        if {![info exists capacity($key)]} {
          set capacity($key) [expr {$band_target *
            [band_bin_area $obstructions $core $north_edge $bin_width $bin_height $column $row]}]
        }
        set now [expr {[info exists used($key)] ? $used($key) : 0.0}]
        if {$now + $area <= $capacity($key)} {
          set used($key) [expr {$now + $area}]
          set new_x $x
          if {$column != $home} {
            set new_x [expr {[$core xMin] + $column * $bin_width + $bin_width / 2}]
          }
          set rows_in_bin [expr {$bin_height / [$row_height getHeight]}]
          set new_y [expr {$north_edge + $row * $bin_height +
            (($moved * 7919) % $rows_in_bin) * [$row_height getHeight]}]
          $inst setLocation $new_x $new_y
          set deepest [expr {max($deepest, $row + 1)}]
          set placed 1
          break
        }
      }
      if {$placed} break
    }
  }
  if {!$placed} {
    error "site bands: no room in the north band for [$inst getName]"
  }
  incr moved
}
puts [format "site bands: moved %d cells of the north-band units into the north band, at most %.1f um deep" \
  $moved [expr {$deepest * $bin_height / double($dbu)}]]

# Dump the supply nets' shapes on one layer as rectangles in microns, one per line, via pads included.
# Generated input for tm1_width.py; run as
#   GRID_DB=<odb> GRID_LAYER=TopMetal1 GRID_OUT=<txt> openroad -no_init -exit scripts/analysis/grid_shapes.tcl
# With GRID_PDN set to a grid script, that script is run on the database first (the floorplan's grid step).
read_db $::env(GRID_DB)
if {[info exists ::env(GRID_PDN)]} {
  source $::env(GRID_PDN)
}
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $::env(GRID_LAYER)]
if {$layer eq "NULL"} {
  error "grid_shapes: no layer $::env(GRID_LAYER)"
}
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(GRID_OUT) w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          error "grid_shapes: a technology via in [$net getName], not handled"
        }
        lassign [$sbox getViaXY] vx vy
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $layer} continue
          puts $out "[$net getName] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]"
          incr count
        }
      } elseif {[$sbox getTechLayer] eq $layer} {
        puts $out "[$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
        incr count
      }
    }
  }
}
close $out
puts "grid_shapes: $count shapes on $::env(GRID_LAYER), database units $dbu"

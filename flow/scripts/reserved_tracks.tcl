# Reserved Metal5 tracks

# Block every fourth Metal5 track from the die origin, across the die, for the chip's test-head bus.
# The track grid leaves these tracks out, but the detailed router still drops short jogs and patches on
# them. Each obstruction covers exactly the track's own wire, 0.2 um wide, so a wire on the next track
# keeps its 0.21 um spacing.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set period [expr {round(1.68 * $dbu)}]
set half_width [expr {[$metal5 getWidth] / 2}]
set reserved 0
for {set y [$die yMin]} {$y <= [$die yMax]} {incr y $period} {
  odb::dbObstruction_create $block $metal5 [$die xMin] [expr {max($y - $half_width, [$die yMin])}] \
    [$die xMax] [expr {min($y + $half_width, [$die yMax])}]
  incr reserved
}
puts "reserved tracks: $reserved Metal5 obstructions"

# Routing tracks

# Place every track on the cells' grid: 0.48 um across, 0.42 um upward
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# Leave out every fourth Metal5 track, counted from the die origin, for the chip's test-head bus.
# The three remaining tracks of each group of four form three patterns of pitch 1.68 um.
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.42 -y_pitch 1.68
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set grid [$block findTrackGrid $metal5]
set dbu [$block getDbUnitsPerMicron]
set die_height [[$block getDieArea] dy]
foreach offset {0.84 1.26} {
  set origin [expr {round($offset * $dbu)}]
  set step [expr {round(1.68 * $dbu)}]
  set count [expr {($die_height - $origin) / $step + 1}]
  $grid addGridPatternY $origin $count $step
}

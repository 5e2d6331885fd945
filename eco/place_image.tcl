# Picture of the layout around one instance and its input net, for the ECO's run records.
# IMAGE_DB, IMAGE_PNG, IMAGE_INST (the gate), IMAGE_HALF (half the picture's width in um, 6 by default),
# IMAGE_LAYERS (the routing layers shown; Metal1, Via1 and Metal2 by default, what the antenna deck
# sees while Metal2 is etched), IMAGE_HIGHLIGHT (1 to highlight the gate's input net; 0 by default)

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set inst [$block findInst $::env(IMAGE_INST)]
if {$inst eq "NULL"} {
  puts "image: no instance $::env(IMAGE_INST)"
  exit 1
}
set half [expr {[info exists ::env(IMAGE_HALF)] ? $::env(IMAGE_HALF) : 6.0}]
set box [$inst getBBox]
set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set area [list [expr {$cx - $half}] [expr {$cy - $half * 0.6}] [expr {$cx + $half}] [expr {$cy + $half * 0.6}]]

# Cells, pins and the signal routing on the chosen layers
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
set layers [expr {[info exists ::env(IMAGE_LAYERS)] ? $::env(IMAGE_LAYERS) : {Metal1 Via1 Metal2}}]
foreach layer $layers {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pin Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists ::env(IMAGE_HIGHLIGHT)] && $::env(IMAGE_HIGHLIGHT)} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      select -type Net -name [[$iterm getNet] getName] -highlight 0
    }
  }
}
save_image -area $area -resolution 0.01 $::env(IMAGE_PNG)
puts "image: wrote $::env(IMAGE_PNG) around $::env(IMAGE_INST) ([format %.2f $cx], [format %.2f $cy]), layers $layers"

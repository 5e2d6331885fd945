# Reserved track supply fault for the rules report

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Take the first Metal5 strap of VDD
set net [$block findNet VDD]
set metal5 [$tech findLayer Metal5]
set strap ""
foreach swire [$net getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [$sbox getTechLayer] eq $metal5 && [$sbox getWireShapeType] eq "STRIPE"} {
      set strap $sbox
      break
    }
  }
  if {$strap ne ""} break
}
if {$strap eq ""} {
  puts "bad_rules_supply: VDD has no Metal5 strap"
  exit 1
}

# Copy 20 um of it onto the reserved track next below, as a strap of its own width
set period [expr {round(1.68 * $dbu)}]
set track [expr {[$die yMin] + (([$strap yMin] - [$die yMin]) / $period) * $period}]
set half [expr {[$strap getDY] / 2}]
set x0 [$strap xMin]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $metal5 $x0 [expr {$track - $half}] [expr {$x0 + 20 * $dbu}] [expr {$track + $half}] STRIPE
puts "bad_rules_supply: VDD has a Metal5 strap from x [expr {$x0 / double($dbu)}] um on the track at y [expr {$track / double($dbu)}] um"
write_db $::env(BAD_DB)

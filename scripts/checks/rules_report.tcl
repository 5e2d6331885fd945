# Manufacturability rules report

set failures 0

# Print one rule's result and count the failures
proc verdict {name problems} {
  global failures
  if {[llength $problems]} {
    puts "rules: $name FAIL"
    foreach problem [lrange $problems 0 14] {
      puts "rules:   $problem"
    }
    if {[llength $problems] > 15} {
      puts "rules:   and [expr {[llength $problems] - 15}] more"
    }
    incr failures
  } else {
    puts "rules: $name ok"
  }
}

# Stop at once when an input is missing or unreadable
proc give_up {message} {
  puts "rules: $message"
  puts "rules: FAIL"
  exit 1
}

foreach name {RULES_LEVEL RULES_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set level $::env(RULES_LEVEL)
if {$level ni {stx_site alanya_stx}} {
  give_up "unknown level $level"
}
if {![file readable $::env(RULES_DB)]} {
  give_up "cannot read $::env(RULES_DB)"
}
puts "rules: $level from $::env(RULES_DB)"

read_db $::env(RULES_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$::env(RULES_DB) holds no design"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# Read a wire's patches from its raw data, in their order in the wire. The decoder cannot hand their
# corners to Tcl, so each patch opcode (14) is read with the three operands after it.
proc wire_patches {wire} {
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

# Decode a routed wire into its shapes: {segment LAYER LENGTH x0 y0 x1 y1} for each wire segment and
# {box LAYER 0 x0 y0 x1 y1} for each via box and patch. Segments are boxes of the path's width.
set decoder [odb::dbWireDecoder]
proc wire_shapes {wire} {
  global decoder
  set shapes {}
  set patches ""
  set patch 0
  $decoder begin $wire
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
        lassign $point px py
        if {[llength $point] && $layer ne "NULL" && ($x != $px || $y != $py)} {
          set half [expr {$width / 2}]
          set length [expr {abs($x - $px) + abs($y - $py)}]
          lappend shapes [list segment [$layer getName] $length \
            [expr {min($x, $px) - $half}] [expr {min($y, $py) - $half}] \
            [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}]]
        }
        set point [list $x $y]
        dict set junctions [$decoder getJunctionId] $point
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        if {![llength $point]} {
          give_up "cannot place a via of [[$wire getNet] getName]"
        }
        lassign $point px py
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {$box_layer eq "NULL"} continue
          lappend shapes [list box [$box_layer getName] 0 \
            [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
            [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
        }
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
          set width [$layer getWidth]
        }
        dict set junctions [$decoder getJunctionId] $point
      }
      8 {
        if {$patches eq ""} {
          set patches [wire_patches $wire]
        }
        if {$patch >= [llength $patches] || ![llength $point]} {
          give_up "cannot read the patches of [[$wire getNet] getName]"
        }
        lassign $point px py
        lassign [lindex $patches $patch] x0 y0 x1 y1
        incr patch
        lappend shapes [list box [$layer getName] 0 [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]]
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
  return $shapes
}

# Classify the cell masters
proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}
proc is_flip_flop {master} {
  return [expr {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}
proc is_repeater {master} {
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Signal sinks of a net and the nets that a clock passes on to through a cell. Clock gates pass it on,
# registers and macros end it.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}
proc passed_on {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match BLOCK* [$master getType]] || [is_flip_flop $master]} {
    return {}
  }
  if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
    return {}
  }
  set nets {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  return $nets
}

# Walk a clock tree from its port: each net with the net that drives it
proc clock_tree {port_net} {
  set parents [dict create $port_net ""]
  set queue [list $port_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [sinks $net] {
      foreach next [passed_on $iterm] {
        if {![dict exists $parents $next]} {
          dict set parents $next $net
          lappend queue $next
        }
      }
    }
  }
  return $parents
}

# Sum the routed length of nets by layer, and count their vias by cut layer and their pins
proc layer_lengths {nets} {
  set lengths [dict create]
  set vias [dict create]
  set unrouted {}
  set pins 0
  foreach net $nets {
    incr pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted [$net getName]
      continue
    }
    foreach shape [wire_shapes $wire] {
      lassign $shape kind layer length
      if {$kind eq "segment"} {
        dict incr lengths $layer $length
      } elseif {[[[ord::get_db_tech] findLayer $layer] getType] eq "CUT"} {
        dict incr vias $layer
      }
    }
  }
  return [list $lengths $vias $unrouted $pins]
}
proc layer_text {lengths} {
  global tech
  set total 0
  dict for {layer length} $lengths {
    incr total $length
  }
  set parts {}
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[dict exists $lengths $name]} {
      set length [dict get $lengths $name]
      lappend parts [format "%s %s um (%.1f%%)" $name [um $length] [expr {$total ? 100.0 * $length / $total : 0.0}]]
    }
  }
  return [list $total [join $parts ", "]]
}

# Count the site's bands: the spans of core between SRAM rows that are over 20 um tall
proc site_bands {} {
  global block dbu
  set core [$block getCoreArea]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend rows [list [$box yMin] [$box yMax]]
    }
  }
  set bottom [$core yMin]
  set bands 0
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row row_bottom row_top
    if {$row_bottom - $bottom > round(20.0 * $dbu)} {
      incr bands
    }
    set bottom [expr {max($bottom, $row_top)}]
  }
  return [expr {$bands + 1}]
}

# Signal inputs of an instance
proc sinks_of_inst {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# List each trunk net with wire off the trunk's layers beyond its own pins' allowance
proc trunk_nets_off {nets layers} {
  global allowance
  set listed 0
  foreach net $nets {
    lassign [layer_lengths [list $net]] lengths vias unrouted pins
    set off 0
    dict for {layer length} $lengths {
      if {$layer ni $layers} {
        incr off $length
      }
    }
    if {$off > $allowance * $pins} {
      if {$listed < 10} {
        puts "rules:   [$net getName]: [um $off] um off [join $layers { and }] for $pins pins"
      }
      incr listed
    }
  }
  puts "rules:   $listed trunk nets over their own allowance"
}

# Clock trees and trunks. A trunk is held to its layers except for pin access: below or above them it may
# carry at most 5 um of wire for each pin on its nets.
set problems {}
set allowance [expr {5 * $dbu}]
if {$level eq "stx_site"} {
  set trunk_layers {Metal4 Metal5}
  set clock_ports {core_clk}
} else {
  set trunk_layers {Metal5 TopMetal1}
  set clock_ports {core_clk regport_clk}
}
puts "rules: clock trunks on [join $trunk_layers { or }], at most [um $allowance] um a pin elsewhere"
set trunks {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "no net on the port $port"
    continue
  }
  set root [$bterm getNet]
  set tree [clock_tree $root]
  lassign [layer_lengths [dict keys $tree]] lengths vias unrouted
  lassign [layer_text $lengths] total text
  puts "rules: $port tree, [dict size $tree] nets, [um $total] um: $text"
  puts "rules: $port tree vias: [join [lmap {layer count} $vias {format "%s %d" $layer $count}] {, }]"
  if {[llength $unrouted]} {
    lappend problems "$port tree has [llength $unrouted] nets without routing, such as [lindex $unrouted 0]"
  }
  if {$port ne "core_clk"} continue

  # Take the site's trunk from the pin down the spine to the input of each band's tap buffer: the
  # pin's net, the trunk buffers, the feed nets and any buffer that the flow put on them. Each band
  # between the SRAM rows must have its tap on the trunk.
  if {$level eq "stx_site"} {
    set bands [site_bands]
    set taps {}
    foreach inst [$block getInsts] {
      if {[regexp {^core_clk_tap_([0-9]+)$} [$inst getName] -> index]} {
        dict set taps $index $inst
      }
    }
    puts "rules: site trunk, [dict size $taps] band taps for $bands bands"
    if {[dict size $taps] != $bands} {
      lappend problems "[dict size $taps] band tap buffers (core_clk_tap_*) for $bands bands"
    }
    set path {}
    foreach index [lsort -integer [dict keys $taps]] {
      set tap [dict get $taps $index]
      set inputs [sinks_of_inst $tap]
      if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
        lappend problems "[$tap getName] has no single input net"
        continue
      }
      set net [[lindex $inputs 0] getNet]
      if {![dict exists $tree $net]} {
        lappend problems "[$tap getName] is not fed from the core_clk pin"
        continue
      }
      set depth 0
      while {$net ne ""} {
        incr depth
        if {$net ni $path} {
          lappend path $net
        }
        set net [dict get $tree $net]
      }
      puts "rules:   [$tap getName]: $depth trunk nets from the pin"
    }
    # List the trunk from the pin down
    set ordered {}
    foreach net $path {
      set depth 0
      for {set up $net} {$up ne ""} {set up [dict get $tree $up]} {
        incr depth
      }
      lappend ordered [list $depth $net]
    }
    set path [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 1}]
    if {[llength $path]} {
      lappend trunks [list "core_clk trunk" $path]
    }
    trunk_nets_off $path $trunk_layers
  } else {
    set partitions 0
    foreach inst [$block getInsts] {
      if {![string match BLOCK* [[$inst getMaster] getType]]} continue
      set pin [$inst findITerm core_clk]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
      incr partitions
      set net [$pin getNet]
      if {![dict exists $tree $net]} {
        lappend problems "[$inst getName]/core_clk is not on the core_clk tree"
        continue
      }
      set path {}
      while {$net ne ""} {
        set path [linsert $path 0 $net]
        set net [dict get $tree $net]
      }
      lappend trunks [list "core_clk trunk to [$inst getName]" $path]
    }
    if {!$partitions} {
      lappend problems "no partition has a core_clk pin on a net"
    }
  }
}
foreach trunk $trunks {
  lassign $trunk name path
  lassign [layer_lengths $path] lengths vias unrouted pins
  lassign [layer_text $lengths] total text
  set off 0
  dict for {layer length} $lengths {
    if {$layer ni $trunk_layers} {
      incr off $length
    }
  }
  puts "rules: $name, [llength $path] nets ([join [lmap net [lrange $path 0 3] {$net getName}] {, }][expr {[llength $path] > 4 ? ", ..." : ""}])"
  puts "rules:   [um $total] um: $text"
  puts "rules:   [um $off] um off its layers, allowed [um [expr {$allowance * $pins}]] um for $pins pins"
  if {[llength $unrouted]} {
    lappend problems "$name has nets without routing, such as [lindex $unrouted 0]"
  } elseif {$total == 0} {
    lappend problems "$name has no wire"
  }
  if {$off > $allowance * $pins} {
    lappend problems "$name has [um $off] um off [join $trunk_layers { and }], more than [um [expr {$allowance * $pins}]] um"
  }
}
if {![llength $trunks]} {
  lappend problems "no core_clk trunk found"
}
verdict clock-trunks $problems

# Padding: a free site on each side of every cell with five or more signal pins and of every flip-flop.
# Fill and decap cells count as free, and macros as occupied.
set problems {}
set padded_masters [dict create]
set wide 0
set flops 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    if {[signal_pins $master] >= 5} {
      dict set padded_masters [$master getName] 1
      incr wide
    } elseif {[is_flip_flop $master]} {
      dict set padded_masters [$master getName] 1
      incr flops
    }
  }
}
set rows [$block getRows]
if {![llength $rows]} {
  give_up "the database has no rows"
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set by_row [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set box [$inst getBBox]
  if {[string match BLOCK* $type]} {
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {$type eq "CORE_SPACER" || [regexp {fill|decap} [$master getName]]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend problems "[$inst getName] is not placed"
    continue
  }
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded_masters [$master getName]] [$inst getName] [$box yMax]]
}
set padded_cells 0
set violations 0
dict for {y row} $by_row {
  set row [lsort -integer -index 0 $row]
  set count [llength $row]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $row $i] x0 x1 padded name y1
    if {!$padded} continue
    incr padded_cells
    set sides {}
    if {$i > 0 && [lindex $row [expr {$i - 1}] 1] > $x0 - $site_width} {
      lappend sides "west of it [lindex $row [expr {$i - 1}] 3]"
    }
    if {$i < $count - 1 && [lindex $row [expr {$i + 1}] 0] < $x1 + $site_width} {
      lappend sides "east of it [lindex $row [expr {$i + 1}] 3]"
    }
    foreach macro $macro_boxes {
      lassign $macro macro_name mx0 my0 mx1 my1
      if {$my0 < $y1 && $my1 > $y && $mx0 < $x1 + $site_width && $mx1 > $x0 - $site_width} {
        lappend sides "beside the macro $macro_name"
      }
    }
    if {[llength $sides]} {
      incr violations
      lappend problems "$name at ([um $x0], [um $y]) has no free site [join $sides { and }]"
    }
  }
}
puts "rules: padding on $wide masters with five or more signal pins and $flops other flip-flops"
puts "rules: $padded_cells padded cells, $violations padding violations"
verdict padding $problems

# Reserved Metal5 tracks: every fourth track from the die origin at 0.42 um pitch carries no signal or
# supply shape. A shape is on a track when it overlaps the track's own wire, 0.2 um wide.
set problems {}
set metal5 [$tech findLayer Metal5]
if {$metal5 eq "NULL"} {
  give_up "the technology has no Metal5"
}
set period [expr {round(1.68 * $dbu)}]
set half_track [expr {[$metal5 getWidth] / 2}]
set base [$die yMin]
proc reserved_track {y0 y1} {
  global period half_track base
  set k [expr {int(floor(double($y0 - $half_track - $base) / $period)) + 1}]
  set track [expr {$base + $k * $period}]
  if {$track < $y1 + $half_track} {
    return $track
  }
  return ""
}

# Metal5 boxes of a net's special wiring and pins, each as {ORIGIN x0 y0 x1 y1}. A special via's boxes
# come from its via definition, placed at the via's origin.
proc special_metal5 {net} {
  global metal5
  set found {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {$via eq "NULL"} {
          give_up "cannot read a special via of [$net getName]"
        }
        lassign [$sbox getViaXY] vx vy
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $metal5} {
            lappend found [list "via stack ([$via getName])" \
              [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $metal5} {
        switch [$sbox getWireShapeType] {
          STRIPE {set origin strap}
          FOLLOWPIN {set origin rail}
          DRCFILL {set origin "via stack fill"}
          default {set origin "special wire"}
        }
        lappend found [list $origin [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $metal5} {
          lappend found [list pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $found
}

# Sort every net's Metal5 shapes into signal and supply, and keep those on a track
set signal_nets 0
set supply_nets 0
set routed 0
set metal5_shapes [dict create signal 0 supply 0]
set on_tracks [dict create signal {} supply {}]
set supply_origins [dict create]
foreach net [$block getNets] {
  set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
  set candidates [special_metal5 $net]
  if {$kind eq "supply"} {
    incr supply_nets
  } else {
    incr signal_nets
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {$kind eq "signal"} {
      incr routed
    }
    foreach shape [wire_shapes $wire] {
      lassign $shape type layer length x0 y0 x1 y1
      if {$layer eq "Metal5"} {
        lappend candidates [list $type $x0 $y0 $x1 $y1]
      }
    }
  }
  foreach candidate $candidates {
    lassign $candidate origin x0 y0 x1 y1
    dict incr metal5_shapes $kind
    set track [reserved_track $y0 $y1]
    if {$track eq ""} continue
    set text "[$net getName]: $origin on Metal5 from ([um $x0], [um $y0]) to ([um $x1], [um $y1]) is on the track at y [um $track]"
    dict lappend on_tracks $kind $text
    if {$kind eq "supply"} {
      dict lappend supply_origins $origin $text
    }
  }
}
puts "rules: $signal_nets signal nets, $routed routed, [dict get $metal5_shapes signal] Metal5 signal shapes"
puts "rules: $supply_nets supply nets, [dict get $metal5_shapes supply] Metal5 supply shapes"
puts "rules: [llength [dict get $on_tracks signal]] signal shapes on reserved Metal5 tracks"
puts "rules: [llength [dict get $on_tracks supply]] supply shapes on reserved Metal5 tracks"
dict for {origin shapes} $supply_origins {
  puts "rules:   [llength $shapes] from $origin"
}

# List the signal shapes first, then up to three supply shapes of each origin
set problems [dict get $on_tracks signal]
dict for {origin shapes} $supply_origins {
  lappend problems {*}[lrange $shapes 0 2]
}
if {!$routed} {
  lappend problems "no signal net is routed"
}
if {!$supply_nets || ![dict get $metal5_shapes supply]} {
  lappend problems "no supply net has a Metal5 shape"
}
verdict reserved-tracks $problems

if {$failures} {
  puts "rules: FAIL ($failures rules)"
  exit 1
}
puts "rules: PASS"
exit 0

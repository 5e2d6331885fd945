# Antenna diodes on a routed level

# Find the padded masters, as padding.tcl and the rules report pad them
proc diode_padded_masters {} {
  set padded [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      set flop [expr {[$master isSequential] && [$master findMTerm CLK] ne "NULL" \
        && [$master findMTerm GCLK] eq "NULL"}]
      if {$signals >= 5 || $flop} {
        dict set padded [$master getName] 1
      }
    }
  }
  return $padded
}

proc diode_is_filler {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {fill|decap} [$master getName]]}]
}

# Note the rows and the cells on them, as {x0 x1 padded name}. Fill and decap cells count as free.
proc diode_occupancy {} {
  global diode_rows diode_spans diode_site_width
  set block [ord::get_db_block]
  set padded [diode_padded_masters]
  set diode_rows {}
  set diode_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set diode_site_width [[$row getSite] getWidth]
    lappend diode_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
    dict set diode_spans [$box yMin] {}
  }
  set diode_rows [lsort -integer -index 0 [lsort -integer -index 1 $diode_rows]]
  set wide {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[diode_is_filler $master] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    if {[string match BLOCK* [$master getType]]} {
      lappend wide [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
      continue
    }
    dict lappend diode_spans [$box yMin] \
      [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]] [$inst getName]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend wide [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
  }
  foreach row $diode_rows {
    lassign $row y x0 x1 orient y1
    foreach span $wide {
      lassign $span wx0 wy0 wx1 wy1 name
      if {$wy0 < $y1 && $wy1 > $y} {
        dict lappend diode_spans $y [list $wx0 $wx1 0 $name]
      }
    }
  }
  dict for {y spans} $diode_spans {
    dict set diode_spans $y [lsort -integer -index 0 [lsort -unique $spans]]
  }
}

proc diode_take {name x0 x1 y} {
  global diode_spans
  set spans [dict get $diode_spans $y]
  set index [lsearch -bisect -integer -index 0 $spans $x0]
  dict set diode_spans $y [linsert $spans [expr {$index + 1}] [list $x0 $x1 0 $name]]
}

# List padded cells without a free site beside them, with the neighbours that take it. A placement
# blockage takes none, as in the rules report.
proc diode_conflicts {} {
  global diode_spans diode_site_width
  set found [dict create]
  dict for {y spans} $diode_spans {
    set spans [lsearch -all -inline -not -exact -index 3 $spans ""]
    set count [llength $spans]
    for {set i 0} {$i < $count - 1} {incr i} {
      lassign [lindex $spans $i] x0 x1 padded name
      lassign [lindex $spans [expr {$i + 1}]] next_x0 next_x1 next_padded next_name
      if {$next_x0 >= $x1 + $diode_site_width} continue
      if {$padded} {
        dict lappend found $name $next_name
      }
      if {$next_padded} {
        dict lappend found $next_name $name
      }
    }
  }
  return $found
}

# Find the gaps clear of padded cells
proc diode_gaps {row width} {
  global diode_spans diode_site_width
  lassign $row y row_x0 row_x1
  set gaps {}
  set left $row_x0
  foreach span [concat [dict get $diode_spans $y] [list [list $row_x1 $row_x1 0 end]]] {
    lassign $span x0 x1 padded
    if {$x1 <= $row_x0} continue
    set right [expr {min($row_x1, $padded ? $x0 - $diode_site_width : $x0)}]
    if {$right - $left >= $width} {
      lappend gaps [list $left $right]
    }
    set left [expr {max($left, $padded ? $x1 + $diode_site_width : $x1)}]
    if {$left >= $row_x1} break
  }
  return $gaps
}

# Check a place on a row
proc diode_fits {x y width} {
  global diode_rows diode_site_width
  foreach row [lsearch -all -inline -exact -integer -index 0 $diode_rows $y] {
    lassign $row y row_x0 row_x1
    if {$x < $row_x0 || $x + $width > $row_x1 || ($x - $row_x0) % $diode_site_width} continue
    foreach gap [diode_gaps $row $width] {
      lassign $gap left right
      if {$x >= $left && $x + $width <= $right} {
        return 1
      }
    }
  }
  return 0
}

proc diode_row_orient {y} {
  global diode_rows
  return [lindex [lsearch -inline -exact -integer -index 0 $diode_rows $y] 3]
}

# Read the antenna report as {net pin layer ratio}, with the macro inputs that break the rule once
# their own metal counts
proc antenna_violations {report} {
  check_antennas -report_file $report
  set violations {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*Layer: (\S+)} $line -> layer]} continue
    if {![string match *Required* $line] && [regexp {ratio:\s+([0-9.]+)} $line -> ratio]} continue
    if {[string match *VIOLATED* $line]} {
      lappend violations [list $net $pin $layer $ratio]
    }
  }
  close $file
  set named [lmap violation $violations {string map {\\ {}} [lindex $violation 1]}]
  foreach violation [macro_pin_violations [file rootname $report].macro.rpt] {
    if {[lindex $violation 1] ni $named} {
      lappend violations $violation
    }
  }
  return $violations
}

# check_antennas leaves out a macro input's own metal, which the macro's LEF gives as
# ANTENNAPARTIALMETALAREA and the kit's deck finds in the layout: on the SRAMs' inputs up to 72 of the
# cumulative ratio (A_ADDR[3], 14.47 um2 over a gate of 0.20085 um2). Release 1.2's partition passed
# check_antennas with 182.8 at Metal3 on u_exp_lo/u_sram A_ADDR[6], where no diffusion joins the pin
# below Metal4, and the stricter deck found 238.5 there against 200. Read each macro input's gate area
# and partial metal from the LEFs that ECO_MACRO_LEFS names, as {MACRO/PIN {gate area metal {layer
# area ...}}}.
proc macro_pin_metal {} {
  set table [dict create]
  if {![info exists ::env(ECO_MACRO_LEFS)]} {
    return $table
  }
  foreach path $::env(ECO_MACRO_LEFS) {
    set file [open $path]
    set text [read $file]
    close $file
    set macro ""
    set pin ""
    set pins 0
    foreach line [split $text \n] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set table $macro/$pin [dict create gate 0.0 metal {}]
        incr pins
        continue
      }
      if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
        continue
      }
      if {$pin eq ""} continue
      if {[regexp {ANTENNAPARTIALMETALAREA\s+([0-9.eE+-]+)\s+LAYER\s+(\S+)} $line -> area layer]} {
        dict with table $macro/$pin {
          lappend metal $layer $area
        }
      } elseif {[regexp {ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
        dict with table $macro/$pin {
          set gate [expr {$gate + $area}]
        }
      }
    }
    if {$pins == 0} {
      error "diodes: the macro LEF $path holds no pin"
    }
  }
  return $table
}

# Judge every macro input of ECO_MACRO_LEFS on its net's own antenna report, with the pin's partial
# metal at and below each layer added to the cumulative ratio. Where a diffusion joins the pin at that
# layer the limit is the diffusion's, as check_antennas gives it. Return {net pin layer ratio}.
proc macro_pin_violations {report} {
  set metal [macro_pin_metal]
  if {![dict size $metal]} {
    return {}
  }
  set tech [ord::get_db_tech]
  set violations {}
  set judged 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set key "[$master getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $metal $key]} {
        error "diodes: the macro LEFs hold no pin $key"
      }
      set gate [dict get $metal $key gate]
      if {$gate <= 0.0} continue
      set pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      file delete $report
      # The verbose check also writes its report to the log: keep it out
      utl::redirectFileBegin $report.log
      set failed [catch {check_antennas -net [$net getName] -verbose -report_file $report} message]
      utl::redirectFileEnd
      if {$failed} {
        error "diodes: check_antennas on [$net getName]: $message"
      }
      if {![file readable $report]} {
        error "diodes: check_antennas wrote no report for [$net getName]"
      }
      set file [open $report]
      set current ""
      set layer ""
      set ratio ""
      set worst {}
      while {[gets $file line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
          set current [string map {\\ {}} $name]
        } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
          set ratio ""
        } elseif {[regexp {^\s*Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
        } elseif {$current eq $pin && $ratio ne "" \
            && [regexp {^\s*Required ratio:\s+([0-9.]+)\s+\(Cumulative area\)} $line -> limit]} {
          set level [[$tech findLayer $layer] getRoutingLevel]
          set own 0.0
          foreach {metal_layer area} [dict get $metal $key metal] {
            set metal_level [[$tech findLayer $metal_layer] getRoutingLevel]
            if {$metal_level > 0 && $metal_level <= $level} {
              set own [expr {$own + $area}]
            }
          }
          set total [expr {$ratio + $own / $gate}]
          if {$level > 0 && $limit > 0 && $total > $limit && (![llength $worst] || $total > [lindex $worst 3])} {
            set worst [list [$net getName] $pin $layer [format %.2f $total]]
          }
          set ratio ""
        }
      }
      close $file
      incr judged
      if {[llength $worst]} {
        lappend violations $worst
      }
    }
  }
  puts "diodes: [llength $violations] of $judged macro inputs over the ratio with their own metal"
  return $violations
}

# Decode the Metal2 segments and Via1 cuts of a net
proc diode_metal2 {net} {
  set segments {}
  set vias {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $segments $vias]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point {}
  set junctions [dict create]
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set point {}
        if {$opcode == 1 && [dict exists $junctions [$decoder getJunctionValue]]} {
          set point [dict get $junctions [$decoder getJunctionValue]]
        }
      }
      4 - 5 {
        set next [lrange [$decoder getPoint] 0 1]
        if {[llength $point] && $layer eq "Metal2" && $point ne $next} {
          lassign $point x0 y0
          lassign $next x1 y1
          lappend segments [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
            [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        }
        set point $next
        dict set junctions [$decoder getJunctionId] $point
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        if {[string match Via1* [$via getName]] && [llength $point]} {
          lappend vias $point
        }
        if {[$decoder getLayer] ne "NULL"} {
          set layer [[$decoder getLayer] getName]
        }
        dict set junctions [$decoder getJunctionId] $point
      }
      12 {
        break
      }
    }
  }
  return [list $segments $vias]
}

proc diode_on_segment {point segment} {
  lassign $point x y
  lassign $segment x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Keep the Metal2 segments that reach the gate without leaving Metal2
proc diode_gate_metal2 {net iterm} {
  lassign [diode_metal2 $net] segments vias
  set box [$iterm getBBox]
  set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set reached {}
  foreach via $vias {
    if {[diode_on_segment $via $pin]} {
      lappend reached $via
    }
  }
  set piece {}
  set changed 1
  while {$changed} {
    set changed 0
    set rest {}
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1
      set ends [list [list $x0 $y0] [list $x1 $y1]]
      set joined 0
      foreach point $reached {
        if {[diode_on_segment $point $segment]} {
          set joined 1
          break
        }
      }
      foreach other $piece {
        foreach end $ends {
          if {[diode_on_segment $end $other]} {
            set joined 1
          }
        }
      }
      if {$joined} {
        lappend piece $segment
        lappend reached {*}$ends
        set changed 1
      } else {
        lappend rest $segment
      }
    }
    set segments $rest
  }
  return $piece
}

# Find a place under the gate's own Metal2 wire, nearest the gate, so that the router joins the
# diode with one Via1 cut. A diode beside the gate is joined over Metal3 where the two pins stand side
# by side, and then does not count for the gate's Metal2: net3502 of the partition in run r13 kept its
# ratio of 402.9 through three rounds of the router's repair so.
proc diode_under_metal2 {net iterm master} {
  global diode_rows
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  set pin [[$master findMTerm A] getBBox]
  lassign [$iterm getAvgXY] found gate_x gate_y
  set best {}
  foreach segment [diode_gate_metal2 $net $iterm] {
    lassign $segment x y0 x1 y1
    if {$x != $x1} continue
    # Put the wire 0.96 um from the diode's west edge, where the router reached its pin before
    set place [expr {$x - round(0.96 * $dbu)}]
    foreach row $diode_rows {
      lassign $row row_y row_x0 row_x1 orient
      if {$place < $row_x0 || $place + $width > $row_x1} continue
      if {$orient eq "R0"} {
        set pin_low [expr {$row_y + [$pin yMin]}]
        set pin_high [expr {$row_y + [$pin yMax]}]
      } else {
        set pin_low [expr {$row_y + $height - [$pin yMax]}]
        set pin_high [expr {$row_y + $height - [$pin yMin]}]
      }
      if {$pin_low < $y0 || $pin_high > $y1} continue
      set distance [expr {abs($place - $gate_x) + abs($row_y - $gate_y)}]
      if {[llength $best] && $distance >= [lindex $best 2]} continue
      if {[diode_fits $place $row_y $width]} {
        set best [list $place $row_y $distance]
      }
    }
  }
  return $best
}

# Put a diode on each gate that check_antennas names: under its Metal2 wire for a Metal2 ratio where
# a place is free, and otherwise beside the gate for detailed placement to legalize
proc add_antenna_diodes {violations label} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set layers [dict create]
  foreach violation $violations {
    lassign $violation net_name pin layer ratio
    if {![dict exists $layers $pin] || $layer eq "Metal2"} {
      dict set layers $pin $layer
    }
  }
  set added {}
  set count 0
  dict for {pin layer} $layers {
    set slash [string last / $pin]
    set gate [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$gate eq "NULL"} {
      error "diodes: check_antennas names $pin, which the database does not hold"
    }
    set iterm [$gate findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    set name "${label}_diode_$count"
    while {[$block findInst $name] ne "NULL"} {
      set name "${label}_diode_[incr count]"
    }
    incr count
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $net
    set site {}
    if {$layer eq "Metal2" || [[$gate getMaster] isBlock]} {
      set site [diode_under_metal2 $net $iterm $master]
    }
    if {[llength $site]} {
      lassign $site x y
      $inst setOrient [diode_row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      diode_take $name $x [expr {$x + $width}] $y
      puts "diodes: $name on [$net getName] for $pin ($layer), under its Metal2 wire"
    } elseif {[[$gate getMaster] isBlock]} {
      # At a macro's pin, for detailed placement to take to the nearest free site outside the macro
      lassign [$iterm getAvgXY] found x y
      $inst setOrient R0
      $inst setLocation [expr {$x - $width / 2}] $y
      $inst setPlacementStatus PLACED
      puts "diodes: $name on [$net getName] for $pin ($layer), at the macro's pin"
    } else {
      lassign [$iterm getAvgXY] found x y
      lassign [$gate getLocation] gate_x gate_y
      $inst setOrient [$gate getOrient]
      $inst setLocation [expr {$x - $width / 2}] $gate_y
      $inst setPlacementStatus PLACED
      puts "diodes: $name on [$net getName] for $pin ($layer), beside the gate"
    }
    lappend added $inst
  }
  return $added
}

# Legalize with every other cell locked and the rules report's padding in force
proc diode_legalize {insts} {
  set free [dict create]
  foreach inst $insts {
    dict set free [$inst getName] [$inst getLocation]
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -masters [dict keys [diode_padded_masters]] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
  return $free
}

# Route within the ECO stage's bound, which fails on any violation left
proc diode_route {label touched} {
  route_bounded $label
}

# Move the diodes off padded cells and put a diode on every gate over the antenna ratio. The nets of
# moved diodes are routed again, since their wires end where the diodes stood, and the nets that only
# gain a diode keep their wires. The fillers must be off.
proc repair_diodes {label} {
  global out_root
  set start [clock seconds]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  diode_occupancy
  set conflicts [diode_conflicts]
  set violations [antenna_violations $out_root.$label.antenna0.rpt]
  puts "diodes: [dict size $conflicts] padded cells without a free site beside them,\
    [llength [lsort -unique [lmap violation $violations {lindex $violation 0}]]] nets over the antenna ratio"
  foreach violation $violations {
    puts [format "diodes:   %s at %s on %s, ratio %s" {*}$violation]
  }
  if {![dict size $conflicts] && ![llength $violations]} {
    return {0 0}
  }

  # Free the diodes beside padded cells
  set moving {}
  dict for {name neighbours} $conflicts {
    foreach neighbour $neighbours {
      set inst [$block findInst $neighbour]
      if {$inst ne "NULL" && [string match sg13g2_antenna* [[$inst getMaster] getName]] && $inst ni $moving} {
        lappend moving $inst
      }
    }
  }

  # Place, legalize and route the first pass
  global_route -start_incremental
  set added [add_antenna_diodes $violations ${label}_antenna]
  set places [diode_legalize [concat $moving $added]]
  set moved [dict create]
  set touched [dict create]
  foreach inst [concat $moving $added] {
    lassign [dict get $places [$inst getName]] x0 y0
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    set net [[$inst findITerm A] getNet]
    puts [format "diodes: %s on %s at (%.2f, %.2f), %.2f um from (%.2f, %.2f)" [$inst getName] [$net getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    if {$inst in $moving} {
      dict set moved [$net getName] $net
    }
    dict set touched [string map {\\ {}} [$inst getName]] 1
    dict set touched [string map {\\ {}} [$net getName]] 1
  }
  foreach net [dict values $moved] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect
  puts "diodes: [llength $moving] diodes moved, [dict size $moved] of their nets routed again,\
    [llength $added] diodes added"
  diode_route ${label}_pass1 $touched

  # Add diodes where the ratio is still broken
  for {set pass 2} {$pass <= 3} {incr pass} {
    set violations [antenna_violations $out_root.$label.antenna[expr {$pass - 1}].rpt]
    puts "diodes: pass $pass finds [llength $violations] antenna rules broken"
    if {![llength $violations]} break
    foreach violation $violations {
      puts [format "diodes:   %s at %s on %s, ratio %s" {*}$violation]
    }
    diode_occupancy
    global_route -start_incremental
    set added [add_antenna_diodes $violations ${label}_antenna$pass]
    foreach inst $added {
      dict set touched [string map {\\ {}} [$inst getName]] 1
      dict set touched [string map {\\ {}} [[[$inst findITerm A] getNet] getName]] 1
    }
    diode_legalize $added
    global_route -end_incremental
    global_connect
    diode_route ${label}_pass$pass $touched
  }

  # Count what is left
  set left [antenna_violations $out_root.$label.antenna.rpt]
  diode_occupancy
  set conflicts [diode_conflicts]
  puts "diodes: [llength $left] antenna rules broken and [dict size $conflicts] padded cells without a free\
    site left after [format %.1f [expr {([clock seconds] - $start) / 60.0}]] minutes"
  foreach violation $left {
    puts [format "diodes:   %s at %s on %s, ratio %s" {*}$violation]
  }
  dict for {name neighbours} $conflicts {
    puts "diodes:   $name beside [join $neighbours { and }]"
  }
  return [list [llength $left] [dict size $conflicts]]
}

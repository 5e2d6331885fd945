# Partition abstract, one corner a session

foreach name {ABSTRACT_DB ABSTRACT_CORNER ABSTRACT_LIBS ABSTRACT_SDC ABSTRACT_OUT} {
  if {![info exists ::env($name)]} {
    error "abstract: $name is not set"
  }
}
set corner $::env(ABSTRACT_CORNER)

# Read one corner only, since a session with both gives the fast view the slow clock-to-output
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# Time a partition with a built tree from its propagated clocks, and a routed one from its extracted
# parasitics
set tree_built [expr {[info exists ::env(ABSTRACT_TREE)] && $::env(ABSTRACT_TREE)}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  # Scale the capacitance as sign-off does at this corner, through the SPEF's capacitance unit
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  file mkdir $::env(ABSTRACT_OUT)
  set in [open $::env(ABSTRACT_SPEF)]
  set scaled $::env(ABSTRACT_OUT)/stx_site_$corner.spef
  set out [open $scaled w]
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      set line "*C_UNIT $factor PF"
    }
    puts $out $line
  }
  close $in
  close $out
  read_spef $scaled
  file delete $scaled
} else {
  # Estimate the tree's wires on its own layer, as the flow did when it built them. With the
  # platform's clock wire, four times as resistive, the partition's mean clock arrival read 1.69 ns
  # instead of 1.51 ns (run r13).
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Drive the clock port ideally, since write_timing_model would add its driving cell to every arc
set_drive 0 [get_ports core_clk]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(ABSTRACT_OUT)

# Write the mean clock arrival at the registers and SRAMs, which the top's register trees match
if {$tree_built && $corner eq "slow"} {
  set arrivals {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] < 100} {
    error "abstract: only [llength $arrivals] clock arrivals found"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set channel [open $::env(ABSTRACT_OUT)/stx_site_clock.txt w]
  puts $channel "# Clock arrival at the partition's registers and SRAMs from core_clk, slow corner, written by site_abstract.tcl"
  puts $channel [format "mean %.4f min %.4f max %.4f pins %d" $mean [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  close $channel
  puts [format "abstract: clock arrival mean %.3f ns over %d pins" $mean [llength $arrivals]]
}
set view $::env(ABSTRACT_OUT)/stx_site_$corner.lib
write_timing_model -library_name stx_site_$corner $view

# Zero the clock insertion of a view written before the tree exists. write_timing_model counts the
# unbuffered clock gates' outputs, about 18 ns, while its clock-to-output arcs start at ideal
# register clocks, so the top would see outputs that change long before the clock.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+}
  set count [regsub -all $pattern $text {\10.0\20.0} text]
  if {$count != 2} {
    error "abstract: found $count clock insertion groups in $view, expected 2"
  }
  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
  puts "abstract: clock insertion of the $corner view set to 0"
}
if {$corner eq "slow"} {
  set lef $::env(ABSTRACT_OUT)/stx_site.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Hold the obstructions to what the partition draws. write_abstract_lef covers the outline on every
  # layer of a routed partition, and the core 7.68 um in from its west and east edges before routing.
  # The top's grid and rails are built against the first and checked against the second: its row
  # rails touched the Metal1 obstruction over the whole height (run r11), and its strap vias at each
  # partition's south-west corner the Metal2 obstruction over the whole width (run r12). Every layer's
  # obstruction now spans the core and ABSTRACT_EDGE_UM (2 um unless set) west and east of it, over
  # the whole height, since pins and their wires reach the north and south edges. Metal1 carries only
  # the rows' rails and spans the core and 0.5 um above and below it.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set edge [expr {[info exists ::env(ABSTRACT_EDGE_UM)] ? $::env(ABSTRACT_EDGE_UM) : 2.0}]
  set west [expr {max([$die xMin], [$core xMin] - round($edge * $dbu))}]
  set east [expr {min([$die xMax], [$core xMax] + round($edge * $dbu))}]
  set bottom [expr {[$core yMin] - round(0.5 * $dbu)}]
  set top [expr {[$core yMax] + round(0.5 * $dbu)}]

  # Cover every wire of a routed partition that leaves that span with an obstruction of its own on its
  # layer, over the wires' height only, read from its DEF with a via counted on both its layers. Run
  # r13's partition routed Metal2 to Metal5 wires around the SRAM column's west side, from x = 2.4 um
  # and y = 742 to 1,129 um, while the top's supply stands in the same strip at the partition's corners.
  set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
  set extra {}
  if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
    set def [file rootname $::env(ABSTRACT_DB)].def
    if {![file exists $def]} {
      error "abstract: no DEF $def beside the routed database, so its wires' span cannot be read"
    }
    set channel [open $def]
    set in_nets 0
    set points 0
    while {[gets $channel line] >= 0} {
      if {[regexp {^(SPECIAL)?NETS } $line]} {
        set in_nets 1
        continue
      }
      if {[regexp {^END (SPECIAL)?NETS} $line]} {
        set in_nets 0
        continue
      }
      if {!$in_nets || ![regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line match layer]} continue
      set index [lsearch -exact $layer_order $layer]
      if {$index < 0} continue
      set layers [list $layer]
      if {[regexp {\)\s+(?:Via|TopVia|via)\S*\s*$} $line] && $index + 1 < [llength $layer_order]} {
        lappend layers [lindex $layer_order [expr {$index + 1}]]
      }
      # A patch RECT ( dx1 dy1 dx2 dy2 ) counts from the point before it, within that wire's width
      regsub -all {RECT\s*\([^)]*\)} $line {} line
      set last_y 0
      foreach {match x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+|\*)} $line] {
        incr points
        if {$y eq "*"} {
          set y $last_y
        }
        set last_y $y
        # A wire or via pad stands up to 0.3 um beyond its centre line; keep 0.3 um of spacing beyond it
        foreach side {west east} {
          if {($side eq "west" && $x - 600 < $west) || ($side eq "east" && $x + 600 > $east)} {
            foreach layer $layers {
              set key $layer,$side
              if {![dict exists $extra $key]} {
                dict set extra $key [list $x $x $y $y]
              }
              lassign [dict get $extra $key] x_low x_high y_low y_high
              dict set extra $key [list [expr {min($x_low, $x)}] [expr {max($x_high, $x)}] \
                [expr {min($y_low, $y)}] [expr {max($y_high, $y)}]]
            }
          }
        }
      }
    }
    close $channel
    if {$points == 0} {
      error "abstract: read no wire points from $def"
    }
    puts "abstract: $points wire points read, [dict size $extra] obstructions added beside the core's"
  }

  set channel [open $lef]
  set text [read $channel]
  close $channel
  set obs_start [string first "  OBS" $text]
  set obs_end [string first "  END" $text $obs_start]
  if {$obs_start < 0 || $obs_end < 0} {
    error "abstract: found no obstructions in $lef"
  }
  set obs "  OBS\n"
  set height [expr {[$die yMax] / double($dbu)}]
  set layers 0
  foreach {match layer} [regexp -all -inline {LAYER (\S+) ;} [string range $text $obs_start $obs_end]] {
    if {$layer eq "Metal1"} {
      append obs "    LAYER Metal1 ;\n     RECT  [expr {$west / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$east / double($dbu)}] [expr {$top / double($dbu)}] ;\n"
    } else {
      append obs "    LAYER $layer ;\n     RECT  [expr {$west / double($dbu)}] 0 [expr {$east / double($dbu)}] $height ;\n"
    }
    foreach side {west east} {
      if {![dict exists $extra $layer,$side]} continue
      lassign [dict get $extra $layer,$side] x_low x_high y_low y_high
      set x_low [expr {$side eq "west" ? max([$die xMin], $x_low - 600) : $east}]
      set x_high [expr {$side eq "west" ? $west : min([$die xMax], $x_high + 600)}]
      set y_low [expr {max([$die yMin], $y_low - 600)}]
      set y_high [expr {min([$die yMax], $y_high + 600)}]
      append obs "     RECT  [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}] [expr {$x_high / double($dbu)}] [expr {$y_high / double($dbu)}] ;\n"
      puts "abstract: $layer obstruction added at x [expr {$x_low / double($dbu)}] to [expr {$x_high / double($dbu)}] um, y [expr {$y_low / double($dbu)}] to [expr {$y_high / double($dbu)}] um"
    }
    incr layers
  }
  if {$layers == 0 || ![string match "*LAYER Metal1 ;*" $obs]} {
    error "abstract: found no Metal1 obstruction in $lef"
  }
  set text [string replace $text $obs_start [expr {$obs_end - 1}] $obs]
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
}
puts "abstract: wrote the $corner view to $::env(ABSTRACT_OUT)"

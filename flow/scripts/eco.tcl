# Timing ECO on a routed level

foreach name {FLOW_HOME ECO_IN_DB ECO_SDC ECO_OUT_DB ECO_MAX_LAYER ECO_SLOW_LIBS ECO_FAST_LIBS FLOW_SCRIPTS} {
  if {![info exists ::env($name)]} {
    error "eco: $name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set eco_script [file normalize [info script]]
set out_root [file rootname $::env(ECO_OUT_DB)]

# Remove the output of an earlier run, so that a run that stops leaves no database behind
file delete -force $::env(ECO_OUT_DB) $out_root.sdc

# Load both corners and the routed database
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN_DB)
if {[info exists ::env(ECO_ABSTRACT_LEF)] && ![info exists ::env(ECO_ABSTRACT_SWAPPED)]} {
  source $::env(FLOW_SCRIPTS)/swap_abstract.tcl
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
set_propagated_clock [all_clocks]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use $dont_use
source $::env(FLOW_SCRIPTS)/size_extracted.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Settings of the repair rounds. A second round on the partition routed in run r11 gained 2
# capacitance pins and lost 0.32 ns of setup on one rerouted net, so one round is the default.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set max_move [expr {[info exists ::env(ECO_MAX_MOVE)] ? $::env(ECO_MAX_MOVE) : 5.0}]
set router_passes [expr {[info exists ::env(ECO_ROUTER_PASSES)] ? $::env(ECO_ROUTER_PASSES) : 10}]
set router_retries [expr {[info exists ::env(ECO_ROUTER_RETRIES)] ? $::env(ECO_ROUTER_RETRIES) : 2}]
set trunk_passes [expr {[info exists ::env(ECO_TRUNK_PASSES)] ? $::env(ECO_TRUNK_PASSES) : $router_passes}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
set release_radius [expr {[info exists ::env(ECO_RELEASE_RADIUS)] ? $::env(ECO_RELEASE_RADIUS) : 0.0}]
set sizing [expr {[info exists ::env(ECO_SIZING)] ? $::env(ECO_SIZING) : 1}]
set held {}
puts "eco: up to $rounds repair rounds, cells move at most $max_move um, $router_passes router passes and $router_retries retries, $trunk_passes for the trunk"

# Extract the routed wires as sign-off does. Its via cuts take the ir analysis's resistances, and its
# slow and fast corners take the extracted capacitance times 1.12 and 0.88, which the SPEF's
# capacitance unit carries here. The extraction runs in a session of its own on a copy of the
# database, since it reorders the wires of the database that it reads, and the detailed router then
# reads some of them back as diagonal segments and stops (DRT-1010). The copy of a round's database
# stays as the point that a later round can fall back to.
set via_ohms [dict create Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2]
dict for {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

proc extract_routed {name} {
  global platform out_root via_ohms
  write_db $out_root.$name.odb
  set script [open $out_root.$name.extract.tcl w]
  puts $script "read_db $out_root.$name.odb"
  dict for {layer ohms} $via_ohms {
    puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
  puts $script "write_spef $out_root.$name.spef"
  close $script
  puts "eco: extracting $name"
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $out_root.$name.extract.tcl \
    > $out_root.$name.extract.log 2>@1
  if {$name eq "routed"} {
    file delete $out_root.$name.odb
  }
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set in [open $out_root.$name.spef]
    set spef [open $out_root.$name.$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT $factor PF"
      }
      puts $spef $line
    }
    close $in
    close $spef
    read_spef -corner $corner $out_root.$name.$corner.spef
  }
  file delete $out_root.$name.spef
}

# Put the extracted wires of the nets that did not change over the global-route estimates. The
# estimates go into the same parasitics as the extraction, so the new and changed nets keep theirs.
proc read_unchanged {name changed} {
  global out_root
  foreach corner {slow fast} {
    set in [open $out_root.$name.$corner.spef]
    set out [open $out_root.$name.$corner.kept.spef w]
    set names [dict create]
    set keep 1
    set section ""
    while {[gets $in line] >= 0} {
      if {[regexp {^\*(CONN|CAP|RES|END)} $line -> found]} {
        set section $found
      } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> key net]} {
        dict set names $key [string map {\\ {}} $net]
      } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
        set net [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
        set keep [expr {![dict exists $changed $net]}]
      } elseif {$section eq "CAP" && [regexp {^(\d+) (\S+) (\S+) (\S+)$} $line -> index node other value]} {
        # Ground each coupling capacitance at this net's node, as the timer does with it anyway,
        # since the node at the other end can belong to a net or a cell that the round removed. The
        # key is compared as a prefix, not a pattern, since its leading * would match any node.
        if {[string first $key: $other] == 0} {
          set node $other
        }
        set line "$index $node $value"
      }
      if {$keep} {
        puts $out $line
      } elseif {[string match {\*END*} $line]} {
        set keep 1
      }
    }
    close $in
    close $out
    read_spef -name $corner $out_root.$name.$corner.kept.spef
    file delete $out_root.$name.$corner.kept.spef
  }
}

# Count the nets over the Liberty fanout limit of 8, antenna diodes aside. The timer's own count
# crashes in this session (CheckFanouts::check, signal 11).
proc fanout_violations {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
        incr loads
      }
    }
    if {$loads > 8} {
      incr count
    }
  }
  return $count
}

# Note the figures that a round must move
proc figures {label} {
  set result [dict create \
    setup [sta::worst_slack -max] tns [sta::total_negative_slack -max] hold [sta::worst_slack -min] \
    slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count] \
    fanout [fanout_violations]]
  dict with result {
    puts [format "eco: %-28s setup %7.3f ns  TNS %8.3f ns  hold %7.3f ns  slew %d  cap %d  fanout %d" \
      $label $setup $tns $hold $slew $cap $fanout]
  }
  report_checks -path_delay max -format end -group_path_count 3
  if {[dict get $result slew] > 0} {
    report_check_types -max_slew -violators
  }
  return $result
}

proc needs_repair {figures} {
  dict with figures {
    return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $cap > 0 || $fanout > 0}]
  }
}

# Note each net's pins and the place and master of their cells, to find the nets that a repair touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
  }
  return [lsort $pins]
}

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set signatures [$net getName] [net_signature $net]
  }
  return $signatures
}

proc changed_nets {before} {
  set changed [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    dict set changed [string map {\\ {}} $name] $net
  }
  return $changed
}

# Note each placed cell's master and place
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

proc is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# Take the flow's antenna diodes off the changed nets, so that the legalizer has none of them to move.
# The antenna repair after routing puts back what the new wires need. The diodes beside the
# partitions' pins stay, since that repair cannot see the gates behind them.
proc remove_diodes {changed} {
  set removed 0
  dict for {name net} $changed {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![is_diode $inst] || [string match partition_diode_* [$inst getName]]} continue
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco: $removed antenna diodes taken off the changed nets"
  return $removed
}

# Find the nets that the flow's antenna diodes take over the fanout limit of 8. The repair counts a
# diode as a load, and sign-off does not, so the diodes come off these nets before the repair.
proc diode_fanout_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    set diodes 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_diode [$iterm getInst]] && ![string match partition_diode_* [[$iterm getInst] getName]]} {
        incr diodes
      } else {
        incr loads
      }
    }
    if {$diodes > 0 && $loads + $diodes > 8} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Legalize with every unchanged cell locked, then release them again. Only new and resized cells move,
# and the unchanged cells within release_radius of them that no clock reaches, so that an upsized cell
# in a full row can push its neighbours aside by a site or two. With every neighbour locked, the round
# on run r13's partition found no site within 5 um for 4 of its resized cells, up to 41.5 um away.
proc legalize_changed {places} {
  global dbu release_radius
  set block [ord::get_db_block]
  set radius [expr {round($release_radius * $dbu)}]
  set windows {}
  set unchanged {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend unchanged $inst
      continue
    }
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $radius}] [expr {[$box yMin] - $radius}] \
      [expr {[$box xMax] + $radius}] [expr {[$box yMax] + $radius}]]
  }
  set locked {}
  set released 0
  foreach inst $unchanged {
    set box [$inst getBBox]
    set near 0
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set near 1
        break
      }
    }
    if {$near} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set near 0
          break
        }
      }
    }
    if {$near} {
      incr released
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "eco: [llength $locked] unchanged cells locked for legalization, $released beside changed cells left free"
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Measure how far legalization took each new or resized cell from where the repair put it
proc cell_moves {unplaced} {
  global dbu
  set moves {}
  dict for {name place} $unplaced {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] x y
    lassign $place x0 y0
    lappend moves [list $name [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]]
  }
  return [lsort -real -decreasing -index 1 $moves]
}

# Note where the repair left every new or resized cell, before legalization
proc repaired_places {places} {
  set unplaced [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [is_diode $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq $master} continue
    dict set unplaced $name [$inst getLocation]
  }
  return $unplaced
}

# Split every clock buffer's net that drives more cells than the Liberty fanout limit of 8. The tree
# builder gives a small clock net a single level: the regport_clk root drove 16 cluster buffers in run
# r11. The loads are taken in order of their place from west to east, in groups of equal size, and
# each group gets a buffer of the driver's own master at its centre, so that every load stays one
# level deeper than before and the tree stays balanced. Antenna diodes on the net are not counted.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} continue
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set places {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend places [list $x $y $iterm]
    }
    set places [lsort -integer -index 0 $places]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $places [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name "[[$driver getInst] getName]_split$group"
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      set buffer [odb::dbInst_create $block $master $name]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y iterm
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
    }
    puts "eco: [$net getName] drove [llength $loads] cells; split into $groups branches"
    incr split
  }
  return $split
}

# Take back every repair that found no legal site within max_move of its place: a new buffer is
# removed, and a resized cell gets its old master and place again. Each is then kept out of the next
# repair (dont_touch on the cell, or on the net that the buffer split), so that the repair looks for
# another fix. The clock splits stay, since their loads need them.
proc undo_far {moves places} {
  global max_move held
  set buffers {}
  set nets {}
  set resized {}
  set reverted 0
  foreach move $moves {
    lassign $move name distance
    if {$distance <= $max_move || [string match *_split* $name]} continue
    puts "eco: $name found its nearest legal site [format %.1f $distance] um away"
    set inst [[ord::get_db_block] findInst $name]
    if {[dict exists $places $name]} {
      lappend resized $inst [dict get $places $name]
    } else {
      lappend buffers $name
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend nets $iterm
        }
      }
    }
  }
  # Resize back within an incremental global route, so that the router follows the old places
  global_route -start_incremental
  foreach {inst place} $resized {
    lassign $place master x y
    replace_cell [$inst getName] $master
    $inst setLocation $x $y
    set_dont_touch [get_cells [$inst getName]]
    lappend held cell [$inst getName]
    incr reverted
  }
  global_route -end_incremental
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  foreach iterm $nets {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set_dont_touch [get_nets [$net getName]]
    lappend held net [$net getName]
  }
  puts "eco: [llength $buffers] buffers removed and $reverted cells resized back"
  return [expr {[llength $buffers] + $reverted}]
}

# Release the cells and nets that undo_far held
proc release_held {} {
  global held
  foreach {kind name} $held {
    if {$kind eq "cell"} {
      unset_dont_touch [get_cells $name]
    } else {
      unset_dont_touch [get_nets $name]
    }
  }
  set held {}
}

# Repair setup by sizing in place on the extracted wires first (flow/scripts/size_extracted.tcl).
# Only what that leaves goes to the resizer's repairs: sizing in place, then slew, capacitance and
# fanout, then what setup and hold still need, judged on the global route's estimates.
proc run_repairs {before} {
  global setup_margin sizing dont_use
  if {$sizing && [dict get $before setup] < $setup_margin} {
    size_extracted $setup_margin 0.03 $dont_use
    set before [figures "sized on extracted wires"]
    if {![needs_repair $before]} {
      return
    }
  }
  if {[dict get $before setup] < 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }
  # Keep a fifth of each limit in hand, since the routed wire can exceed the global route's estimate.
  # At a margin of 10% a buffer that release 1.2's round put on a spine net drove 0.302 pF once
  # extracted, against a limit of 0.3.
  repair_design -slew_margin 20 -cap_margin 20
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  }
  if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 0.02
  }
}

# Name the signal nets in a router report, with the count of its violations
proc report_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "eco: the router's report $report names $name, which the database does not hold"
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets $name $net
  }
  return [list [regexp -all -line {^\s*violation type:} $text] $nets]
}

# Lift each Metal5 guide of the nets out of a gcell row that holds a macro's top or bottom edge, into
# the next row away from the macro, and stretch the Metal4 guides that meet it. Over the top edge of
# u_addr_mask the Metal5 tracks that pass the rail stacks east of the SRAM lie under a reserved track,
# and no via reaches them from Metal4 over the SRAM. In run r13 the router crossed the reserved track
# there, and routed again it shorted a via to the SRAM's VSS! pin.
proc lift_edge_guides {marked} {
  global dbu
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set metal4 [$tech findLayer Metal4]
  set metal5 [$tech findLayer Metal5]
  set edges {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax] [$box yMax] 1] [list [$box xMin] [$box xMax] [$box yMin] -1]
  }
  foreach net [dict values $marked] {
    set guides [$net getGuides]
    foreach guide $guides {
      if {[$guide getLayer] ne $metal5 || [$guide getViaLayer] ne $metal5} continue
      set box [$guide getBox]
      set shift 0
      foreach edge $edges {
        lassign $edge x0 x1 y side
        if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set shift [expr {$side * [$box dy]}]
        }
      }
      if {$shift == 0} continue
      set low [expr {[$box yMin] + $shift}]
      set high [expr {[$box yMax] + $shift}]
      odb::dbGuide_create $net $metal5 $metal5 [odb::new_Rect [$box xMin] $low [$box xMax] $high] 0
      foreach end $guides {
        set end_box [$end getBox]
        if {[$end getLayer] ne $metal4 || [$end getViaLayer] ne $metal5} continue
        if {[$end_box xMax] <= [$box xMin] || [$end_box xMin] >= [$box xMax]
            || [$end_box yMax] <= [$box yMin] || [$end_box yMin] >= [$box yMax]} continue
        set x0 [$end_box xMin]
        set x1 [$end_box xMax]
        odb::dbGuide_create $net $metal4 $metal4 \
          [odb::new_Rect $x0 [expr {min($low, [$box yMin])}] $x1 [expr {max($high, [$box yMax])}]] 0
        odb::dbGuide_create $net $metal4 $metal5 [odb::new_Rect $x0 $low $x1 $high] 0
        odb::dbGuide_destroy $end
      }
      odb::dbGuide_destroy $guide
      puts [format "eco: %s takes its Metal5 guide from x %.1f to %.1f um at y %.1f um, not %.1f um" \
        [$net getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {$low / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
  }
}

# Route within the bound on passes. When violations are left, the nets that the report names lose
# their wires and are routed again with new guides, up to router_retries times. On run r13's partition
# the first passes of a round left 12 violations in three spots among 26,000 routed nets.
proc route_bounded {label} {
  global out_root router_passes router_retries
  for {set attempt 0} {1} {incr attempt} {
    set report $out_root.$label.drc.rpt
    if {$attempt > 0} {
      set report $out_root.$label.retry$attempt.drc.rpt
    }
    detailed_route -droute_end_iter $router_passes -verbose 1 -output_drc $report
    lassign [report_nets $report] violations nets
    puts "eco: $label routing attempt [expr {$attempt + 1}] leaves $violations router violations on [dict size $nets] signal nets"
    if {$violations == 0} {
      return
    }
    if {$attempt >= $router_retries || [dict size $nets] == 0} {
      error "eco: $label left $violations router violations after [expr {$attempt + 1}] routing attempts ($report)"
    }

    # Rip up the named nets and route them again on their guides
    foreach net [dict values $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    lift_edge_guides $nets
    puts "eco: $label routes [join [dict keys $nets] { }] again"
  }
}

# Route the changed nets again
proc route_changed {changed label} {
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $label routes [dict size $changed] nets again"
  route_bounded $label
}

# Key of a pin as the antenna report names it, without escapes
proc pin_key {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Check every net of the level, since the router also reroutes neighbours of the changed nets, and
# return the nets over the ratio with the gates that break it. Release 1.2's round left three such
# nets that it had not changed, each into a spine repeater.
proc antenna_violations {report} {
  set block [ord::get_db_block]
  file delete $report
  set count [check_antennas -report_file $report]
  set nets {}
  set gates [dict create]
  if {$count == 0} {
    return [list $nets $gates]
  }
  if {![file readable $report]} {
    error "eco: check_antennas found $count violations and wrote no report"
  }
  set net ""
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        close $file
        error "eco: the antenna report names a net $name that the database does not hold"
      }
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin [string map {\\ ""} $name]
    } elseif {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} {
      if {$net ni $nets} {
        lappend nets $net
      }
      dict set gates $pin 1
    }
  }
  close $file
  if {![llength $nets]} {
    error "eco: check_antennas found $count violations and its report names none ($report)"
  }
  return [list $nets $gates]
}

# Repair the antenna ratio of the rerouted nets. Each gate on a net over the ratio gets a diode at its
# own place, and legalization with every other cell locked moves only the diodes. The nets keep their
# wires, and the router joins the diodes. The kit's repair_antennas crashed here (signal 11 in
# RepairAntennas::setDiodeLoc) once the round had removed cells, so the diodes are placed by script.
proc repair_routed_antennas {label changed} {
  global router_passes out_root
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set first 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [antenna_violations $out_root.$label.antenna_check$pass.rpt] violating gates
    if {$pass == 1} {
      set first [llength $violating]
    }
    puts "eco: $label antenna pass $pass finds [llength $violating] nets over the ratio:\
      [join [lmap net $violating {$net getName}] { }]"
    if {[llength $violating] == 0} break

    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    global_route -start_incremental
    set added 0
    foreach net $violating {
      foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        if {![$iterm isInputSignal] || [is_diode $gate] || [[$gate getMaster] isBlock]} continue
        if {![dict exists $gates [pin_key $iterm]]} continue
        lassign [$iterm getAvgXY] found x
        set inst [odb::dbInst_create $block $diode "${label}_diode_${pass}_$added"]
        $inst setLocation $x [lindex [$gate getLocation] 1]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        incr added
      }
    }
    detailed_placement
    global_route -end_incremental
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
    puts "eco: $label antenna pass $pass puts $added diodes on [llength $violating] nets"

    route_bounded $label.antenna$pass
  }
  set left [check_antennas]
  return [list $first $left]
}

# One repair round on the extraction of the routed level. The repairs see the extracted wires of
# every unchanged net and global-route estimates of each net that they make or change, since the
# repairs' own incremental global route follows every edit. Sizing in place goes first, and a new
# buffer stays only where legalization finds it a site within max_move.
proc repair_round {round record} {
  global out_root setup_margin max_move
  set start [clock seconds]
  set extraction [expr {$round == 1 ? "routed" : "round[expr {$round - 1}]"}]
  set before [figures "round $round, extracted"]
  set antennas_before [check_antennas]
  if {![needs_repair $before]} {
    puts "eco: round $round has nothing to repair"
    return clean
  }

  remove_fillers
  set ::refill 1
  set signatures [net_signatures]
  set places [cell_places]
  remove_diodes [diode_fanout_nets]
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    read_spef -name $corner $out_root.$extraction.$corner.spef
  }
  figures "round $round, as read"

  split_clock_fanout 8
  run_repairs $before
  set changed [changed_nets $signatures]
  if {[dict size $changed] == 0} {
    puts "eco: round $round changed no net"
    return unchanged
  }
  remove_diodes $changed

  # Legalize, and repair again where a new or resized cell found no site near its place
  set moved [dict create]
  set unplaced [repaired_places $places]
  legalize_changed $places
  set moves [cell_moves $unplaced]
  for {set pass 1} {$pass <= 3 && [undo_far $moves $places] > 0} {incr pass} {
    foreach move $moves {
      dict set moved {*}$move
    }
    run_repairs [figures "round $round, repair pass [expr {$pass + 1}]"]
    remove_diodes [changed_nets $signatures]
    set unplaced [repaired_places $places]
    legalize_changed $places
    set moves [cell_moves $unplaced]
  }
  release_held
  foreach move $moves {
    lassign $move name distance
    if {![dict exists $moved $name] || [dict get $moved $name] < $distance} {
      dict set moved $name $distance
    }
  }
  set moves {}
  foreach name [dict keys [repaired_places $places]] {
    if {[dict exists $moved $name]} {
      lappend moves [list $name [dict get $moved $name]]
    }
  }
  set moves [lsort -real -decreasing -index 1 $moves]
  set largest [expr {[llength $moves] > 0 ? [lindex $moves 0] : {none 0.0}}]
  catch {check_placement -verbose} placement
  puts "eco: placement check: $placement"
  set changed [changed_nets $signatures]

  estimate_parasitics -global_routing
  read_unchanged $extraction $changed
  set estimated [figures "round $round, estimated"]

  route_changed $changed round$round
  lassign [repair_routed_antennas round$round $changed] antenna_nets antennas_after
  extract_routed round$round
  set after [figures "round $round, extracted after"]
  set minutes [expr {([clock seconds] - $start) / 60.0}]

  set line [format "%d %.1f %d %d %s %.1f %d %d %d" $round $minutes [dict size $changed] [llength $moves] \
    [lindex $largest 0] [lindex $largest 1] $antennas_before $antenna_nets $antennas_after]
  foreach figure {before estimated after} {
    dict with $figure {
      append line [format " %.3f %.3f %.3f %d %d %d" $setup $tns $hold $slew $cap $fanout]
    }
  }
  puts $record $line
  flush $record
  puts "eco: round $round took [format %.1f $minutes] minutes"

  return [round_outcome $before $after]
}

# Judge a round by its extracted figures. A round that makes any figure worse is taken back, since a
# second round on the partition of run r11 traded 2 capacitance pins for -0.26 ns of setup. Another
# round runs only after one that gained and lost nothing.
proc round_outcome {before after} {
  set misses_before [expr {[dict get $before slew] + [dict get $before cap] + [dict get $before fanout]}]
  set misses_after [expr {[dict get $after slew] + [dict get $after cap] + [dict get $after fanout]}]
  set lost [expr {$misses_after > $misses_before}]
  set gained [expr {$misses_after < $misses_before}]
  foreach figure {setup hold} {
    set old [dict get $before $figure]
    set new [dict get $after $figure]
    if {$new < min($old, 0.0) - 0.001} {
      set lost 1
    }
    if {$old < 0 && $new > $old + 0.001} {
      set gained 1
    }
  }
  if {$lost} {
    return lost
  }
  return [expr {$gained ? "gained" : "kept"}]
}

# Electrical step: pins over their slew or capacitance limit once the round's database is routed
# and extracted. A round's repairs judge the nets that they change by the global route's estimate,
# and run r21's top round left one relay register's output at 0.31 pF against 0.3 once routed. The
# step runs in the session that finishes the kept round's database (ECO_STEP = electrical). It swaps the driver of each pin over its limit for the narrowest other
# drive of the same function that brings the count of such pins down on the extracted wires, which
# a swap leaves as they are, without setup or hold falling below zero or their value before. Then
# it legalizes, routes the changed nets again and extracts, and fails if a pin is still over.
proc electrical_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc electrical_drivers {pins} {
  set wanted [dict create]
  foreach pin $pins {
    dict set wanted $pin 1
  }
  set drivers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set key [pin_key $iterm]
      if {![dict exists $wanted $key]} continue
      set driver ""
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
      if {$driver eq ""} {
        error "eco: electrical: no cell drives $key"
      }
      dict set drivers [$driver getName] $driver
      dict unset wanted $key
    }
  }
  if {[dict size $wanted]} {
    error "eco: electrical: the database holds no cell pin [join [dict keys $wanted] {, }]"
  }
  return [dict values $drivers]
}

proc mend_electrical {} {
  global dbu dont_use out_root
  extract_routed routed
  set before [figures "electrical step, extracted"]
  set pins [electrical_pins]
  if {[dict get $before slew] + [dict get $before cap] > 0 && ![llength $pins]} {
    error "eco: electrical: the timer counts [dict get $before slew] slew and [dict get $before cap] capacitance pins and names none"
  }
  puts "eco: electrical: [llength $pins] pins over their limit: [join $pins { }]"
  if {![llength $pins]} {
    return
  }
  remove_fillers
  set ::refill 1
  set signatures [net_signatures]
  set places [cell_places]
  set db [ord::get_db]
  foreach inst [electrical_drivers $pins] {
    if {[dont_touch_inst $inst]} {
      error "eco: electrical: [$inst getName] drives a pin over its limit and may not change"
    }
    set now [size_figures]
    set over [expr {[dict get $now slew] + [dict get $now cap]}]
    set old [[$inst getMaster] getName]
    set chosen ""
    foreach candidate [size_family $old] {
      if {$candidate eq $old || $candidate in $dont_use} continue
      $inst swapMaster [$db findMaster $candidate]
      set after [size_figures]
      if {[dict get $after slew] + [dict get $after cap] < $over
          && [dict get $after setup] >= min([dict get $now setup], 0.0)
          && [dict get $after hold] >= min([dict get $now hold], 0.0)} {
        set chosen $candidate
        break
      }
      $inst swapMaster [$db findMaster $old]
    }
    if {$chosen eq ""} {
      error "eco: electrical: no other drive of $old mends [$inst getName]"
    }
    puts [format "eco: electrical: %s %s -> %s, setup %.3f ns, hold %.3f ns, slew %d, cap %d" [$inst getName] \
      $old $chosen [dict get $after setup] [dict get $after hold] [dict get $after slew] [dict get $after cap]]
  }
  legalize_changed $places
  catch {check_placement -verbose} placement
  puts "eco: placement check: $placement"
  set largest 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} continue
    lassign [dict get $places $name] master x y
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x) + abs($y1 - $y)) / double($dbu)}]
    if {$distance > 0} {
      puts [format "eco: electrical: %s moved %.2f um" $name $distance]
      set largest [expr {max($largest, $distance)}]
    }
  }
  set changed [changed_nets $signatures]
  route_changed $changed electrical
  extract_routed electrical
  file delete $out_root.electrical.odb
  set after [figures "electrical step, extracted after"]
  if {[dict get $after slew] + [dict get $after cap] > 0 || [dict get $after fanout] > [dict get $before fanout]
      || [dict get $after setup] < min([dict get $before setup], 0.0)
      || [dict get $after hold] < min([dict get $before hold], 0.0)} {
    error "eco: electrical: the step leaves [dict get $after slew] slew and [dict get $after cap] capacitance pins,\
      setup [format %.3f [dict get $after setup]] ns and hold [format %.3f [dict get $after hold]] ns"
  }
  puts [format "eco: electrical: %d nets routed again, largest move %.2f um" [dict size $changed] $largest]
}

# Route with the level's own settings
source $::env(FLOW_SCRIPTS)/padding.tcl
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) $::env(ECO_MAX_LAYER)
set ::env(CLOCK_ROUTING_LAYERS) [expr {$::env(ECO_MAX_LAYER) eq "TopMetal1" ? "Metal5-TopMetal1" : "Metal4-Metal5"}]
source $::env(FLOW_SCRIPTS)/fastroute.tcl
if {$::env(ECO_MAX_LAYER) eq "TopMetal1"} {
  source $::env(FLOW_SCRIPTS)/top_trunk_band.tcl
}

# Route again every signal net that the flow's router left with a violation, named in its report.
# The partition of run r13 kept a short between cmd_addr[0] and a reserved Metal5 track's obstruction
# after the router's last passes.
if {[info exists ::env(ECO_ROUTE_REPORT)] && $::env(ECO_ROUTE_REPORT) ne ""} {
  if {![file readable $::env(ECO_ROUTE_REPORT)]} {
    error "eco: cannot read the router's report $::env(ECO_ROUTE_REPORT)"
  }
  lassign [report_nets $::env(ECO_ROUTE_REPORT)] reported marked
  puts "eco: the router's report holds $reported violations on [dict size $marked] signal nets"
  if {[dict size $marked] > 0} {
    foreach net [dict values $marked] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    lift_edge_guides $marked
    puts "eco: routes [join [dict keys $marked] { }] again"
    route_bounded reroute
  } elseif {$reported > 0} {
    error "eco: the router's report holds $reported violations but names no signal net"
  }
}

# Draw the top's core_clk trunk on Metal5 and TopMetal1, which the manufacturability rules hold it
# to. Global routing gave the west branch's drop a Metal4 guide where the register trees' clock nets
# filled TopMetal1, and the detailed router took short Metal2 to Metal4 pieces to the buffers' pins.
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]
if {$step ni {"" electrical}} {
  error "eco: unknown ECO_STEP $step"
}
if {$::env(ECO_MAX_LAYER) eq "TopMetal1" && $step eq ""} {
  source $::env(FLOW_SCRIPTS)/top_trunk_layers.tcl
  trunk_redraw core_clk $trunk_passes $out_root.trunk.drc.rpt $router_retries
}

# Repair rounds. With none, the stage only names the port nets and writes the routed database. A
# round that fails after the first, or makes a figure worse, leaves the database of the round before
# it, which a session of its own then finishes as a run without rounds.
set refill 0
set fallback ""
if {$rounds > 0} {
  set record [open $out_root.rounds.txt w]
  puts $record "# Written by flow/scripts/eco.tcl: one line per repair round of $::env(ECO_IN_DB)"
  puts $record "# round minutes nets cells largest_move_cell largest_move_um antenna_before antenna_repaired antenna_after"
  puts $record "#   then setup_ns tns_ns hold_ns slew cap fanout: extracted before, estimated, extracted after"
  flush $record
  extract_routed routed
  set kept $::env(ECO_IN_DB)
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$round == 1} {
      if {[catch {repair_round $round $record} outcome options]} {
        puts $record "# round 1 stopped: [lindex [split $outcome \n] 0]"
        close $record
        return -options $options $outcome
      }
    } elseif {[catch {repair_round $round $record} outcome]} {
      puts "eco: round $round stopped: $outcome"
      puts $record "# round $round stopped: [lindex [split $outcome \n] 0]"
      set outcome failed
    }
    puts "eco: round $round $outcome"
    if {$outcome in {unchanged lost failed}} {
      puts $record "# round $round $outcome, so the output is the database of [expr {$round == 1 ? "the input" : "round [expr {$round - 1}]"}]"
      set fallback $kept
      break
    }
    set kept $out_root.round$round.odb
    if {$outcome ne "gained"} break
  }
  close $record
}

if {$fallback ne ""} {
  if {$fallback ne $::env(ECO_IN_DB)} {
    set ::env(ECO_ABSTRACT_SWAPPED) 1
  }
  set ::env(ECO_IN_DB) $fallback
  set ::env(ECO_ROUNDS) 0
  puts "eco: finishing $fallback in a session of its own"
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $eco_script \
    > $out_root.finish.log 2>@1
  puts "eco: wrote $::env(ECO_OUT_DB) from $fallback"
  exit 0
}

# With ECO_ELECTRICAL set, the kept round's database is finished in a session of its own that runs
# the electrical step first. A session reads back the extraction of a database that it wrote through
# DEF only in part (the timer names hundreds of its nets and pins as not found, and run r21's top
# read 0.55 ns setup and no capacitance pin where sign-off read 0.23 ns and 314 fF), so the step
# reads the round's own database, which keeps the netlist's hierarchy. ECO_ELECTRICAL gives the
# radius in um within which unchanged cells may give way to a wider cell in that session.
# A round that found nothing to repair writes no database, and the session goes on.
if {[info exists ::env(ECO_ELECTRICAL)] && $rounds > 0 && $step eq "" && [file exists $kept]
    && $kept ne $::env(ECO_IN_DB)} {
  set ::env(ECO_RELEASE_RADIUS) $::env(ECO_ELECTRICAL)
  set ::env(ECO_ABSTRACT_SWAPPED) 1
  set ::env(ECO_IN_DB) $kept
  set ::env(ECO_ROUNDS) 0
  set ::env(ECO_STEP) electrical
  puts "eco: finishing $kept in a session of its own, with the electrical step"
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $eco_script \
    > $out_root.finish.log 2>@1
  puts "eco: wrote $::env(ECO_OUT_DB) from $kept"
  exit 0
}

if {$step eq "electrical"} {
  mend_electrical
}

# Move the antenna diodes off padded cells and put diodes on every net over the antenna ratio
source $::env(FLOW_SCRIPTS)/antenna_diodes.tcl
remove_fillers
set refill 1
lassign [repair_diodes diodes] antennas_left padding_left
if {$antennas_left > 0 || $padding_left > 0} {
  error "eco: $antennas_left antenna rules broken and $padding_left padded cells without a free site left"
}

# Name every port's net after its port
source $::env(FLOW_SCRIPTS)/port_nets.tcl

# Fill the rows again and join every new cell to the supply. A round's database has no fillers.
set fillers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
if {$refill || $fillers == 0} {
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
}
global_connect
write_sdc -no_timestamp $out_root.sdc

# A database that took the partition's final abstract still holds the first one under the same name,
# and sign-off compares that one with the partition's views. Write the level through DEF and read it
# again in a session of its own with the kit's LEFs and the final abstract only.
if {[info exists ::env(ECO_ABSTRACT_LEF)]} {
  write_def $out_root.def
  set script [open $out_root.reload.tcl w]
  puts $script "read_lef $platform/lef/sg13g2_tech.lef"
  puts $script "read_lef $platform/lef/sg13g2_stdcell.lef"
  puts $script "read_lef $::env(ECO_ABSTRACT_LEF)"
  puts $script "read_def $out_root.def"
  puts $script "set libs \[lsort \[lmap lib \[\[ord::get_db\] getLibs\] {\$lib getName}\]\]"
  puts $script "if {\$libs ne {sg13g2_stdcell [file rootname [file tail $::env(ECO_ABSTRACT_LEF)]]}} {"
  puts $script "  error \"eco: the reloaded database holds the libraries \$libs\""
  puts $script "}"
  puts $script "write_db $out_root.partial.odb"
  close $script
  exec openroad -no_init -no_splash -exit $out_root.reload.tcl > $out_root.reload.log 2>@1
  file delete $out_root.def
  puts "eco: reloaded through DEF with the abstract $::env(ECO_ABSTRACT_LEF)"
} else {
  write_db $out_root.partial.odb
}

# Write the database under its own name only once it is complete
file rename -force $out_root.partial.odb $::env(ECO_OUT_DB)
puts "eco: wrote $::env(ECO_OUT_DB)"

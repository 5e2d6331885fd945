# Timing ECO on a routed level

foreach name {FLOW_HOME ECO_IN_DB ECO_SDC ECO_OUT_DB ECO_MAX_LAYER ECO_SLOW_LIBS ECO_FAST_LIBS FLOW_SCRIPTS} {
  if {![info exists ::env($name)]} {
    error "eco: $name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_root [file rootname $::env(ECO_OUT_DB)]

# Load both corners and the routed database
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN_DB)
if {[info exists ::env(ECO_ABSTRACT_LEF)]} {
  source $::env(FLOW_SCRIPTS)/swap_abstract.tcl
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# Extract the routed wires as sign-off does. Its via cuts take the ir analysis's resistances, and its
# slow and fast corners take the extracted capacitance times 1.12 and 0.88, which the SPEF's
# capacitance unit carries here. The extraction runs in a session of its own on a copy of the
# database, since it reorders the wires of the database that it reads, and the detailed router then
# reads some of them back as diagonal segments and stops (DRT-1010).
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
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $out_root.$name.extract.tcl \
    > $out_root.$name.extract.log 2>@1
  file delete $out_root.$name.odb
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
  puts "eco: $name extraction"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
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

# Take the wires off every net whose pins or cells changed, and route those nets again. The reserved
# Metal5 obstructions are in the database already.
proc reroute_changed {before} {
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  global_route -end_incremental
  puts "eco: $changed nets to route again"
  if {$changed > 0} {
    global out_root
    detailed_route -verbose 1 -output_drc $out_root.drc.rpt
    set report [open $out_root.drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    puts "eco: $violations router violations after routing again"
  }
  return $changed
}

# Repair the antenna ratio of the new wires. The repair puts its diodes against padded cells, so
# legalize them with the padding in force and route the nets of every cell that moved again.
proc repair_routed_antennas {} {
  for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    puts "eco: antenna round $round"
    set before [net_signatures]
    set places [cell_places]
    repair_antennas
    global_route -start_incremental
    legalize_changed $places
    reroute_changed $before
  }
  check_placement -verbose
  check_antennas
}

# Note each placed cell's master and place, so that the legalizer moves only new and resized cells.
# Moving unchanged cells shifted some by up to 110 um in run r11 and left the router short-circuited.
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
  return $places
}

# Legalize with every unchanged cell locked, then release them again. Antenna diodes stay free: the
# flow's repair puts some against padded cells, and the legalizer moves them away.
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    if {[dict get $before $name] ne "[[$inst getMaster] getName] [$inst getLocation]"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "eco: [llength $locked] unchanged cells locked for legalization"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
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
      } elseif {[$iterm isInputSignal]
                && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        # An antenna diode is a load of capacitance, not of fanout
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

# Repair slew, capacitance, setup and hold on the given parasitics, legalize with the padding in force,
# and route what changed. The global router must follow the repair from its start, or the nets that
# the repair adds get no guides and stay open.
proc repair_round {name} {
  set before [net_signatures]
  set places [cell_places]
  global_route -start_incremental
  split_clock_fanout 8
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.1 -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  legalize_changed $places
  check_placement -verbose
  if {[reroute_changed $before] > 0} {
    repair_routed_antennas
  }
  extract_routed $name
}

# Route with the level's own settings
source $::env(FLOW_SCRIPTS)/padding.tcl
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) $::env(ECO_MAX_LAYER)
set ::env(CLOCK_ROUTING_LAYERS) [expr {$::env(ECO_MAX_LAYER) eq "TopMetal1" ? "Metal5-TopMetal1" : "Metal4-Metal5"}]
source $::env(FLOW_SCRIPTS)/fastroute.tcl

# Repair rounds: ECO_ROUNDS, 2 unless set. With 0, the stage only names the port nets and writes the
# routed database unchanged otherwise.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
puts "eco: up to $rounds repair rounds"

# First round on the routed level's own extraction
if {$rounds > 0} {
  extract_routed routed
  remove_fillers
  repair_round first
}

# Second round when setup or hold still fail on the first round's route, whose rerouted nets can come
# out longer than their estimates
if {$rounds > 1 && ([sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0)} {
  repair_round second
}

# Name every port's net after its port
source $::env(FLOW_SCRIPTS)/port_nets.tcl

# Fill the rows again and join every new cell to the supply
if {$rounds > 0} {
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
  puts $script "write_db $::env(ECO_OUT_DB)"
  close $script
  exec openroad -no_init -no_splash -exit $out_root.reload.tcl > $out_root.reload.log 2>@1
  file delete $out_root.def
  puts "eco: reloaded through DEF with the abstract $::env(ECO_ABSTRACT_LEF)"
} else {
  write_db $::env(ECO_OUT_DB)
}
puts "eco: wrote $::env(ECO_OUT_DB)"

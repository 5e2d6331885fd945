# Top clock trunk

# Build the partitions' trunk as an H-tree of fixed buffers on the north strip: from a root buffer at
# the north-west core_clk pin east to the middle of the four partition clock pins, then 1 mm each way,
# then 0.5 mm to a buffer above each partition pin. Every partition sees the same buffers and the same
# wire length, so the east site is no later than the others. The tree builder then builds only the
# register trees behind a root of their own, whose delay post_cts.tcl matches to the partitions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set root_master [[ord::get_db] findMaster sg13g2_buf_8]

# Run the trunk along a row whose Metal5 lies clear of the grid's stacks. The TopMetal2 pairs repeat
# every 45.36 um, centred 0.3 um above the core's edge, and span 8.2 um; their stacks from Metal4 put
# Metal5 pads under them, and a trunk beside them took Metal4 jogs of up to 27 um in run r12.
set row_height [expr {round(3.78 * $dbu)}]
set strap_pitch [expr {round(45.36 * $dbu)}]
set trunk_y [expr {[$core yMin] + (([$core yMax] - round(8.0 * $dbu) - [$core yMin]) / $row_height) * $row_height}]
while {1} {
  set phase [expr {($trunk_y + $row_height / 2 - [$core yMin] - round(0.3 * $dbu)) % $strap_pitch}]
  if {$phase > round(14.0 * $dbu) && $phase < round(28.0 * $dbu)} break
  set trunk_y [expr {$trunk_y - $row_height}]
}
set clock_net [[$block findBTerm core_clk] getNet]

proc add_buffer {name master x y input} {
  upvar block block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Find the partition clock pins, west to east
set site_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm core_clk]
    lassign [$iterm getAvgXY] found x y
    lappend site_pins [list $x $y $iterm]
  }
}
set site_pins [lsort -integer -index 0 $site_pins]
if {[llength $site_pins] != 4} {
  error "top clock: found [llength $site_pins] partition clock pins, expected 4"
}

# Move every other load of core_clk behind the register root, right at the pin
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {max([$pin_box xMin], [$core xMin])}]
set root_net [add_buffer core_clk_root $trunk_master $pin_x $trunk_y $clock_net]
set register_net [odb::dbNet_create $block core_clk_registers]
$register_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "core_clk_root"} continue
  $iterm disconnect
  if {[[$inst getMaster] isBlock]} continue
  $iterm connect $register_net
}
set register_root [odb::dbInst_create $block $root_master core_clk_register_root]
$register_root setLocation [expr {$pin_x + round(20.0 * $dbu)}] $trunk_y
$register_root setPlacementStatus PLACED
[$register_root findITerm A] connect $root_net
[$register_root findITerm X] connect $register_net

# Give the clock gates a tree of their own. Each gate's own tree adds 0.5 to 0.8 ns, so on the
# registers' tree the gated registers came 0.6 ns after the others (run r12); top_clock_match.tcl
# then delays each gate to its registers' share.
set gate_net [odb::dbNet_create $block core_clk_gates]
$gate_net setSigType CLOCK
set gates 0
foreach iterm [$register_net getITerms] {
  if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $gate_net
    incr gates
  }
}
set gate_root [odb::dbInst_create $block $root_master core_clk_gate_root]
$gate_root setLocation [expr {$pin_x + round(40.0 * $dbu)}] $trunk_y
$gate_root setPlacementStatus PLACED
[$gate_root findITerm A] connect $root_net
[$gate_root findITerm X] connect $gate_net

# Run the trunk east with a repeater every 0.5 mm or so to the middle of the four pins
set left [lindex $site_pins 0 0]
set right [lindex $site_pins 3 0]
# Put the H-tree's centre 50 um east of the pins' middle, so that the east branch is 100 um shorter
# than the west one. The branches were equal by design in runs r9 and r10, and the router's detours
# still left the east site 6 ps and then 0.7 ps after u_site2.
set centre [expr {($left + $right) / 2 + round(50.0 * $dbu)}]
set steps [expr {int(ceil(($centre - $pin_x) / (500.0 * $dbu)))}]
set net $root_net
for {set step 1} {$step < $steps} {incr step} {
  set x [expr {$pin_x + ($centre - $pin_x) * $step / $steps}]
  set net [add_buffer core_clk_trunk_$step $trunk_master $x $trunk_y $net]
}
set centre_net [add_buffer core_clk_h0 $trunk_master $centre $trunk_y $net]

# Branch 1 mm each way, with a repeater half way, then 0.5 mm to a buffer above each pin
set pair_west [expr {([lindex $site_pins 0 0] + [lindex $site_pins 1 0]) / 2}]
# Put the east pair's branch buffer 40 um east of the pair's middle, so that the east site's leaf is
# the nearer one. With the buffer at the middle, the leaves' input pins, which sit east of their
# cells' origins, left the east leaf 17 um farther and the east site 3.9 ps after u_site2.
set pair_east [expr {([lindex $site_pins 2 0] + [lindex $site_pins 3 0]) / 2 + round(40.0 * $dbu)}]
set leaf_y [expr {[lindex $site_pins 0 1] + round(12.0 * $dbu)}]
foreach {side x pins} [list west $pair_west [lrange $site_pins 0 1] east $pair_east [lrange $site_pins 2 3]] {
  set half [add_buffer core_clk_h1_${side}_mid $trunk_master [expr {($centre + $x) / 2}] $trunk_y $centre_net]
  set branch [add_buffer core_clk_h1_$side $trunk_master $x $trunk_y $half]
  foreach pin $pins {
    lassign $pin pin_x_site pin_y iterm
    set site [[$iterm getInst] getName]
    set leaf [add_buffer core_clk_leaf_$site $trunk_master $pin_x_site $leaf_y $branch]
    $iterm connect $leaf
  }
}

# Give regport_clk a strong root right at its pin
set regport_net [[$block findBTerm regport_clk] getNet]
set regport_box [[$block findBTerm regport_clk] getBBox]
set regport_registers [odb::dbNet_create $block regport_clk_registers]
$regport_registers setSigType CLOCK
foreach iterm [$regport_net getITerms] {
  $iterm disconnect
  $iterm connect $regport_registers
}
set regport_root [odb::dbInst_create $block $root_master regport_clk_register_root]
$regport_root setLocation [expr {max([$regport_box xMin], [$core xMin])}] [expr {$trunk_y - round(4.0 * $dbu)}]
$regport_root setPlacementStatus PLACED
[$regport_root findITerm A] connect $regport_net
[$regport_root findITerm X] connect $regport_registers

# Build trees on the register nets and on every gated clock behind them only
set tree_nets [list core_clk_registers core_clk_gates regport_clk_registers]
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none -clk_nets [join $tree_nets " "] \
  -buf_list $::env(CTS_BUF_LIST) -sink_clustering_buffer $::env(CTS_LEAF_BUFFER)]
puts "top clock: trunk of [expr {$steps + 9}] buffers at y [expr {$trunk_y / double($dbu)}], $gates clock gates on their own tree, trees on [llength $tree_nets] nets"

# Clock fanout split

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
    puts "clock fanout: [$net getName] drove [llength $loads] cells; split into $groups branches"
    incr split
  }
  return $split
}

set split [split_clock_fanout 8]
puts "clock fanout: $split clock nets split"

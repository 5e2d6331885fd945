# Top, delay of the register trees

# Read the partition's mean clock arrival at its registers and SRAMs, from its abstract
set figures $::env(SITE_VIEWS)/stx_site_clock.txt
if {![file readable $figures]} {
  error "clock match: cannot read $figures"
}
set site_mean ""
set channel [open $figures]
while {[gets $channel line] >= 0} {
  if {[regexp {^mean ([-0-9.]+) } $line match value]} {
    set site_mean $value
  }
}
close $channel
if {$site_mean eq ""} {
  error "clock match: no mean arrival in $figures"
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "clock match: no clock arrivals found"
  }
  return [expr {$total / $count}]
}

# Return the clock pins below a net, through the tree's buffers
proc tree_sinks {net_name {names_var ""}} {
  if {$names_var ne ""} {
    upvar $names_var names
  }
  set names {}
  set block [ord::get_db_block]
  set sinks {}
  set pending [list [$block findNet $net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {![string match sg13g2_antenna* $master]} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend names [$inst getName]
      }
    }
  }
  return $sinks
}

# Delay a pin's clock by buffers in front of it until its sinks' mean reaches the target
proc delay_to {pin_name sinks target cell step_um limit} {
  set block [ord::get_db_block]
  set split_at [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split_at - 1}]]
  set term_name [string range $pin_name [expr {$split_at + 1}] end]
  set base [regsub -all {[][/.\\$]} $inst_name _]
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  set added 0
  while {[mean_arrival $sinks] < $target - 0.03 && $added < $limit} {
    set input [[$inst findITerm $term_name] getNet]
    insert_buffer -net [get_nets [$input getName]] -load_pins [get_pins $pin_name] -buffer_cell $cell \
      -location [list [expr {$x / 1000.0 - ($added + 1) * $step_um}] [expr {$y / 1000.0}]] \
      -buffer_name ${base}_delay_$added -net_name ${base}_delay_net_$added
    estimate_parasitics -placement
    incr added
  }
  return $added
}

# Aim every register at the partitions' registers: their pins' mean arrival plus their own mean
set target [expr {[mean_arrival [get_pins {u_site*/core_clk}]] + $site_mean}]
puts [format "clock match: partition mean %.3f ns, target %.3f ns" $site_mean $target]

# Delay the ungated registers' root
set ungated [tree_sinks core_clk_registers]
set added [delay_to core_clk_register_root/A $ungated $target sg13g2_buf_8 6.0 60]
puts [format "clock match: %d ungated registers, %d buffers, mean %.3f ns" [llength $ungated] $added \
  [mean_arrival $ungated]]

# Delay the gates' root until the latest gate's registers reach the target, then each other gate
set block [ord::get_db_block]
tree_sinks core_clk_gates gate_names
set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact $gate_names [$inst getName]] < 0} continue
  set sinks [tree_sinks [[[$inst findITerm GCLK] getNet] getName]]
  if {![llength $sinks]} continue
  lappend gates [list [$inst getName] $sinks]
  lappend gated {*}$sinks
}
proc latest_gate {gates} {
  set latest 0.0
  foreach gate $gates {
    set latest [expr {max($latest, [mean_arrival [lindex $gate 1]])}]
  }
  return $latest
}
set common 0
set root [$block findInst core_clk_gate_root]
if {[llength $gates] && $root ne "NULL"} {
  lassign [$root getLocation] x y
  while {[latest_gate $gates] < $target - 0.03 && $common < 60} {
    set input [[$root findITerm A] getNet]
    insert_buffer -net [get_nets [$input getName]] -load_pins [get_pins core_clk_gate_root/A] \
      -buffer_cell sg13g2_buf_8 -location [list [expr {$x / 1000.0 + ($common + 1) * 6.0}] [expr {$y / 1000.0}]] \
      -buffer_name core_clk_gate_match_$common -net_name core_clk_gate_match_net_$common
    estimate_parasitics -placement
    incr common
  }
}
set trimmed 0
foreach gate $gates {
  lassign $gate name sinks
  incr trimmed [delay_to $name/CLK $sinks $target sg13g2_buf_2 3.0 12]
}
set late {}
foreach gate $gates {
  lassign $gate name sinks
  set mean [mean_arrival $sinks]
  if {$mean > $target + 0.15} {
    lappend late [format "%s %.3f" $name $mean]
  }
}
puts [format "clock match: %d clock gates, %d common and %d own buffers, gated mean %.3f ns" \
  [llength $gates] $common $trimmed [expr {[llength $gated] ? [mean_arrival $gated] : 0.0}]]
if {[llength $late]} {
  puts "clock match: gates whose registers stay over 0.15 ns late: [join $late {, }]"
}

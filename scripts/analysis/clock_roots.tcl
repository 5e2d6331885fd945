# Clock network and clock roots of every instance

# Walk each clock from its port through buffers, inverters, delay cells and clock gates, and write
# one row for each instance: its master, its kind and, for a flip-flop, latch or macro, the clock
# gate above it (or "none"). The power breakdown groups instances by these rows.
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set out [open $::env(CLOCK_OUT) w]
puts $out "instance\tcell\tkind\tgate"

# Return whether a master passes a clock through
proc passes_clock {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]
}

set kind [dict create]
set gate [dict create]
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock roots: no port $port"
  }
  set pending [list [list [$bterm getNet] none]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net above
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $kind $name]} continue
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        dict set kind $name macro
        dict set gate $name $above
      } elseif {[passes_clock $master] && $pin in {A CLK}} {
        set output [expr {[string match *gcp* $master] ? "GCLK" : ([string match *inv* $master] ? "Y" : "X")}]
        set below $above
        if {[string match *gcp* $master]} {
          dict set kind $name clock_gate
          set below $name
        } else {
          dict set kind $name clock_buffer
        }
        dict set gate $name $above
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend pending [list $next $below]
        }
      } elseif {$pin eq "CLK" || $pin eq "GATE_N"} {
        dict set kind $name register
        dict set gate $name $above
      }
    }
  }
}

# Write every instance, with the ones that the clock never reaches as logic
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set this [expr {[dict exists $kind $name] ? [dict get $kind $name] : "logic"}]
  set above [expr {[dict exists $gate $name] ? [dict get $gate $name] : "-"}]
  puts $out "$name\t$master\t$this\t$above"
  dict incr counts $this
}
close $out
dict for {this count} $counts {
  puts "clock roots: $count $this"
}

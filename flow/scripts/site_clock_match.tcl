# Site, delay of the band taps

# Delay each band's tap until the mean clock arrival of its registers and SRAM clocks matches the
# latest band's
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[string match core_clk_tap_* [$inst getName]]} {
    lappend taps [$inst getName]
  }
}
if {![llength $taps]} {
  error "clock match: no band taps found"
}

# Return the mean arrival at the sinks of each tap, found by tracing the tree below it
proc tap_means {taps} {
  set means [dict create]
  foreach tap $taps {
    set total 0.0
    set count 0
    set pending [list [[[[ord::get_db_block] findInst $tap] findITerm X] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output ne "NULL" && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
          lappend pending [$output getNet]
          continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    if {$count == 0} {
      error "clock match: no clocked pins below $tap"
    }
    dict set means $tap [expr {$total / $count}]
  }
  return $means
}

set means [tap_means $taps]
set target [tcl::mathfunc::max {*}[dict values $means]]
set added 0
foreach tap $taps {
  set inst [$block findInst $tap]
  lassign [$inst getLocation] x y
  set count 0
  while {[dict get $means $tap] < $target - 0.05 && $count < 30} {
    set input [[$inst findITerm A] getNet]
    insert_buffer -net [get_nets [$input getName]] -load_pins [get_pins $tap/A] -buffer_cell sg13g2_buf_8 \
      -location [list [expr {$x / 1000.0}] [expr {($y - ($count + 1) * 4000) / 1000.0}]] \
      -buffer_name ${tap}_delay_$count -net_name ${tap}_delay_net_$count
    estimate_parasitics -placement
    set means [dict replace $means $tap [dict get [tap_means [list $tap]] $tap]]
    incr count
    incr added
  }
}
dict for {tap mean} $means {
  puts [format "clock match: %s mean arrival %.3f ns" $tap $mean]
}
puts "clock match: $added buffers, target [format %.3f $target] ns"

# Delay each SRAM clock to the registers' mean arrival. The tree builder gives the macros a tree of
# their own with two levels, so they saw the clock up to 0.8 ns before the registers (run r12), which
# took most of the partition's skew. Their read paths had 1.5 ns or more to spare there, and their
# address paths gain what the read paths give up. The buffers' names take no hierarchy separator,
# which left their nets without parasitics in the partition's views (run r13).
proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "clock match: no register clock arrivals"
  }
  return [expr {$total / $count}]
}
set register_target [register_mean]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set base [regsub -all {[][/.\\]} $name _]
  lassign [[$inst findITerm A_CLK] getAvgXY] found x y
  set count 0
  while {[get_property [get_pins $name/A_CLK] arrival_max_rise] < $register_target - 0.03 && $count < 16} {
    set input [[$inst findITerm A_CLK] getNet]
    insert_buffer -net [get_nets [$input getName]] -load_pins [get_pins $name/A_CLK] -buffer_cell sg13g2_buf_2 \
      -location [list [expr {$x / 1000.0}] [expr {($y - 6000 - $count * 4000) / 1000.0}]] \
      -buffer_name ${base}_clock_delay_$count -net_name ${base}_clock_delay_net_$count
    estimate_parasitics -placement
    incr count
    incr sram_buffers
  }
  puts [format "clock match: %s/A_CLK at %.3f ns after %d buffers" $name \
    [get_property [get_pins $name/A_CLK] arrival_max_rise] $count]
}
puts [format "clock match: %d SRAM clock buffers, register mean %.3f ns" $sram_buffers $register_target]

# Timing and clock arrivals at a flow stage

# One corner a session, as the sign-off times them. Setup is read at the slow corner and hold at the
# fast one; the clock arrivals at every register and SRAM clock pin give the insertion delay and the
# level's own skew. Wires are estimated from placement with the flow's fitted values of the corner.
set level $::env(DESIGN_NAME)
set corner $::env(STAGE_CORNER)
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Estimate wires with the corner's fitted values
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
set ::layer_rc_factor [dict create default [dict get $::layer_rc_factor $corner]]
layer_rc_apply $level
estimate_parasitics -placement

# Report the worst slack of the corner's own check
set check [expr {$corner eq "slow" ? "max" : "min"}]
set path [lindex [find_timing_paths -path_delay $check -sort_by_slack -group_path_count 1] 0]
puts [format "stage timing: %s %s %s %.3f ns, %s to %s" $level $corner [expr {$check eq "max" ? "setup" : "hold"}] \
  [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

# Find the clock arrivals at the registers, SRAMs and partitions of the core clock
set arrivals {}
set partitions {}
foreach pin [get_pins -quiet [all_registers -clock core_clk -clock_pins]] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "stx_site"} {
    lappend partitions [format %.3f $arrival]
  } else {
    lappend arrivals $arrival
  }
}
if {[llength $partitions]} {
  puts "stage timing: $level $corner partition clock pins at [join [lsort -real $partitions] {, }] ns"
}
if {![llength $arrivals]} {
  error "stage timing: no clock arrival at a register"
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
puts [format "stage timing: %s %s %d core_clk pins, insertion %.3f ns, earliest %.3f ns, skew %.3f ns" \
  $level $corner [llength $arrivals] $latest $earliest [expr {$latest - $earliest}]]

# Power at a flow stage

# A database before routing has no extracted wires, so the sign-off's power check cannot judge it.
# This estimate takes the same corner, the same cell views and the activity that the sign-off wrote
# for this database's own netlist, and estimates the wires from placement with the flow's fitted
# layer values. Its figure is lower than the sign-off's, since wires count only as placed: compare
# it only with another database of the same stage.
set level $::env(DESIGN_NAME)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)

# Give the ports the loads and drivers of the sign-off's port table, and define no clock, since a
# defined clock would override the simulated activity of gated clock pins
set_load $::env(POWER_LOAD_PF) [all_outputs]
set_driving_cell -lib_cell $::env(POWER_DRIVER) [all_inputs]

# Estimate wires with the fitted values of the typical corner
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
layer_rc_apply $level
estimate_parasitics -placement

# Annotate the simulated activity and count the pins that it leaves out
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set pins 0
set left 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {![info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} {
      incr left
      if {$left <= 5 || [info exists ::env(POWER_LIST_ALL)]} {
        puts "stage power: no activity on [get_full_name $pin]"
      }
    }
  }
}
puts [format "stage power: %d of %d pins without simulated activity" $left $pins]
if {$pins == 0 || $left > 0.05 * $pins} {
  error "stage power: more than 5% of the pins have no simulated activity"
}

# Write the total and each instance
set table [open $::env(POWER_OUT) w]
set total 0.0
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set total [expr {$total + [lindex $power 3]}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $table
puts [format "stage power: total %.3f mW" [expr {$total * 1e3}]]
puts "stage power: wrote $::env(POWER_OUT)"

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
  estimate_parasitics -placement
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Drive the clock port ideally, since write_timing_model would add its driving cell to every arc
set_drive 0 [get_ports core_clk]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(ABSTRACT_OUT)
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
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)/stx_site.lef
}
puts "abstract: wrote the $corner view to $::env(ABSTRACT_OUT)"

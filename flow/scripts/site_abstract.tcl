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
  set lef $::env(ABSTRACT_OUT)/stx_site.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Hold the Metal1 obstruction to the core and 0.5 um round it. Metal1 carries only the rows' rails,
  # and the obstruction over the whole height touched the rail of the top's row that abuts the
  # partition's south edge, which sign-off counts as a short to VDD.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bottom [expr {([$core yMin] - round(0.5 * $dbu)) / double($dbu)}]
  set top [expr {([$core yMax] + round(0.5 * $dbu)) / double($dbu)}]
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set count [regsub {(LAYER Metal1 ;\s*RECT\s+\S+\s+)\S+(\s+\S+\s+)\S+(\s*;)} $text "\\1$bottom\\2$top\\3" text]
  if {$count != 1} {
    error "abstract: found no Metal1 obstruction in $lef"
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
}
puts "abstract: wrote the $corner view to $::env(ABSTRACT_OUT)"

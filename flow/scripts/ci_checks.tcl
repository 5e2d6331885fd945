# Placement gate for CI

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Report each check's result and keep the failures
proc verdict {name problems} {
  upvar failures failures
  if {[llength $problems]} {
    puts "ci: $name FAIL"
    foreach problem [lrange $problems 0 19] {
      puts "ci:   $problem"
    }
    lappend failures $name
  } else {
    puts "ci: $name ok"
  }
}

# Unconstrained endpoints, unclocked registers and loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
verdict check_setup [expr {$report eq "" ? {} : [split $report "\n"]}]

# Constraints that matched nothing, as the timer reported them when it first read the SDC
set problems {}
set logs [glob -nocomplain $::env(LOG_DIR)/1_*.log $::env(LOG_DIR)/2_1_*.log]
if {![llength $logs]} {
  lappend problems "no synthesis or floorplan log under $::env(LOG_DIR)"
}
foreach log $logs {
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {\[WARNING STA-[0-9]+\].*(not found|no valid objects)} $line]} {
      lappend problems "[file tail $log]: $line"
    }
  }
  close $channel
}
verdict sdc_matches $problems

# Macros fixed inside the core, on the manufacturing grid, upright or mirrored, and apart
set problems {}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend problems "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend problems "$name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict macros $problems

# Supply pins on their nets, and each supply net one connected grid
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "$net: $message"
  }
}
verdict supplies $problems

if {[llength $failures]} {
  error "ci: placement gate failed: [join $failures {, }]"
}
puts "ci: placement gate passed"

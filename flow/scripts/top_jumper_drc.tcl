# Router check around the antenna jumpers

foreach name {JUMPER_DB JUMPER_TABLE JUMPER_REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "jumper-drc: $name is not set"
    exit 1
  }
}
if {![file exists $::env(JUMPER_TABLE)]} {
  puts "jumper-drc: no table $::env(JUMPER_TABLE)"
  exit 1
}
read_db $::env(JUMPER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(JUMPER_REPORT_DIR)

# Read the jumpers from the step's table
set channel [open $::env(JUMPER_TABLE)]
set gates 0
set jumpers {}
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 7 || [lindex $fields 4] ni {joined driver within jumper}} {
    puts "jumper-drc: unread line in $::env(JUMPER_TABLE): $line"
    exit 1
  }
  incr gates
  if {[lindex $fields 4] eq "jumper"} {
    lappend jumpers [list [lindex $fields 0] [lindex $fields 6]]
  }
}
close $channel
if {$gates == 0} {
  puts "jumper-drc: $::env(JUMPER_TABLE) lists no gate"
  exit 1
}
puts "jumper-drc: $gates gates in $::env(JUMPER_TABLE), [llength $jumpers] with a jumper"

# Check a box around each jumper, 20 um wide by default
set half [expr {[info exists ::env(JUMPER_DRC_HALF)] ? $::env(JUMPER_DRC_HALF) : 10.0}]
set failed 0
set index 0
foreach jumper $jumpers {
  lassign $jumper gate points
  set instance [string range $gate 0 [expr {[string last / $gate] - 1}]]
  if {[$block findInst $instance] eq "NULL"} {
    puts "jumper-drc: no instance $instance in $::env(JUMPER_DB)"
    exit 1
  }
  set xs {}
  set ys {}
  foreach point [split $points ";"] {
    lassign [split $point ,] x y
    if {![string is double -strict $x] || ![string is double -strict $y]} {
      puts "jumper-drc: $gate: unread jumper point '$point'"
      exit 1
    }
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    puts "jumper-drc: $gate: a jumper needs two points, not '$points'"
    exit 1
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set report $::env(JUMPER_REPORT_DIR)/jumper_$index.rpt
  file delete -force $report
  drt::check_drc -box [list [expr {round(($cx - $half) * $dbu)}] [expr {round(($cy - $half) * $dbu)}] \
    [expr {round(($cx + $half) * $dbu)}] [expr {round(($cy + $half) * $dbu)}]] -output_file $report
  if {![file exists $report]} {
    puts "jumper-drc: $gate: no report written"
    exit 1
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers [regexp -all -line {^\s*violation type:} $text]
  puts [format "jumper-drc: %s box (%.2f, %.2f) - (%.2f, %.2f): %d markers, %s" $gate \
    [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}] $markers $report]
  if {$markers > 0} {
    incr failed
    puts $text
  }
  incr index
}
if {$failed} {
  puts "jumper-drc: FAIL ($failed of [llength $jumpers] boxes with markers)"
  exit 1
}
puts "jumper-drc: PASS ([llength $jumpers] boxes without a marker)"

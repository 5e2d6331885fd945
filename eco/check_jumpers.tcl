# Router's design-rule check around each gate of the antenna ECO, on the ECO's database.
# ECO1_DB (the database), ECO1_GATES (the gates), ECO1_REPORT_DIR (one marker file a gate),
# ECO1_HALF (half the box's width in um, 10 by default). Fails on any marker in a box, and where a
# box cannot be checked.

foreach name {ECO1_DB ECO1_GATES ECO1_REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco1-drc: $name is not set"
    exit 1
  }
}
read_db $::env(ECO1_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half [expr {[info exists ::env(ECO1_HALF)] ? $::env(ECO1_HALF) : 10.0}]
file mkdir $::env(ECO1_REPORT_DIR)
set failed 0
foreach gate $::env(ECO1_GATES) {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    puts "eco1-drc: no instance $gate"
    exit 1
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set report $::env(ECO1_REPORT_DIR)/$gate.rpt
  file delete -force $report
  # The box is given in database units
  drt::check_drc -box [list [expr {round(($cx - $half) * $dbu)}] [expr {round(($cy - $half) * $dbu)}] \
    [expr {round(($cx + $half) * $dbu)}] [expr {round(($cy + $half) * $dbu)}]] -output_file $report
  if {![file exists $report]} {
    puts "eco1-drc: $gate: no report written"
    exit 1
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers [regexp -all -line {^\s*violation type:} $text]
  puts "eco1-drc: $gate box ([format %.2f [expr {$cx - $half}]], [format %.2f [expr {$cy - $half}]]) - ([format %.2f [expr {$cx + $half}]], [format %.2f [expr {$cy + $half}]]): $markers markers"
  if {$markers > 0} {
    incr failed
    puts $text
  }
}
if {$failed} {
  puts "eco1-drc: FAIL ($failed boxes with markers)"
  exit 1
}
puts "eco1-drc: PASS"

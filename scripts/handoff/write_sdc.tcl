# Self-contained constraints of a level and mode

foreach name {SDC_DB SDC_LIBS SDC_SPEF SDC_IN SDC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sdc: $name is not set"
    exit 1
  }
}
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(SDC_DB)

# Read the sign-off extraction with the divider that it names
set channel [open $::env(SDC_SPEF)]
set divider /
for {set i 0} {$i < 40 && [gets $channel line] >= 0} {incr i} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $channel
sta::set_path_divider $divider
read_spef $::env(SDC_SPEF)
sta::set_path_divider /

# Read the constraints as sign-off does on the built tree, which resolves each budget's reference pin
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set written $::env(SDC_OUT).written
write_sdc -no_timestamp -digits 6 $written

# Check and label the result
set channel [open $written]
set text [read $channel]
close $channel
file delete $written
set clocks [regexp -all {\ncreate_clock } $text]
set delays [regexp -all {\nset_(input|output)_delay } $text]
if {$clocks == 0 || $delays == 0 || [regexp {\nsource } $text]} {
  puts "sdc: $::env(SDC_OUT) has $clocks clocks and $delays port delays, or sources a file"
  exit 1
}
set block [ord::get_db_block]
set channel [open $::env(SDC_OUT) w]
puts $channel "# Constraints of [$block getName] from $::env(SDC_IN), written by scripts/handoff/write_sdc.tcl"
puts $channel "# with write_sdc after reading them on [file tail $::env(SDC_DB)] and [file tail $::env(SDC_SPEF)]."
puts $channel "# Port budgets count from the register clock pin named by -reference_pin, the one nearest the"
puts $channel "# mean clock arrival at this corner."
puts -nonewline $channel $text
close $channel
puts "sdc: wrote $clocks clocks and $delays port delays to $::env(SDC_OUT)"

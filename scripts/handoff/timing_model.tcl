# Timing model of the top, one corner a session

foreach name {MODEL_DB MODEL_LIBS MODEL_SPEF MODEL_SDC MODEL_CORNER MODEL_OUT MODEL_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "model: $name is not set"
    exit 1
  }
}
set corner $::env(MODEL_CORNER)
file mkdir $::env(MODEL_WORK)

# Inline the sourced project constraints and leave out set_driving_cell, since write_timing_model
# would add the driving cell's delay to every arc of the model
proc inline_sdc {path} {
  set channel [open $path]
  set text ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> sourced]} {
      append text "# from $sourced\n" [inline_sdc $sourced]
    } elseif {[regexp {^\s*set_driving_cell\s} $line]} {
      append text "# left out for the timing model: $line\n"
    } else {
      append text $line "\n"
    }
  }
  close $channel
  return $text
}
set sdc $::env(MODEL_WORK)/[file rootname [file tail $::env(MODEL_SDC)]].model.sdc
set channel [open $sdc w]
puts -nonewline $channel [inline_sdc $::env(MODEL_SDC)]
close $channel
puts "model: constraints $::env(MODEL_SDC) without set_driving_cell in $sdc"

# Read one corner only, since a session with several gives the fast model the slow delays
foreach lib $::env(MODEL_LIBS) {
  puts "model: library $lib"
  read_liberty $lib
}
read_db $::env(MODEL_DB)

# Read the sign-off extraction with the divider that it names
set channel [open $::env(MODEL_SPEF)]
set divider /
for {set i 0} {$i < 40 && [gets $channel line] >= 0} {incr i} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $channel
sta::set_path_divider $divider
read_spef $::env(MODEL_SPEF)
sta::set_path_divider /
puts "model: parasitics $::env(MODEL_SPEF)"

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set design [$block getName]
write_timing_model -library_name ${design}_$corner $::env(MODEL_OUT)

# Mark the model as an estimate in its first lines, since the partitions are timed by their own models
set channel [open $::env(MODEL_OUT)]
set text [read $channel]
close $channel
if {![regexp "cell\\s*\\(\\s*\"?$design\"?\\s*\\)" $text]} {
  puts "model: $::env(MODEL_OUT) holds no cell $design"
  exit 1
}
set pins [regexp -all {\n\s*pin\s*\(} $text]
if {$pins == 0} {
  puts "model: $::env(MODEL_OUT) holds no pins"
  exit 1
}
set channel [open $::env(MODEL_OUT) w]
puts $channel "/* Timing model of $design at the $corner corner, written by scripts/handoff/timing_model.tcl"
puts $channel "   from [file tail $::env(MODEL_DB)] with the parasitics [file tail $::env(MODEL_SPEF)]."
puts $channel "   Estimate: the partitions inside are timed by their own abstract models. */"
puts -nonewline $channel $text
close $channel
puts "model: wrote $design at $corner with $pins pins to $::env(MODEL_OUT)"

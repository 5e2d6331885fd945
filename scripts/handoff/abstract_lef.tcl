# Abstract of a routed level

foreach name {LEF_DB LEF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "lef: $name is not set"
    exit 1
  }
}
read_db $::env(LEF_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "lef: $::env(LEF_DB) holds no design"
  exit 1
}

# Cover each layer that holds shapes over the whole outline, and open the reserved tracks afterwards
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)

set channel [open $::env(LEF_OUT)]
set text [read $channel]
close $channel
set pins [regexp -all {\n\s*PIN\s} $text]
if {![string match "*MACRO [$block getName]*" $text] || $pins == 0 || ![string match "*OBS*" $text]} {
  puts "lef: $::env(LEF_OUT) lacks the macro, its pins or its obstructions"
  exit 1
}
puts "lef: wrote [$block getName] with $pins pins to $::env(LEF_OUT)"

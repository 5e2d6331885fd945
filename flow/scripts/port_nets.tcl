# Port net names

# Give every port's net the port's name. The spine repeaters of runs r10 and r11 moved output ports
# onto the repeaters' nets and left the port's name on the net that feeds the repeater, which the
# netlist then wrote as a second driver of the port and a loop through it.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set port [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $port} continue
  set clash [$block findNet $port]
  if {$clash ne "NULL"} {
    $clash rename "[regsub {_net$} [$net getName] {}]_feed"
  }
  $net rename $port
  incr renamed
}
puts "port nets: $renamed renamed"

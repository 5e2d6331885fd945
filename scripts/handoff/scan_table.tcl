# Scan chain table of a routed level

foreach name {SCAN_DB SCAN_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan: $name is not set"
    exit 1
  }
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set level [$block getName]

# Read the partition's own table, so that a chain through a partition counts its flip-flops
set partition_chains [dict create]
if {[info exists ::env(SCAN_PARTITION_TABLE)] && $::env(SCAN_PARTITION_TABLE) ne ""} {
  set channel [open $::env(SCAN_PARTITION_TABLE)]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [lindex $line 0] eq "level"} continue
    lassign $line partition chain scan_in scan_out clock own through length
    dict set partition_chains $partition $scan_out [list $scan_in $length $clock]
  }
  close $channel
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Follow a net back through buffers and delay cells to the flip-flop, partition or port that drives it
proc source_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      return $driver
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf* $cell] || [string match sg13g2_dlygate* $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return $driver
    }
  }
  return ""
}

# Follow a clock pin back through the tree's buffers, inverters and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $inputs] != 1} break
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return "?"
}

# Walk each chain from its scan_out port back to its scan_in port
set rows {}
set problems 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set own 0
  set through {}
  set length 0
  set clocks {}
  set start "?"
  set net [$bterm getNet]
  while {1} {
    set driver [source_of $net]
    if {$driver eq ""} {
      puts "scan: chain $index has a link without a driver"
      incr problems
      break
    }
    if {[string match *dbBTerm* $driver]} {
      set start [$driver getName]
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      set pin [[$driver getMTerm] getName]
      if {![dict exists $partition_chains [$master getName] $pin]} {
        puts "scan: chain $index passes [$inst getName]/$pin, which no partition table names"
        incr problems
        break
      }
      lassign [dict get $partition_chains [$master getName] $pin] inner inner_length inner_clock
      set through [linsert $through 0 "[$inst getName]/$inner-$pin"]
      incr length $inner_length
      set clock_pin [$inst findITerm $inner_clock]
      dict set clocks [clock_port [expr {$clock_pin eq "NULL" ? "NULL" : [$clock_pin getNet]}]] 1
      set net [[$inst findITerm $inner] getNet]
      continue
    }
    if {![string match sg13g2_sdf* [$master getName]] || [[$driver getMTerm] getName] ne "Q"} {
      puts "scan: chain $index reaches [$inst getName], not a scan flip-flop's Q"
      incr problems
      break
    }
    incr own
    incr length
    dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL" || $length > 100000} {
      puts "scan: chain $index breaks at [$inst getName]"
      incr problems
      break
    }
  }
  if {$start ne "scan_in\[$index\]"} {
    puts "scan: chain $index starts at $start"
    incr problems
  }
  lappend rows [list $index $start [$bterm getName] [join [dict keys $clocks] ,] $own [expr {[llength $through] ? [join $through ,] : "-"}] $length]
  puts "scan: chain $index from $start, $length flip-flops on [join [dict keys $clocks] ,]"
}
if {![llength $rows] || $problems} {
  puts "scan: [llength $rows] chains, $problems problems"
  puts "scan: FAIL"
  exit 1
}

set channel [open $::env(SCAN_OUT) w]
puts $channel "# Scan chains of $level, written by scripts/handoff/scan_table.tcl from [file tail $::env(SCAN_DB)]"
puts $channel [format "%-11s %-6s %-12s %-13s %-12s %-6s %-32s %s" level chain scan_in scan_out clock own through length]
foreach row [lsort -integer -index 0 $rows] {
  lassign $row index start end clock own through length
  puts $channel [format "%-11s %-6s %-12s %-13s %-12s %-6s %-32s %s" $level $index $start $end $clock $own $through $length]
}
close $channel
puts "scan: wrote [llength $rows] chains of $level to $::env(SCAN_OUT)"

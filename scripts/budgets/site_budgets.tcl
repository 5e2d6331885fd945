# Partition port budgets from flat timing

proc give_up {message} {
  puts "budgets: $message"
  puts "budgets: FAIL"
  exit 1
}

proc need {names} {
  foreach name $names {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      give_up "$name is not set"
    }
  }
}

proc need_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      give_up "cannot read $file"
    }
  }
}

proc read_libraries {} {
  foreach lib $::env(BUDGET_LIBS) {
    puts "budgets: library $lib"
    if {[catch {read_liberty $lib} message]} {
      give_up "cannot read $lib: $message"
    }
  }
}

# Worst late arrival at a pin over both edges, in seconds
proc arrival {pin} {
  set worst ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path $vertex max]
    if {$path eq "NULL" || $path eq ""} continue
    set time [$path arrival]
    if {$worst eq "" || $time > $worst} {
      set worst $time
    }
  }
  return $worst
}

# Worst setup slack of the paths through a pin in ns, or empty when no constrained path passes it
proc slack_through {pin} {
  set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set value [sta::time_sta_ui [$end slack]]
    if {$value > 1e6 || $value < -1e6} continue
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# Late clock arrival at the register that the budgets count from, in ns
proc reference_arrival {clock} {
  set found [array names ::clock_arrival::chosen "$clock,*"]
  if {[llength $found] != 1} {
    give_up "the constraints chose [llength $found] reference registers for $clock"
  }
  set pin $::clock_arrival::chosen([lindex $found 0])
  set late [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  set times [dict values [dict filter $late key [list $clock * rise]]]
  if {[llength $times] != 1} {
    give_up "no single late $clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [lindex $times 0]]
}

proc find_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    give_up "no pin $name"
  }
  return $pin
}

# Leaf pins of the net on a port, by direction
proc port_net_pins {port direction} {
  set net [get_nets -quiet [get_full_name $port]]
  if {[llength $net] != 1} {
    give_up "no net of the name of port [get_full_name $port]"
  }
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  return $pins
}

need {BUDGET_STEP BUDGET_LIBS BUDGET_WORK}
set step $::env(BUDGET_STEP)
if {$step ni {site flat}} {
  give_up "unknown step $step"
}
set measurements [file join $::env(BUDGET_WORK) site_ports.tcl]
set ::clock_tree_built 1

if {$step eq "site"} {
  need {BUDGET_SITE_NETLIST BUDGET_SITE_SPEF BUDGET_SITE_SDC}
  need_files [list {*}$::env(BUDGET_LIBS) $::env(BUDGET_SITE_NETLIST) $::env(BUDGET_SITE_SPEF) $::env(BUDGET_SITE_SDC)]

  # Read the partition alone
  read_libraries
  puts "budgets: partition $::env(BUDGET_SITE_NETLIST)"
  if {[catch {read_verilog $::env(BUDGET_SITE_NETLIST)} message]} {
    give_up "cannot read $::env(BUDGET_SITE_NETLIST): $message"
  }
  if {[catch {link_design stx_site} message] || !$message} {
    give_up "stx_site does not link: $message"
  }
  puts "budgets: constraints $::env(BUDGET_SITE_SDC)"
  if {[catch {read_sdc $::env(BUDGET_SITE_SDC)} message]} {
    give_up "cannot read $::env(BUDGET_SITE_SDC): $message"
  }
  set_propagated_clock [all_clocks]
  puts "budgets: parasitics $::env(BUDGET_SITE_SPEF)"
  if {[catch {read_spef $::env(BUDGET_SITE_SPEF)} message] || !$message} {
    give_up "cannot read $::env(BUDGET_SITE_SPEF): $message"
  }
  sta::worst_slack_cmd max

  # Collect the budgets as the timer holds them, one line for each port and side
  set written [file join $::env(BUDGET_WORK) site_written.sdc]
  write_sdc -no_timestamp $written
  set budget {}
  set file [open $written]
  while {[gets $file line] >= 0} {
    if {![regexp {^set_(input|output)_delay (\S+) .* -max .*\[get_ports \{?([^\}]+)\}?\]$} $line -> side value port]} continue
    if {![dict exists $budget $port] || $value > [dict get $budget $port]} {
      dict set budget $port $value
    }
  }
  close $file
  if {![dict size $budget]} {
    give_up "no port budget found in $written"
  }

  set clock_mean [mean_clock_arrival core_clk]
  set reference [reference_arrival core_clk]
  puts [format "budgets: mean register clock arrival in the partition %.3f ns, budgets counted from %.3f ns" \
    $clock_mean $reference]

  # Measure every port: slack with its present budget and the partition's own delay across the pin. An
  # input is measured at each load of its net, where the driving cell of the SDC has acted; an output at
  # each input of its driver, ahead of the load that the top puts on it.
  set out [open $measurements w]
  puts $out "set site_clock_mean $clock_mean"
  puts $out "set site_reference $reference"
  set counted 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name eq "core_clk"} continue
    set direction [get_property $port direction]
    set port_pin [sta::get_port_pin $port]
    set port_arrival [arrival $port_pin]
    set present [expr {[dict exists $budget $name] ? [dict get $budget $name] : ""}]
    set points {}
    if {$direction eq "input"} {
      foreach load [port_net_pins $port input] {
        set slack [slack_through $load]
        set load_arrival [arrival $load]
        if {$slack eq "" || $load_arrival eq "" || $port_arrival eq ""} continue
        lappend points [list [get_full_name $load] $slack [sta::time_sta_ui [expr {$load_arrival - $port_arrival}]]]
      }
    } else {
      set drivers [port_net_pins $port output]
      if {[llength $drivers] != 1} {
        give_up "output $name has [llength $drivers] drivers"
      }
      set cell [get_cells -of_objects [lindex $drivers 0]]
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "input"} continue
        set slack [slack_through $pin]
        set pin_arrival [arrival $pin]
        if {$slack eq "" || $pin_arrival eq "" || $port_arrival eq ""} continue
        lappend points [list [get_full_name $pin] $slack [sta::time_sta_ui [expr {$port_arrival - $pin_arrival}]]]
      }
    }
    puts $out [list dict set site_ports $name [list direction $direction budget $present points $points]]
    incr counted
  }
  close $out
  puts "budgets: $counted ports measured, written to $measurements"
  puts "budgets: PASS"
  exit 0
}

# Flat step
need {BUDGET_TOP_NETLIST BUDGET_SITE_NETLIST BUDGET_TOP_SPEF BUDGET_SITE_SPEF BUDGET_TOP_SDC BUDGET_TABLE BUDGET_RUN}
need_files [list {*}$::env(BUDGET_LIBS) $::env(BUDGET_TOP_NETLIST) $::env(BUDGET_SITE_NETLIST) \
  $::env(BUDGET_TOP_SPEF) $::env(BUDGET_SITE_SPEF) $::env(BUDGET_TOP_SDC) $measurements]
set sites {u_site0 u_site1 u_site2 u_site3}
set period 7.518
set uncertainty 0.225

# Read the partition's own measurements
source $measurements
if {![info exists site_ports] || ![dict size $site_ports]} {
  give_up "$measurements holds no port"
}

# Link the top with the partitions as logic
read_libraries
puts "budgets: netlists $::env(BUDGET_TOP_NETLIST) and $::env(BUDGET_SITE_NETLIST)"
foreach netlist [list $::env(BUDGET_TOP_NETLIST) $::env(BUDGET_SITE_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    give_up "cannot read $netlist: $message"
  }
}
if {[catch {link_design alanya_stx} message] || !$message} {
  give_up "alanya_stx does not link: $message"
}

# Read the constraints ahead of the parasitics, since a load set after a SPEF is timed wrongly until the
# SPEF is read again
puts "budgets: constraints $::env(BUDGET_TOP_SDC)"
if {[catch {read_sdc $::env(BUDGET_TOP_SDC)} message]} {
  give_up "cannot read $::env(BUDGET_TOP_SDC): $message"
}
set_propagated_clock [all_clocks]

# Read the top's SPEF and then each partition's with no timing in between, so that a net across a
# partition's edge joins both halves
puts "budgets: parasitics $::env(BUDGET_TOP_SPEF)"
if {[catch {read_spef $::env(BUDGET_TOP_SPEF)} message] || !$message} {
  give_up "cannot read $::env(BUDGET_TOP_SPEF): $message"
}
foreach site $sites {
  puts "budgets: parasitics $::env(BUDGET_SITE_SPEF) for $site"
  if {[catch {read_spef -path $site $::env(BUDGET_SITE_SPEF)} message] || !$message} {
    give_up "cannot read $::env(BUDGET_SITE_SPEF) for $site: $message"
  }
}
sta::worst_slack_cmd max

# Find the clock references. The top's budgets count from the late clock arrival at the register nearest
# the flat mean, and each partition's from its own reference register, which sits later in flat by the
# partition's clock pin arrival.
set flat_mean [mean_clock_arrival core_clk]
set flat_reference [reference_arrival core_clk]
puts [format "budgets: flat mean register clock arrival %.3f ns, top budgets counted from %.3f ns" $flat_mean $flat_reference]
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
foreach site $sites {
  set sum 0.0
  set count 0
  dict for {pin corners} $latencies {
    if {[string first "$site/" [sta::get_full_name $pin]] != 0} continue
    set sum [expr {$sum + [lindex [dict values $corners] 0]}]
    incr count
  }
  if {!$count} {
    give_up "no register of $site found on core_clk"
  }
  set site_mean($site) [sta::time_sta_ui [expr {$sum / $count}]]
  set pin_arrival($site) [expr {$site_mean($site) - $site_clock_mean}]
  set site_reference_flat($site) [expr {$site_reference + $pin_arrival($site)}]
  puts [format "budgets: %s mean register clock arrival %.3f ns over %d registers, clock pin %.3f ns, budgets counted from %.3f ns" \
    $site $site_mean($site) $count $pin_arrival($site) $site_reference_flat($site)]
}

# Interfaces in the order of the partition's constraints
set interfaces {
  rsp      input  {rsp_*}
  cmd      output {cmd_*}
  fail_out output {fail_valid fail_data* fail_last}
  fail_in  input  {fail_ready}
  cfg      input  {cfg_*}
  tbl_entry input {tbl_entry*}
  ctl      input  {ctl_*}
  tbl_index output {tbl_index*}
  sts      output {sts_*}
  core_rst_n input {core_rst_n}
  scan_ctl input  {scan_en test_mode}
  scan_in  input  {scan_in*}
  scan_out output {scan_out*}
}
proc interface_of {name} {
  foreach {label direction patterns} $::interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $label
      }
    }
  }
  return ""
}

# Work out each port's top share at each partition. With the partition's slack s at its present budget B
# and the flat slack f through the same pin, the partition meets flat exactly when its budget is at least
# B + s - f. That share is split into the top's delay outside the pin and the clock reference difference;
# what is left over is clock pessimism that the two analyses remove differently.
puts "budgets: measuring [dict size $site_ports] ports at [llength $sites] partitions"
set rows {}
dict for {name data} $site_ports {
  set interface [interface_of $name]
  if {$interface eq ""} {
    give_up "port $name belongs to no interface"
  }
  set direction [dict get $data direction]
  set present [dict get $data budget]
  foreach site $sites {
    foreach point [dict get $data points] {
      lassign $point pin partition_slack partition_delay
      set flat_pin [find_pin "$site/$pin"]
      set flat_slack [slack_through $flat_pin]
      if {$flat_slack eq "" || $present eq ""} continue
      set share [expr {$present + $partition_slack - $flat_slack}]
      set flat_arrival [sta::time_sta_ui [arrival $flat_pin]]
      if {$direction eq "input"} {
        set outside [expr {$flat_arrival - $partition_delay - $flat_reference}]
        set difference [expr {$flat_reference - $site_reference_flat($site)}]
      } else {
        set required [expr {$flat_arrival + $flat_slack}]
        set outside [expr {$period - $uncertainty - ($required - $flat_reference) - $partition_delay}]
        set difference [expr {$site_reference_flat($site) - $flat_reference}]
      }
      lappend rows [list $interface $name $site $pin $share $outside $difference $flat_slack $present]
    }
  }
}
if {![llength $rows]} {
  give_up "no port of the partition is timed in flat"
}

# Write every port's share at every partition beside the table
set detail [open [file rootname $::env(BUDGET_TABLE)]_ports.csv w]
puts $detail "# Generated by scripts/budgets/site_budgets.tcl from the routed layouts of run $::env(BUDGET_RUN) (slow corner, flat); do not edit"
puts $detail "interface,port,partition,pin,share_ns,outside_ns,reference_difference_ns,flat_slack_ns,present_ns"
foreach row [lsort -index 4 -real -decreasing $rows] {
  lassign $row interface name site pin share outside difference flat_slack present
  puts $detail [format "%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f" $interface $name $site $pin $share $outside $difference $flat_slack $present]
}
close $detail

# Print and write the worst share of each interface
set table [open $::env(BUDGET_TABLE) w]
puts $table "# Generated by scripts/budgets/site_budgets.tcl from the routed layouts of run $::env(BUDGET_RUN) (slow corner, flat); do not edit"
puts $table "interface,direction,present_ns,worst_share_ns,worst_port,worst_site,outside_ns,reference_difference_ns,pessimism_ns,flat_slack_ns,[join [lmap site $sites {string cat share_ $site _ns}] ,],proposed_ns"
puts [format "budgets: %-10s %-6s %7s %7s %7s %7s %7s %7s  %s" interface side present share outside refdiff rest flat "worst port"]
foreach {label direction patterns} $interfaces {
  set worst ""
  set per_site {}
  set flat_worst ""
  foreach row $rows {
    lassign $row interface name site pin share outside difference flat_slack present
    if {$interface ne $label} continue
    if {$worst eq "" || $share > [lindex $worst 4]} {
      set worst $row
    }
    if {![dict exists $per_site $site] || $share > [dict get $per_site $site]} {
      dict set per_site $site $share
    }
    if {$flat_worst eq "" || $flat_slack < $flat_worst} {
      set flat_worst $flat_slack
    }
  }
  if {$worst eq ""} {
    puts [format "budgets: %-10s %-6s not timed through any partition in flat" $label $direction]
    puts $table "$label,$direction,,,,,,,,,[join [lmap site $sites {string cat}] ,],"
    continue
  }
  set shares [lmap site $sites {expr {[dict exists $per_site $site] ? [format %.3f [dict get $per_site $site]] : ""}}]
  lassign $worst interface name site pin share outside difference flat_slack present
  set proposed [expr {ceil($share / 0.05 - 1e-6) * 0.05}]
  puts [format "budgets: %-10s %-6s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s at %s/%s" $label $direction \
    $present $share $outside $difference [expr {$share - $outside - $difference}] $flat_worst $name $site $pin]
  puts $table [format "%s,%s,%.3f,%.3f,%s,%s,%.3f,%.3f,%.3f,%.3f,%s,%.2f" $label $direction $present $share $name $site \
    $outside $difference [expr {$share - $outside - $difference}] $flat_worst [join $shares ,] $proposed]
}
close $table
puts "budgets: reference difference by partition (top's reference minus partition's, for inputs)"
foreach site $sites {
  puts [format "budgets:   %s %.3f ns" $site [expr {$flat_reference - $site_reference_flat($site)}]]
}
puts "budgets: table written to $::env(BUDGET_TABLE)"
puts "budgets: PASS"
exit 0

# Site pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]

# Return the ports that match a pattern, bits in ascending order
proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place one pin on the south or north edge, centred on the Metal2 track nearest to x
proc place_edge_pin {name edge x} {
  set block [ord::get_db_block]
  set die_top [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {$edge eq "south" ? 0.0 : $die_top}]
  place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 0.8} -force_to_die_boundary
}

# Spread pins evenly over an x range of an edge
proc spread_edge_pins {names edge x_start x_end} {
  set pitch [expr {($x_end - $x_start) / double([llength $names])}]
  set x [expr {$x_start + $pitch / 2.0}]
  foreach name $names {
    place_edge_pin $name $edge $x
    set x [expr {$x + $pitch}]
  }
}

# Find the data columns of the wide SRAMs, which sit flush with the west core edge
set wide_sram [[$block findInst u_exp_lo/u_sram] getMaster]
set sram_width [expr {[$wide_sram getWidth] / double($dbu)}]
set spine_left [expr {$core_left + $sram_width}]
proc data_column {master left bit} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [lindex [[$master findMTerm "A_DIN\[$bit\]"] getMPins] 0]
  set shape [lindex [$pin getGeometry] 0]
  return [expr {$left + ([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
}

# Put response and command data in the column of their SRAM bit, low and high halves together
for {set bit 0} {$bit < 64} {incr bit} {
  set x [data_column $wide_sram $core_left $bit]
  place_edge_pin "rsp_data\[$bit\]" south [expr {$x - 2.4}]
  place_edge_pin "rsp_data\[[expr {$bit + 64}]\]" south [expr {$x - 0.96}]
  place_edge_pin "cmd_data\[$bit\]" south [expr {$x + 0.48}]
  place_edge_pin "cmd_data\[[expr {$bit + 64}]\]" south [expr {$x + 1.92}]
}

# Put each byte mask in the middle column of its byte
for {set byte 0} {$byte < 16} {incr byte} {
  set x [data_column $wide_sram $core_left [expr {($byte % 8) * 8 + 4}]]
  place_edge_pin "cmd_mask\[$byte\]" south [expr {$x + 3.36 + ($byte / 8) * 1.44}]
}

# Put the command and response control fields under the spine
set control {}
foreach pattern {cmd_valid cmd_op* cmd_bank* cmd_addr* cmd_tag* rsp_valid rsp_tag*} {
  lappend control {*}[ports_like $pattern]
}
spread_edge_pins $control south [expr {$spine_left + 4.0}] [expr {$core_right - 4.0}]

# Put status, configuration, table, control and fail ports over the SRAM column
set north {}
foreach pattern {sts_* cfg_* tbl_* ctl_* fail_*} {
  lappend north {*}[ports_like $pattern]
}
spread_edge_pins $north north [expr {$core_left + 4.0}] [expr {$spine_left - 4.0}]

# Put the clock above the middle of the spine and the reset and test ports west of it
set spine_middle [expr {($spine_left + $core_right) / 2.0}]
set test {}
foreach pattern {core_rst_n test_mode scan_en scan_in* scan_out*} {
  lappend test {*}[ports_like $pattern]
}
spread_edge_pins $test north [expr {$spine_left + 4.0}] [expr {$spine_middle - 8.0}]
place_edge_pin core_clk north $spine_middle

# Stop at any port left unplaced
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]] && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] has no place on the partition's edge"
  }
}

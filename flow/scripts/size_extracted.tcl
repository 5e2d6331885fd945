# Sizing in place on extracted wires
#
# The repairs of an ECO round judge every net that they make or change by the global route's
# estimate. In release 1.2's partition a round that read +0.025 ns so read -0.203 ns once routed and
# extracted: a repair buffer (sg13g2_buf_1) drove 0.248 pF of routed wire in 1.06 ns, and a hold
# buffer of 0.64 ns went in ahead of it. A cell swapped for another drive of the same function keeps
# its nets' extracted wires, so the timer judges each swap on the wires that sign-off extracts; only
# the pins' places move by the width that the cell gains.
#
# size_extracted takes the endpoints under the setup margin, worst first, and tries every other drive
# of each cell on the endpoint's worst path. It makes the one swap that gains the endpoint most, and
# again, until the endpoint meets the margin or no swap gains. Each cell's drives are tried narrowest
# first, and a later swap replaces the best so far only for 5 ps more. A swap stands only if the
# worst setup slack and the total negative slack do not fall, the worst hold slack stays at or above
# its floor, and no more pins go over the slew or capacitance limit than before (fanout does not
# change with a swap). Clock-tree cells, cells under dont_touch and cells with no other drive are
# left as they are.

# Families of cells that share a function and pins. A delay cell is a buffer, so a hold buffer on a
# setup path can become a faster delay cell or a buffer if hold allows it.
proc size_family {master} {
  if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[123]_1)$} $master]} {
    return [size_by_width {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
            sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]
  }
  if {![regexp {^(sg13g2_[a-z0-9]+)_[0-9]+$} $master -> base]} {
    return {}
  }
  set family {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^${base}_\[0-9\]+\$" $name]} {
        lappend family $name
      }
    }
  }
  return [size_by_width [lsort -unique $family]]
}

# Order masters by width, narrowest first
proc size_by_width {names} {
  set widths {}
  foreach name $names {
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} {
      lappend widths [list $name [$master getWidth]]
    }
  }
  return [lmap item [lsort -integer -index 1 $widths] {lindex $item 0}]
}

# Figures that a swap must not make worse
proc size_figures {} {
  return [dict create setup [sta::worst_slack -max] tns [sta::total_negative_slack -max] \
    hold [sta::worst_slack -min] slew [sta::max_slew_violation_count] \
    cap [sta::max_capacitance_violation_count]]
}

# Slack of one endpoint pin at the slow corner's setup check
proc size_pin_slack {pin} {
  return [get_property $pin slack_max]
}

# The data cells of an endpoint's worst path: every driver from the launching register's output on,
# clock-tree cells left out
proc size_path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
        break
      }
    }
    if {$clocked && ![[$inst getMaster] isSequential]} continue
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

proc size_extracted {margin hold_floor dont_use {max_swaps 400} {minutes 30}} {
  set db [ord::get_db]
  set start [clock seconds]
  set first [size_figures]
  set hold_floor [expr {min($hold_floor, [dict get $first hold])}]
  set swaps {}
  puts [format "size: start  setup %.3f ns  TNS %.3f ns  hold %.3f ns, hold floor %.3f ns" \
    [dict get $first setup] [dict get $first tns] [dict get $first hold] $hold_floor]
  set done 0
  while {!$done} {
    # Note the endpoints and the cells of their worst paths by name first: the timer deletes its
    # paths once a swap changes the timing
    set batch {}
    foreach path_end [lrange [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 \
        -endpoint_path_count 1 -sort_by_slack] 0 9] {
      lappend batch [list [[$path_end path] pin] [size_path_cells $path_end]]
    }
    if {[llength $batch] == 0} break
    set gained 0
    foreach item $batch {
      lassign $item end_pin cells
      set end_name [get_full_name $end_pin]
      # Take the best single swap on the path until the endpoint meets the margin
      while {[size_pin_slack $end_pin] < $margin} {
        if {[llength $swaps] >= $max_swaps || [clock seconds] - $start >= $minutes * 60} {
          set done 1
          break
        }
        set before [size_figures]
        set best_slack [size_pin_slack $end_pin]
        set best {}
        foreach inst $cells {
          if {[dont_touch_inst $inst]} continue
          set old [[$inst getMaster] getName]
          foreach candidate [size_family $old] {
            if {$candidate eq $old || $candidate in $dont_use} continue
            set master [$db findMaster $candidate]
            if {$master eq "NULL"} continue
            $inst swapMaster $master
            set after [size_figures]
            set slack [size_pin_slack $end_pin]
            # Each cell's drives come narrowest first, and a swap replaces the best one found so far
            # only for 5 ps more, so that a wide cell is taken only for a real gain
            set needed [expr {$best eq "" ? 0.001 : 0.005}]
            if {$slack > $best_slack + $needed
                && [dict get $after setup] >= min([dict get $before setup], $margin) - 0.0005
                && [dict get $after tns] >= [dict get $before tns] - 0.0005
                && [dict get $after hold] >= min([dict get $before hold], $hold_floor)
                && [dict get $after slew] <= [dict get $before slew]
                && [dict get $after cap] <= [dict get $before cap]} {
              set best [list $inst $old $candidate]
              set best_slack $slack
            }
          }
          $inst swapMaster [$db findMaster $old]
        }
        if {$best eq ""} break
        lassign $best inst old candidate
        $inst swapMaster [$db findMaster $candidate]
        lappend swaps [list [$inst getName] $old $candidate]
        incr gained
        puts [format "size: %-44s %-20s -> %-20s %s %.3f ns, worst %.3f ns" [$inst getName] $old $candidate \
          $end_name $best_slack [sta::worst_slack -max]]
      }
      if {$done} break
    }
    if {$gained == 0} break
  }
  set last [size_figures]
  puts [format "size: %d cells swapped in %.1f minutes; setup %.3f ns, TNS %.3f ns, hold %.3f ns, slew %d, cap %d" \
    [llength $swaps] [expr {([clock seconds] - $start) / 60.0}] [dict get $last setup] [dict get $last tns] \
    [dict get $last hold] [dict get $last slew] [dict get $last cap]]
  return $swaps
}

proc dont_touch_inst {inst} {
  return [expr {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]}]
}

# Layout checks and counts

# Stop on a macro off the placement grid, outside the core, overlapping another or in a foreign orientation
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni $orientations} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend faults "$name is off the site grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach fault $faults {
    puts "macro check: $fault"
  }
  if {[llength $faults]} {
    error "macro check: [llength $faults] faults"
  }
  puts "macro check: [expr {[llength $boxes] / 2}] macros legal"
}

# Whether a master gets placement padding: a flop, or a cell with at least so many signal pins
proc is_padded_master {master least_signal_pins} {
  if {![$master isCore] || [$master getType] eq "CORE_WELLTAP"} {
    return 0
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  return [expr {[regexp {^(DFF|SDF)} [$master getName]] || $signal_pins >= $least_signal_pins}]
}

# Masters in use that get placement padding, with their cell counts
proc padded_masters {least_signal_pins} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_padded_master $master $least_signal_pins]} {
      dict incr masters [$master getName]
    }
  }
  return $masters
}

# Pad every library master that the rule names, used or not, and return their names. Call it in each stage before
# its first legalization, because repair and the tree builder size cells, swap their threshold and add new ones
proc pad_masters {least_signal_pins sites} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[is_padded_master $master $least_signal_pins]} {
        lappend masters [$master getName]
      }
    }
  }
  set_placement_padding -masters $masters -left $sites -right $sites
  return $masters
}

# Clock nets above the leaf level: nets from the clock ports through buffers and clock gates that drive buffers
# alone, no register, clock gate, macro or port
proc clock_trunk_nets {ports} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock layers: no clock port $port with a net"
    }
    lappend pending [$bterm getNet]
  }
  set seen {}
  set trunks {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      set gate [expr {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
      set buffer [expr {[regexp {^(BUF|INV|HB[0-9])} [$master getName]] && ![$master isBlock]}]
      if {!$buffer} {
        incr sinks
      }
      if {$buffer || $gate} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr sinks
      }
    }
    if {!$sinks} {
      lappend trunks [$net getName]
    }
  }
  return $trunks
}

# Hold the clock nets above the leaf level to a layer range (M4-M5) in the router's global and detailed steps and
# in repair, where the tool settings give a command for it; set_routing_layers -clock binds the global router alone,
# and the detailed router may otherwise leave the guides for lower layers
proc hold_clock_trunks {ports layers} {
  set nets [clock_trunk_nets $ports]
  if {[info procs tool_route_layers] ne ""} {
    tool_route_layers $nets $layers
    puts "clock layers: [llength $nets] nets above the leaf level held to $layers"
  } else {
    puts "clock layers: [llength $nets] nets above the leaf level, held to $layers by the global router alone"
  }
}

# Stop on a supply net with an open shape or an unconnected cell
proc check_supplies {args} {
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply check: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  puts "supply check: VDD and VSS connected"
}

# Worst setup and hold slack and their sums in each corner, in ps
proc report_corner_slack {corners} {
  set lines {}
  foreach corner $corners {
    set scene [sta::find_corner $corner]
    lappend lines [format "%-5s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  return [join $lines \n]
}

# Timing reports of a stage in each corner: summary, worst paths, clock tree and limits
proc report_stage_timing {stage corners clock} {
  set reports $::env(RESULTS)/reports
  file mkdir $reports
  set summary [open $reports/${stage}_summary.rpt w]
  puts $summary [report_corner_slack $corners]
  close $summary
  foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $reports/${stage}_${corner}_setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
      > $reports/${stage}_${corner}_hold.rpt
    report_clock_skew -corner $corner -digits 1 >> $reports/${stage}_summary.rpt
    report_clock_skew -hold -corner $corner -digits 1 >> $reports/${stage}_summary.rpt
    report_clock_latency -corner $corner -digits 1 >> $reports/${stage}_summary.rpt
    set mean [mean_clock_arrival $clock $corner]
    exec echo [format "%s mean insertion delay of %s at the registers %.1f ps" $corner $clock [expr {$mean}]] \
      >> $reports/${stage}_summary.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout >> $reports/${stage}_summary.rpt
  report_design_area >> $reports/${stage}_summary.rpt
  puts [exec cat $reports/${stage}_summary.rpt]
}

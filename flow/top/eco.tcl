# Top ECO on the routed database

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
source flow/common/checks.tcl
set started [clock seconds]

load_design_corners
set_thread_count $::env(THREADS)
apply_tool_settings
set block [ord::get_db_block]

set delay_cell HB1xp67_ASAP7_75t_R

# Take the fill out, so the delay cells find room, and open the incremental global route
remove_fillers
global_route -start_incremental

# Keep every placed cell where it is, so that only the new cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set touched {}

# Find the loads that the routed wires leave over their slew limit at either corner, from the wires' own extraction,
# before any cell is added
source $::env(FLOW_DIR)/constraints.tcl
set_mode func
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/eco.spef
foreach corner $timing_corners {
  read_spef -corner $corner $::env(RESULTS)/eco.spef
}
set_max_transition $eco_slew_limit [current_design]
set slew_loads {}
foreach corner $timing_corners {
  with_output_to_variable report [list report_check_types -max_slew -violators -scene $corner]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL" || ![$iterm isInputSignal] || $pin_name in $slew_loads} continue
      if {[[$iterm getNet] isDoNotTouch] || [[$iterm getInst] isDoNotTouch]} {
        puts "eco: $pin_name over $eco_slew_limit ps is on a held net or cell, left alone"
        continue
      }
      lappend slew_loads $pin_name
    }
  }
}
puts "eco: [llength $slew_loads] loads over $eco_slew_limit ps on the routed wires"

# Find the scan-in ports' endpoints within the ECO hold margin at FF. The flow's extraction of these short port
# paths reads a few ps more hold than sign-off's: u_lane.entry[0][444] SI read -0.07 ps at sign-off (signoff-top-03),
# and u_lane.entry[4][203] SI +1.4 ps here against -0.6 ps at sign-off (trial t13).
set hold_pins {}
foreach path [find_timing_paths -from [get_ports scan_in*] -path_delay min -corner fast -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $eco_hold_margin] {
  lappend hold_pins [get_full_name [get_property $path endpoint]]
  puts "eco: [get_full_name [get_property $path endpoint]] meets hold by [format %.1f [get_property $path slack]] ps at FF"
}

# Lane outputs that the project's flat timing finds short of hold at FF, with the run that found them. There the
# ports' reference is a slice register, later in the tree than the top's own registers that launch these bits, so the
# top's own timing reads them about 33 ps better. The delay cell goes before each port's output buffer.
# trial t14: lane_quad0[19], [21] to [27] and [30], lane_quad1[0], -2.3 to 0.0 ps in both modes
set hold_ports {lane_quad0[19] lane_quad0[21] lane_quad0[22] lane_quad0[23] lane_quad0[24] lane_quad0[25]
  lane_quad0[26] lane_quad0[27] lane_quad0[30] lane_quad1[0]}
foreach port_name $hold_ports {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "eco: no port $port_name in the routed top"
  }
  set drivers [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $drivers] != 1} {
    error "eco: port $port_name has [llength $drivers] drivers"
  }
  set inputs [lmap iterm [[[lindex $drivers 0] getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $inputs] != 1} {
    error "eco: the driver of port $port_name has [llength $inputs] inputs"
  }
  lappend hold_pins [[lindex $inputs 0] getName]
}
set hold_pins [lsort -unique $hold_pins]

# Group the loads by net, so that each net gets one repeater for all its slow loads
set slew_nets [dict create]
foreach pin_name $slew_loads {
  dict lappend slew_nets [[[$block findITerm $pin_name] getNet] getName] $pin_name
}

# Insert a delay cell before each pin, beside its flop
set index 0
foreach name $hold_pins {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name in the routed top"
  }
  set net [$iterm getNet]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
  lappend touched [$net getName] [[[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] getName]
  puts "eco: [get_full_name $buffer] ($delay_cell) before $name"
  incr index
}

# Give a buffer beside its pin to every input port that drives logic directly, other than the clocks' own ports and
# those that drive one buffer, inverter or delay cell: setup repair takes out the buffers that placement gives ports
# such as rst_n and lane_ready, to gain time
set clock_ports {}
foreach clock [all_clocks] {
  foreach clock_source [get_property $clock sources] {
    lappend clock_ports [get_full_name $clock_source]
  }
}
set port_buffer_cell BUFx2_ASAP7_75t_R
set slew_buffer_cell BUFx4_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
  set loads [$net getITerms]
  if {![llength $loads] || ([llength $loads] == 1 && [regexp {^(BUF|HB|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]])} continue
  set box [$bterm getBBox]
  set name [string map {\[ _ \] _} [$bterm getName]]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
    -location [list [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name eco_port_$name -net_name eco_port_net_$name]
  lappend touched [$net getName] [[[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] getName]
  puts "eco: [get_full_name $buffer] ($port_buffer_cell) after port [$bterm getName]"
}

# Drive each such load from a repeater halfway along the line from its driver, moved off any slice it would fall on
set slices [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] && [string match u_slice* [$inst getName]] ? [$inst getBBox] : [continue]} }]
set index 0
dict for {net_name pin_names} $slew_nets {
  set iterm [$block findITerm [lindex $pin_names 0]]
  set net [$iterm getNet]
  set driver [lindex [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
  if {$driver eq ""} continue
  set load_box [$iterm getBBox]
  set driver_box [$driver getBBox]
  set x [expr {([$load_box xMin] + [$driver_box xMin]) / 2}]
  set y [expr {([$load_box yMin] + [$driver_box yMin]) / 2}]
  foreach box $slices {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set moves [list [list [expr {[$box xMin] - $dbu}] $y] [list [expr {[$box xMax] + $dbu}] $y] \
        [list $x [expr {[$box yMin] - $dbu}]] [list $x [expr {[$box yMax] + $dbu}]]]
      lassign [lindex [lsort -real -index 0 [lmap move $moves {
        list [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}] {*}$move
      }]] 0] distance x y
    }
  }
  # A driver weaker than drive 4 is also made stronger, up to drive 4 where its family has one, since the wire up to
  # the repeater can take a long way round the arms' mouth: the repeaters' inputs on two such nets were over the limit
  # at SS after a drive-1 driver was doubled (run top-21s), and one after an INVx2 was kept (trial t8s, 0.427 ns)
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  set stronger NULL
  if {[regexp {^([A-Z0-9]+)x([0-9]+|p[0-9]+)_(ASAP7_75t_[A-Z]+)$} $driver_master -> family drive flavour] &&
      ([string match p* $drive] || $drive < 4) && ![$driver_inst isDoNotTouch]} {
    foreach size {4 3 2} {
      if {([string match p* $drive] || $size > $drive) && [[ord::get_db] findMaster ${family}x${size}_$flavour] ne "NULL"} {
        set stronger ${family}x${size}_$flavour
        break
      }
    }
  }
  if {$stronger ne "NULL"} {
    if {[replace_cell [$driver_inst getName] $stronger]} {
      $driver_inst setPlacementStatus PLACED
      foreach other [$driver_inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
          lappend touched [[$other getNet] getName]
        }
      }
      puts "eco: [$driver_inst getName] $driver_master to $stronger, driving $net_name"
    }
  }
  set buffer [insert_buffer -buffer_cell $slew_buffer_cell -load_pins [lmap pin_name $pin_names { sta::find_pin $pin_name }] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_slew_$index \
    -net_name eco_slew_net_$index]
  lappend touched [$net getName] [[[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] getName]
  puts "eco: [get_full_name $buffer] ($slew_buffer_cell) before [join $pin_names {, }]"
  incr index
}

pad_masters $padding_least_signal_pins $padding_sites
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the touched nets again, from new global routes
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set reports $::env(RESULTS)/reports
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -output_drc $reports/eco_drc.rpt -verbose 1

# Count the router's markers
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set channel [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "eco: $markers violations after detailed routing"

# Read the repaired wires again and list the loads still over the stage's slew limit, for the record; sign-off judges
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/eco_after.spef
foreach corner $timing_corners {
  read_spef -corner $corner $::env(RESULTS)/eco_after.spef
}
set left 0
foreach corner $timing_corners {
  with_output_to_variable report [list report_check_types -max_slew -violators -scene $corner]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name limit slew]} {
      puts "eco: after the repair $pin_name at $slew over $limit ($corner)"
      incr left
    }
  }
}
puts "eco: $left pins over $eco_slew_limit ps after the repair"

# Fill the rows again and join the supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
puts "eco: done in [expr {[clock seconds] - $started}] s"

save_stage

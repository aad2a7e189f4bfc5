# Top ECO on the routed database

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
source flow/common/checks.tcl
set started [clock seconds]

load_design_corners
set_thread_count $::env(THREADS)
apply_tool_settings
set block [ord::get_db_block]

# Endpoints that sign-off finds short of hold at FF, with the run that found them. The delay cell goes right before
# the pin, since the flow's estimate of these nets reads a few ps more hold than the sign-off extraction.
# signoff-top-03: scan_in[33] to u_lane.entry[0][444] SI, -0.066 ps in both modes
set hold_pins {u_lane.entry[0][444]$_DFFE_PP_/SI}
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

# Insert a delay cell before each pin, beside its flop
set touched {}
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

# Input ports that sign-off finds meeting logic with no buffer, with the run that found them: setup repair takes out
# the buffer that placement gives rst_n, to gain time into its synchronizer. The new buffer goes beside the pin.
# top-17-routing (sign-off run top-a): rst_n
set unbuffered_ports {rst_n}
set port_buffer_cell BUFx2_ASAP7_75t_R
foreach port $unbuffered_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port in the routed top"
  }
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
    -location [list [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name eco_port_$port -net_name eco_port_net_$port]
  lappend touched [$net getName] [[[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] getName]
  puts "eco: [get_full_name $buffer] ($port_buffer_cell) after port $port"
}
pad_masters $padding_least_signal_pins $padding_sites
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the touched nets again, from new global routes
foreach name $touched {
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

# Fill the rows again and join the supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
puts "eco: done in [expr {[clock seconds] - $started}] s"

save_stage

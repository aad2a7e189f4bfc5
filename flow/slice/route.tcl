# Slice detailed routing and fill

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
source flow/common/checks.tcl

load_design_corners
set ::clock_tree_built 1
read_constraints
free_test_controls $test_control_ports
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_layer
apply_tool_settings

# Route in detail on the global routes' layers, the clock tree above its leaves on M4 and M5
hold_clock_trunks clk [join $cts_layers -]
set reports $::env(RESULTS)/reports
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt -verbose 1
set report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $violations violations"
if {$violations} {
  error "route: $violations violations left, see $reports/route_drc.rpt"
}
check_antennas -report_file $reports/antenna_route.rpt

# Fill the rows and join the fill cells' supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

save_stage

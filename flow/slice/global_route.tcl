# Slice global routing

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
set_dont_use $dont_use_cells
apply_tool_settings

# Pad flops and cells with many signal pins, also those that repair sizes or adds
pad_masters $padding_least_signal_pins $padding_sites

# Route on M2 to M5, the clock tree above its leaves on M4 and M5; the slice leaves M6 and up to the top
set_routing_layers -signal $signal_layers -clock [join $cts_layers -]
hold_clock_trunks clk [join $cts_layers -]
set reports $::env(RESULTS)/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair setup and hold again on the global routes' wires, and route the changed nets anew
estimate_parasitics -global_routing
report_stage_timing global_route_built $timing_corners clk
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Antennas
check_antennas -report_file $reports/antenna_global_route.rpt

estimate_parasitics -global_routing
report_stage_timing global_route $timing_corners clk

save_stage

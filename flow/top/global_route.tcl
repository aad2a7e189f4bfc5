# Top global routing

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
source flow/common/checks.tcl
source $::env(FLOW_DIR)/constraints.tcl
set started [clock seconds]

load_design_corners
set ::clock_tree_built 1
read_top_constraints
set_thread_count $::env(THREADS)
apply_tool_settings
free_test_controls $case_ports
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells
set padded [padded_masters $padding_least_signal_pins]
set_placement_padding -masters [dict keys $padded] -left $padding_sites -right $padding_sites

# Route on M2 to M7, the clock tree above its leaves on M6 and M7; the reserved tracks stay obstructions
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(RESULTS)/reports
file mkdir $reports
tee -variable route_log [list global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -keep_to_tracks -verbose]

# Stop on overflow, read from the total line of the router's final congestion table
if {![regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> horizontal vertical overflow]} {
    error "global route: no final congestion table"
}
regexp {Tightest area[^\n]*} $route_log tightest
puts "global route: overflow $overflow ($horizontal horizontal, $vertical vertical); $tightest"
if {$overflow > 0} {
    error "global route: $overflow gcell edges overflow"
}

# Time both corners on the global routes, then repair what the routes moved, setup at the slow corner and hold at both
estimate_parasitics -global_routing
report_stage_timing global_route_built $timing_corners clk
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
tee -variable repair_log {global_route -end_incremental}

# Repair slew and load once more on the new routes, which detour some long nets round the crowded places
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_connect
tee -variable slew_log {global_route -end_incremental}

# Report the gcell edges that the incremental routes leave over their tracks; detailed routing has to find room there
foreach {step text} [list "timing repair" $repair_log "slew repair" $slew_log] {
    set over [expr {[regexp {(\d+) gcell edges have more wires than free tracks} $text -> edges] ? $edges : 0}]
    puts "global route: $over gcell edges over their tracks after the $step"
}
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
report_stage_timing global_route $timing_corners clk
puts "global route: done in [expr {[clock seconds] - $started}] s"

save_stage

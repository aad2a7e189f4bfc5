# Top global routing

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
source flow/common/checks.tcl
source $::env(FLOW_DIR)/constraints.tcl
set started [clock seconds]

load_design_corners
set_mode func
set ::clock_tree_built 1
read_top_constraints
set_thread_count $::env(THREADS)
apply_tool_settings
free_test_controls $case_ports
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells
pad_masters $padding_least_signal_pins $padding_sites
add_shift_mode
margin_slice_pins $slice_pin_hold_margin

# Keep the strips for the cells placed there so far, port buffers and the buses' repeaters: the repairs below put
# their buffers in the rows nearest each net, which for the buses are the strips, and these then overflow
if {$strip_fence_stage eq "global_route"} {
    source $::env(FLOW_DIR)/strips.tcl
    set block [ord::get_db_block]
    puts "global route: [fence_strips $block $slice_master [strip_cells $block $slice_master]] cells alone in the strips"
}

# Route on M2 to M7, the clock tree above its leaves on M6 and M7; the reserved tracks stay obstructions
set_routing_layers -signal $signal_layers -clock $clock_layers
hold_clock_trunks clk $clock_layers
set reports $::env(RESULTS)/reports
file mkdir $reports
tee -variable route_log [list global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -keep_to_tracks -verbose]

# Read the overflow from the total line of the router's final congestion table; stop on it where asked
proc check_overflow {route_log {stop 1}} {
    if {![regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> horizontal vertical overflow]} {
        error "global route: no final congestion table"
    }
    regexp {Tightest area[^\n]*} $route_log tightest
    puts "global route: overflow $overflow ($horizontal horizontal, $vertical vertical); $tightest"
    if {$overflow > 0 && $stop} {
        error "global route: $overflow gcell edges overflow"
    }
}

# The first route only times the design for the repairs below; the route after them is the one that must be clean
check_overflow $route_log 0

# Time both corners on the global routes, then repair what the routes moved, setup at the slow corner and hold at both
set block [ord::get_db_block]
estimate_parasitics -global_routing
report_stage_timing global_route_built $timing_corners clk
puts [report_corner_slack {shift_slow shift_fast}]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_connect
global_route -end_incremental

# Route every net again from the start: the incremental routes of the repairs left edges over their tracks that
# detailed routing then had to find room for. This route detours some repaired nets past their slew limit, so one
# more round repairs them, and its incremental route decides on overflow
hold_clock_trunks clk $clock_layers
tee -variable route_log [list global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -keep_to_tracks -verbose]
check_overflow $route_log 0
estimate_parasitics -global_routing
report_stage_timing global_route_rerouted $timing_corners clk
foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "Global route"} { odb::dbMarkerCategory_destroy $category }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_connect
global_route -end_incremental

# Count the gcell edges over their tracks in the whole grid, from the incremental route's congestion markers, and
# stop on any
set overflow 0
foreach category [$block getMarkerCategories] {
    if {[$category getName] ne "Global route"} continue
    foreach marker [$category getAllMarkers] {
        if {[regexp {capacity:(\d+) usage:(\d+)} [$marker getComment] -> capacity usage] && $usage > $capacity} {
            incr overflow
        }
    }
}
puts "global route: overflow $overflow after the last repair round"
if {$overflow > 0} {
    error "global route: $overflow gcell edges overflow after the last repair round"
}
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
report_stage_timing global_route $timing_corners clk
puts [report_corner_slack {shift_slow shift_fast}]
puts "global route: done in [expr {[clock seconds] - $started}] s"

save_stage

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
set reports $::env(RESULTS)/reports
file mkdir $reports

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
    return $overflow
}

# Route every net from the start, with all the router's congestion rounds
proc route_all {reports} {
    hold_clock_trunks clk $::clock_layers
    tee -variable route_log [list global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 \
        -allow_congestion -keep_to_tracks -verbose]
    return $route_log
}

# Count the gcell edges over their tracks in the whole grid, from the congestion markers of the last incremental
# route; clear the markers for the next
proc incremental_overflow {block} {
    set overflow 0
    foreach category [$block getMarkerCategories] {
        if {[$category getName] ne "Global route"} continue
        foreach marker [$category getAllMarkers] {
            if {[regexp {capacity:(\d+) usage:(\d+)} [$marker getComment] -> capacity usage] && $usage > $capacity} {
                incr overflow
            }
        }
        odb::dbMarkerCategory_destroy $category
    }
    return $overflow
}

# Count the pins over their slew or load limit at the slow corner, and the worst slacks, on the global routes
proc routed_misses {} {
    estimate_parasitics -global_routing
    set hold [tcl::mathfunc::min {*}[lmap corner {slow fast shift_slow shift_fast} {
        sta::worst_slack_scene [sta::find_corner $corner] min
    }]]
    return [dict create slew [sta::max_slew_violation_count] load [sta::max_capacitance_violation_count] \
        setup [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_corner slow] max]}]] \
        hold [format %.1f [expr {1e12 * $hold}]]]
}

# The first route times the design for the first repair round, which keeps a slew and load margin in hand for the
# detours of the full route after it
check_overflow [route_all $reports] 0
set block [ord::get_db_block]
estimate_parasitics -global_routing
report_stage_timing global_route_built $timing_corners clk
puts [report_corner_slack {shift_slow shift_fast}]
incremental_overflow $block

# Free the bus repeaters' wires across the first slices for repair from here on: on the global routes a repair
# buffer goes where the route runs to its far loads, in the band before the corner, not in the channel, where the
# placement's repairs would have put it
set freed 0
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [string match bus_repeater_* [$net getName]]} {
        $net setDoNotTouch 0
        incr freed
    }
}
puts "global route: $freed bus repeater wires freed for repair"
global_route -start_incremental
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_connect
global_route -end_incremental
puts "global route: overflow [incremental_overflow $block] after the first repair round (incremental)"

# Route every net again from the start, then close what that route moved in small rounds, each inside an
# incremental route, until no gcell edge is over its tracks, no pin misses its slew or load limit and no end misses
# setup or hold
set overflow [check_overflow [route_all $reports] 0]
set misses [routed_misses]
report_stage_timing global_route_rerouted $timing_corners clk
puts "global route: after the full route $misses"
for {set round 1} {$round <= $closing_rounds} {incr round} {
    if {$overflow == 0 && [dict get $misses slew] == 0 && [dict get $misses load] == 0 &&
        [dict get $misses setup] >= 0 && [dict get $misses hold] >= 0} {
        break
    }
    incremental_overflow $block
    global_route -start_incremental
    repair_design
    if {1e12 * [sta::worst_slack_scene [sta::find_corner slow] max] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    repair_timing -hold -hold_margin $closing_hold_margin
    detailed_placement
    global_connect
    global_route -end_incremental
    set overflow [incremental_overflow $block]
    set misses [routed_misses]
    puts "global route: closing round $round, overflow $overflow, $misses"
}

# List the pins still over their slew or load limit
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt

# Stop on any gcell edge over its tracks after the last round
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

# Top detailed routing and fill

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
source flow/common/checks.tcl
set started [clock seconds]

load_design_corners
set_thread_count $::env(THREADS)
apply_tool_settings

# Hold the clock nets above the leaf level to the clock layers
hold_clock_trunks clk $clock_layers

# Route in detail on the global routes' layers; the reserved M6 and M7 tracks stay obstructions
# The time limit ends a route that does not close with its violations left, so that the stage still writes a database.
set reports $::env(RESULTS)/reports
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -output_drc $reports/route_drc.rpt -verbose 1

# Count the router's markers
set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set channel [open $reports/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: $markers violations after detailed routing"

# Fill the rows, the strips' mouths too, and join the fill cells' supply pins
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Confirm that every reserved track is still an obstruction
set reserved 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $reserved_layers} {
        incr reserved
    }
}
puts "route: $reserved reserved track obstructions on [join $reserved_layers { and }]"
puts "route: done in [expr {[clock seconds] - $started}] s"

save_stage

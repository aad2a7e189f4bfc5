# Top final database, parasitics and reports

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
source flow/common/checks.tcl
source $::env(FLOW_DIR)/constraints.tcl
set started [clock seconds]

load_design_corners
set ::clock_tree_built 1
read_top_constraints
set_thread_count $::env(THREADS)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Give the mesh layers the extraction rules' resistance, which the platform leaves out
foreach {layer resistance} $mesh_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# Write the database, DEF and netlist; extraction, which drops the router's patches, runs in a session of its own
save_stage
set reports $::env(RESULTS)/reports
file mkdir $reports

# Area: the top's cells without fill and taps, and the slices
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set slice_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set slice_area [expr {$slice_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP" && ![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set wire_length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set wire_length [expr {$wire_length + [$wire getLength]}]
    }
}
set line [format "final: %d cells of %.1f um2 without fill and taps, %d slices of %.1f um2, signal wire %.0f um" \
    $cells $cell_area [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]] $slice_area \
    [expr {$wire_length / double($dbu)}]]
puts $line
exec echo $line >> $reports/final_summary.rpt
puts "final: done in [expr {[clock seconds] - $started}] s"

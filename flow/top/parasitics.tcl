# Top parasitics and routed timing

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
foreach {layer resistance} $mesh_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# Extract the routed wires and time both corners in the functional mode; extraction refuses a layout with shorts
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
foreach corner $timing_corners {
    read_spef -corner $corner $::env(RESULTS)/final.spef
}
report_stage_timing final $timing_corners clk
puts "parasitics: done in [expr {[clock seconds] - $started}] s"

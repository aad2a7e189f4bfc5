# Top routed timing, one corner a session

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
source flow/common/checks.tcl
source $::env(FLOW_DIR)/constraints.tcl
set started [clock seconds]

# Read one corner's views, the final database and its parasitics; a generated clock's latency mixes corners when
# several are loaded, as the sign-off's timing does not
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(INPUT)
set_mode func
set ::clock_tree_built 1
read_top_constraints
set_thread_count $::env(THREADS)
set_propagated_clock [all_clocks]

# Time the shift mode at the same corner in a scene of its own
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_$corner -mode shift -liberty $::env(LIB_FILES)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

# Read the parasitics for both scenes
read_spef $::env(RESULTS)/final.spef

report_stage_timing final_$corner [list $corner shift_$corner] clk

# Report the clock gates' enable checks in both modes, since a late enable shows only at the gate
set gates [get_cells -filter "ref_name =~ ICG*"]
set enables [get_pins -of_objects $gates -filter "name == ENA"]
set gate_report $::env(RESULTS)/reports/final_${corner}_gates.rpt
file delete $gate_report
foreach scene [list $corner shift_$corner] {
    foreach check {max min} {
        set paths [find_timing_paths -corner $scene -path_delay $check -to $enables -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            error "timing: no $check path to a clock gate enable in $scene"
        }
        set path [lindex $paths 0]
        puts [format "timing: %s %s worst clock gate enable slack %.1f ps at %s, over %d gates" $scene \
            [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack] \
            [get_full_name [get_property $path endpoint]] [llength $gates]]
        report_checks -corner $scene -path_delay $check -to $enables -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $gate_report
    }
}
puts "timing: $corner done in [expr {[clock seconds] - $started}] s"

# Top placement

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
set started [clock seconds]

load_design
read_constraints
set_thread_count $::env(THREADS)
apply_tool_settings
free_test_controls $case_ports
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Pad flops and cells with five or more signal pins by one site on each side
set block [ord::get_db_block]
set padded {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set signals [llength [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {SIGNAL CLOCK} ? $mterm : [continue]}
    }]]
    if {[$master isSequential] || $signals >= $padding_least_signal_pins} {
        dict set padded [$master getName] 1
    }
}
set_placement_padding -masters [dict keys $padded] -left $padding_sites -right $padding_sites
puts "place: padding [dict size $padded] masters by $padding_sites site"

# Buffer the ports, so that each port sees one cell beside its pin
buffer_ports

# Place
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Report with the test controls held as the functional mode holds them
set_case_analysis 0 [get_ports $case_ports]
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_design_area
puts "place: done in [expr {[clock seconds] - $started}] s"

save_stage

# Slice placement repair and legalisation

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
source flow/common/checks.tcl

load_design
read_constraints
free_test_controls $test_control_ports
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $signal_layers -clock [join $cts_layers -]
set_dont_use $dont_use_cells
apply_tool_settings

# Pad flops and cells with many signal pins, also those that repair sizes or adds
pad_masters $padding_least_signal_pins $padding_sites

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

# Check that the scan enable reaches its pins through a buffer tree
set scan_enable_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports $scan_port_enable]] -filter "direction == input"]]
puts "place: scan enable port net drives $scan_enable_loads pins"
if {$scan_enable_loads > $scan_enable_fanout} {
  error "place: scan enable drives $scan_enable_loads pins, no buffer tree"
}

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros {R0 MY}
check_supplies

# Reports at the slow corner with ideal clocks
estimate_parasitics -placement
set reports $::env(RESULTS)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_design_area > $reports/place_area.rpt
report_wns -digits 1 > $reports/place_summary.rpt
report_tns -digits 1 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $reports/place_summary.rpt
puts [exec cat $reports/place_summary.rpt]

save_stage

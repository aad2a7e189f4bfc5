# Slice final database, parasitics and reports

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
source flow/common/checks.tcl

load_design_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Check the scan chains against the order that the shift simulation reads
source flow/common/chains.tcl
check_chains $::env(RESULTS)/scan_chains.txt $scan_chain_count

# Write the database, DEF and netlist before extraction, which drops the router's patches
save_stage

# Extract the routed wires and time both corners in the functional mode
set reports $::env(RESULTS)/reports
file mkdir $reports
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $::env(RESULTS)/final.spef
}
report_stage_timing final $timing_corners clk

# Report each register file port gate's enable check, setup at the slow corner and hold at the fast one
set gate_report [open $reports/port_gates.rpt w]
puts $gate_report [format "%-70s %10s %10s" "port clock gate enable" "setup ps" "hold ps"]
foreach pin [get_pins -hierarchical $port_gate_enable_pattern] {
  set setup [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
  set hold [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
  puts $gate_report [format "%-70s %10.1f %10.1f" [get_full_name $pin] [get_property $setup slack] \
    [get_property $hold slack]]
}
close $gate_report
puts [exec cat $reports/port_gates.rpt]

# Utilization of the routed slice: cells, taps and macros over the core, without fill
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER} || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set line [format "utilization: %d instances, %.1f um2 of cells, taps and macros over %.1f um2 of core, %.1f %%" \
  $cells $used $core_area [expr {100 * $used / $core_area}]]
puts $line
exec echo $line >> $reports/final_summary.rpt

# Slice abstract and timing view of one corner

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl

load_design
set corner $::env(CORNER)
set views $::env(RESULTS)/views

# Time the block from its constraints without the input driving cell, which a timing model would count into every
# arc; the top gives its own drivers
set sdc [open $::env(SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $sdc] \n] {^\s*set_driving_cell}]
close $sdc
set view_sdc $views/$::env(LEVEL)_views.sdc
set channel [open $view_sdc w]
puts $channel [join $lines \n]
close $channel
set ::clock_tree_built 1
set ::env(SDC_FILE) $view_sdc
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS)/final.spef

write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $views/$::env(LEVEL)_$corner.lib
puts "views: $views/$::env(LEVEL)_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
  puts "views: $views/$::env(LEVEL).lef"
}

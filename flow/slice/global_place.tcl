# Slice global placement

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
source flow/common/checks.tcl

load_design
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $signal_layers -clock [join $cts_layers -]
set_dont_use $dont_use_cells

# Checks before placement
check_macros {R0 MY}
check_supplies -floorplanning
check_constraints

# Pad flops and cells with many signal pins by one site on each side
set padded [padded_masters $padding_least_signal_pins]
set_placement_padding -masters [dict keys $padded] -left $padding_sites -right $padding_sites
puts "place: padding on [dict size $padded] masters, [tcl::mathop::+ {*}[dict values $padded]] cells"

# Split the tie cells' fanout, so that each tied pin gets a tie cell nearby
foreach tie {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
  repair_tie_fanout $tie
}

# Timing-driven global placement
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location, where a script for it is given
if {$scan_stitch_script ne ""} {
  source $scan_stitch_script
  check_constraints
}

save_stage

# Slice global placement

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

# Checks before placement
check_macros {R0 MY}
check_supplies -floorplanning
check_constraints

# Pad flops and cells with many signal pins by one site on each side
set padded [padded_masters $padding_least_signal_pins]
set padded_library [pad_masters $padding_least_signal_pins $padding_sites]
puts "place: padding on [llength $padded_library] masters, [dict size $padded] of them in use by [tcl::mathop::+ {*}[dict values $padded]] cells"

# Split the tie cells' fanout, so that each tied pin gets a tie cell nearby
foreach tie {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
  repair_tie_fanout $tie
}

# Keep the placer's density low beside the register files' pin edges, so that hold buffers find room there later;
# the kit's register file has its pins on its west edge, which faces east in orientation MY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(($tap_halo + $hold_room_width) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setMaxDensity $hold_room_density
}

# Timing-driven global placement; the blockages then go, because taps stand under them
global_placement -timing_driven -density $place_density
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Stitch the scan chains again by location, and write their order
source flow/common/chains.tcl
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}
set chains [order_chains_by_location $scan_flops $scan_chain_count $scan_band_height]
foreach flops $chains {
  foreach pattern $scan_exclude_patterns {
    if {[llength [lsearch -all -glob $flops $pattern]]} {
      error "scan: a chain holds a synchronizer flop ($pattern)"
    }
  }
}
connect_chains $chains $scan_out_buffer
write_chains $chains $::env(RESULTS)/scan_chains.txt

# Connect the supplies of a chain output buffer that the stitch made again
global_connect
check_constraints

save_stage

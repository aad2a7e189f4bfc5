# Slice clock tree and timing repair

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
source flow/common/checks.tcl

load_design_corners
read_constraints
free_test_controls $test_control_ports
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $signal_layers -clock [join $cts_layers -]
set_dont_use $dont_use_cells
apply_tool_settings

# Pad flops and cells with many signal pins, also those that the tree builder and repair size or add
pad_masters $padding_least_signal_pins $padding_sites
estimate_parasitics -placement

# Take the register files' clock pins off the clock, so that the tree builder gives them no macro tree of their own
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    dict set macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_clocks] register file clock pins taken off the clock"

# Build the tree of buffers alone, with the router's own options where the tool settings give some
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter {*}$::tool_cts_options

# Give each register file a clock buffer of its own beside its pins, fed from the first net above the leaf level over
# the leaf nearest to it, so that the register file sits at the registers' latency; its two clock pins (25 fF each)
# load a leaf buffer too much
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match {clkbuf*} [$inst getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend leaves {*}[leaf_nets [$output getNet]]
      }
    } else {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set dbu [$block getDbUnitsPerMicron]
set macro_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set pins [lmap pin_name $macro_clock_pins {$inst findITerm $pin_name}]
  set pin_box [[lindex $pins 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach leaf [lsort -unique [leaf_nets [dict get $macro_clocks [lindex $pins 0]]]] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL" || ![string match {clkbuf*} [$driver getName]]} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  while {[llength [lsearch -all [leaf_nets $parent] $parent]] && [string match {clkbuf*} [[driver_of $parent] getName]]} {
    set parent [[[driver_of $parent] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "clkbuf_regfile_$macro_index"]
  set net [odb::dbNet_create $block "clknet_regfile_$macro_index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$x + $side * round(($tap_halo + 0.5) * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s, %.1f um from the leaf driver" [$inst getName] [$buffer getName] \
    [$parent getName] [expr {$best_distance / double($dbu)}]]
  incr macro_index
}
global_connect
detailed_placement

# Time port budgets from the tree's mean arrival, as sign-off does
set ::clock_tree_built 1
read_constraints
free_test_controls $test_control_ports
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing cts_built $timing_corners clk

# Repair setup at the slow corner and hold at both, with a margin for the flat timing at the top
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage_timing cts $timing_corners clk

save_stage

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

# Take the register files' port clock gates off the clock, so that the tree builder leaves them to the step below
set block [ord::get_db_block]
set port_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set gates {}
  foreach pin_name $macro_clock_pins {
    set gate NULL
    foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match $port_gate_master [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "NULL"} {
      error "cts: [$inst getName]/$pin_name is not driven by a port clock gate"
    }
    lappend gates $gate
  }
  dict set port_gates $inst $gates
}
set clock_net NULL
dict for {inst gates} $port_gates {
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set clock_net [$clock_pin getNet]
    $clock_pin disconnect
  }
}
puts "cts: [expr {2 * [dict size $port_gates]}] register file port clock gates taken off the clock"

# Build the tree of buffers alone, with the router's own options where the tool settings give some
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter {*}$::tool_cts_options

# Hang each register file's two port gates on the first net above the leaf level over the leaf nearest to its clock
# pins, and place them beside those pins
# The gate then stands where a leaf buffer would, so the gated clock reaches the macro at the registers' latency. A
# gate of leaf buffer strength drives the macro's clock pin (25 fF) within the slew limit, which the smallest does not.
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
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {inst gates} $port_gates {
  set pin_box [[$inst findITerm [lindex $macro_clock_pins 0]] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach leaf [lsort -unique [leaf_nets $clock_net]] {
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
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set gate_index 0
  foreach gate $gates {
    [$gate findITerm CLK] connect $parent
    $gate swapMaster [[ord::get_db] findMaster $port_gate_cell]
    $gate setLocation [expr {$x + $side * round(($tap_halo + 0.5) * $dbu)}] [expr {$y + $gate_index * $row_height}]
    $gate setPlacementStatus PLACED
    incr gate_index
  }
  puts [format "cts: %s gated by %s from %s, %.1f um from the leaf driver" [$inst getName] \
    [join [lmap gate $gates {$gate getName}] " and "] [$parent getName] [expr {$best_distance / double($dbu)}]]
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

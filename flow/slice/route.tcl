# Slice detailed routing and fill

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
source flow/common/checks.tcl

load_design_corners
set ::clock_tree_built 1
read_constraints
free_test_controls $test_control_ports
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_layer
apply_tool_settings

# Route in detail on the global routes' layers, the clock tree above its leaves on M4 and M5
hold_clock_trunks clk [join $cts_layers -]
set reports $::env(RESULTS)/reports
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

# Route again any net whose wire beside an edge pin shuts a side of the pin's window in the abstract, where the top's
# router would meet the obstruction. Its wires in the edge band on the pin layers are closed to it while it is routed
# again, except where they join its own pin, and the spots stay closed over later rounds.
write_def $::env(RESULTS)/route_first.def
set shutting [exec $::env(PYTHON) flow/slice/edge_wires.py $::env(RESULTS)/route_first.def]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band [expr {round($pin_edge_band * $dbu)}]
set obstructions {}
set round 0
while {[llength $shutting] && $round < $edge_reroute_rounds} {
  incr round
  set closed [llength $obstructions]
  global_route -start_incremental
  foreach name $shutting {
    set net [$block findNet $name]

    # Collect the net's own pin shapes
    set own {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend own [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      set layer_name [$layer getName]
      if {$layer_name ni [list $pin_layer_vertical_edge $pin_layer_horizontal_edge]} continue
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      set joins_pin 0
      foreach pin $own {
        lassign $pin pin_layer px0 py0 px1 py1
        if {$pin_layer eq $layer_name && $x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0} {
          set joins_pin 1
        }
      }
      if {$joins_pin} continue
      if {$y0 < [$die yMin] + $band || $y1 > [$die yMax] - $band || $x0 < [$die xMin] + $band || $x1 > [$die xMax] - $band} {
        lappend obstructions [odb::dbObstruction_create $block $layer [expr {max($x0, [$die xMin])}] \
          [expr {max($y0, [$die yMin])}] [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]]
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  puts "route: round $round: [join $shutting {, }] routed again off the edge pins' sides,\
    [expr {[llength $obstructions] - $closed}] more spots closed"
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1
  write_def $::env(RESULTS)/route_first.def
  set shutting [exec $::env(PYTHON) flow/slice/edge_wires.py $::env(RESULTS)/route_first.def]
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
if {[llength $shutting]} {
  error "route: [join $shutting {, }] still shut the side of an edge pin after $round rounds"
}
file delete $::env(RESULTS)/route_first.def

set report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $violations violations"
if {$violations} {
  error "route: $violations violations left, see $reports/route_drc.rpt"
}
check_antennas -report_file $reports/antenna_route.rpt

# Fill the rows and join the fill cells' supply pins
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

save_stage

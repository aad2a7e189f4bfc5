# Slice floorplan

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
source flow/common/checks.tcl

load_design
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_layer

# Outline
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {[$site getWidth] / 1000.0}]
set row_height [expr {[$site getHeight] / 1000.0}]
set width [expr {$core_sites * $site_width}]
set height [expr {$core_rows * $row_height}]
initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: core %.2f x %.2f um, %d sites by %d rows" $width $height $core_sites $core_rows]

# Macros
source $::env(FLOW_DIR)/macros.tcl
check_macros {R0 MY}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tap_halo -halo_width_y $tap_halo

# Write what the pin script needs: outline, tracks, straps, macros and ports
set block [ord::get_db_block]
set plan [open $::env(RESULTS)/pin_plan.json w]
puts $plan "{\"die\": \[0, 0, $width, $height\],"
puts $plan " \"tracks\": {\"M4\": \[0.012, 0.048\], \"M5\": \[0.012, 0.048\]},"
puts $plan " \"layers\": {\"vertical_edge\": \"$pin_layer_vertical_edge\", \"horizontal_edge\": \"$pin_layer_horizontal_edge\"},"
puts $plan " \"grid\": {\"m5_offset\": $m5_strap_offset, \"m5_pitch\": $m5_strap_pitch, \"m5_width\": $m5_strap_width,"
puts $plan "  \"keep_out\": 0.12, \"halo\": $tap_halo, \"edge_margin\": 0.5},"
set entries {}
foreach inst [concat $staging $scoreboard] {
  set box [$inst getBBox]
  set role [expr {$inst in $staging ? "staging" : "scoreboard"}]
  set index [lsearch [expr {$role eq "staging" ? $staging : $scoreboard}] $inst]
  lappend entries [format {{"name": "%s", "role": "%s", "index": %d, "box": [%.4f, %.4f, %.4f, %.4f]}} \
    [string map {\\ \\\\} [$inst getName]] $role $index [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
puts $plan " \"macros\": \[[join $entries {, }]\],"
set entries {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend entries [format {{"name": "%s", "direction": "%s"}} [string map {\\ \\\\} [$bterm getName]] [$bterm getIoType]]
}
puts $plan " \"ports\": \[[join $entries {, }]\]}"
close $plan

# Pins, placed from the data flow
exec $::env(PYTHON) $::env(FLOW_DIR)/$pin_placement $::env(RESULTS)/pin_plan.json $::env(RESULTS)/pins.tcl >@ stdout
source $::env(RESULTS)/pins.tcl

# Scan flops
source $::env(FLOW_DIR)/scan.tcl
check_constraints

# Area that the netlist needs
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set padding_area 0.0
dict for {name count} [padded_masters $padding_least_signal_pins] {
  set padding_area [expr {$padding_area + $count * 2 * $padding_sites * $site_width * $row_height}]
}
set core_area [expr {$width * $height}]
set routed_area [expr {$cell_area * $routed_growth + $tap_area + $macro_area}]
set needed_area [expr {$routed_area / $target_utilization}]
set needed_sites [expr {int(ceil($needed_area / $height / $site_width))}]
set report [open $::env(RESULTS)/floorplan_area.rpt w]
foreach line [list \
  [format "cells after scan swap  %9.1f um2" $cell_area] \
  [format "taps                   %9.1f um2" $tap_area] \
  [format "macros                 %9.1f um2" $macro_area] \
  [format "padding sites          %9.1f um2" $padding_area] \
  [format "core                   %9.1f um2" $core_area] \
  [format "utilization now        %9.1f %%" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]] \
  [format "with padding           %9.1f %%" [expr {100 * ($cell_area + $tap_area + $macro_area + $padding_area) / $core_area}]] \
  [format "routed estimate        %9.1f %% (cells grow by %.2f)" [expr {100 * $routed_area / $core_area}] $routed_growth] \
  [format "core for %.0f%% routed  %9.1f um2, %d sites by %d rows" [expr {100 * $target_utilization}] $needed_area $needed_sites $core_rows]] {
  puts "floorplan: $line"
  puts $report $line
}
close $report

save_stage

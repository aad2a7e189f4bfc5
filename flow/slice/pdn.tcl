# Slice power grid

source $::env(FLOW_DIR)/settings.tcl
source flow/common/load.tcl
source flow/common/checks.tcl

load_design
read_constraints

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, wide M5 straps with the supply pins, each ground strap half a pitch from its power
# strap; the straps are wide because the register files draw their current through the few straps over them.
# M4 stays free of straps: pdngen leaves every rail under or beside an M4 strap without its via stack to M5.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset \
  -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Register files: their M4 supply bars join the core's M5 straps, which run over them
define_pdn_grid -name register_files -macro -cells $macro_master -voltage_domains CORE -grid_over_boundary \
  -halo {0 0 0 0}
add_pdn_connect -grid register_files -layers {M4 M5}

pdngen

# Take out the M4 to M5 vias where a strap only partly covers the end of a register file's supply bar: with the
# register file drawn empty, such a via's M4 is a piece of bar narrower than the strap and 0.096 um tall, an even
# multiple of M4's width, which the DRC deck forbids (M4.W.3). The bar keeps the vias of the straps over it in full.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partial 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [set via [$wire getBlockVia]] eq "NULL"} continue
      if {[[$via getBottomLayer] getName] ne "M4"} continue
      if {[$wire getDX] < round($m5_strap_width * $dbu)} {
        odb::dbSBox_destroy $wire
        incr partial
      }
    }
  }
}
puts "grid: $partial M4 to M5 vias at the ends of register file bars taken out"

# Check the grid and the straps over every register file
check_supplies -floorplanning
set straps {}
foreach net_name {VDD VSS} {
  set positions {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      if {[$wire getDY] < [$wire getDX]} continue
      lappend positions [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
  dict set straps $net_name [lsort -real -unique $positions]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set over 0
    foreach x [dict get $straps $net_name] {
      if {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax]} {
        incr over
      }
    }
    if {$over < 2} {
      error "grid: [$inst getName] has $over $net_name straps over it"
    }
  }
}

# Record where the top's via stacks land on the M5 straps, in the slice's own frame: on each strap, at each stack row,
# one stack for each supply's line of the top's mesh; every stack sits on an M6 and M7 track position that is not
# one of the reserved every fourth track, counted in the slice frame from the tracks' origin, so the stacks stay off
# the reserved tracks wherever the top places the slice on a multiple of the reserved period
set die [$block getDieArea]
set rows {}
for {set y $stack_row_offset} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $stack_row_pitch}]} {
  lappend rows [format %.2f $y]
}
proc free_track {target reach} {
  global top_track_offset top_track_pitch top_reserved_every
  set nearest [expr {round(($target - $top_track_offset) / $top_track_pitch)}]
  set best ""
  foreach k [list $nearest [expr {$nearest - 1}] [expr {$nearest + 1}]] {
    set position [expr {$top_track_offset + $k * $top_track_pitch}]
    if {$k % $top_reserved_every == 0 || abs($position - $target) > $reach + 1e-9} continue
    if {$best eq "" || abs($position - $target) < abs($best - $target)} {
      set best $position
    }
  }
  if {$best eq ""} {
    error "grid: no free track within $reach um of $target um"
  }
  return [format %.3f $best]
}
set stacks [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set side [expr {$net_name eq "VDD" ? -1 : 1}]
  foreach x [dict get $straps $net_name] {
    set stack_x [free_track $x $stack_strap_reach]
    foreach row $rows {
      dict lappend stacks $net_name [list $stack_x [free_track [expr {$row + $side * $stack_line_offset}] $stack_line_reach]]
    }
  }
}
set record [open $::env(RESULTS)/via_stacks.tcl w]
puts $record "# Slice supply straps, via stack rows and via stack positions (um, slice frame), generated by flow/slice/pdn.tcl"
puts $record "set slice_strap_layer M5"
puts $record "set slice_strap_width $m5_strap_width"
puts $record "set slice_straps_vdd {[dict get $straps VDD]}"
puts $record "set slice_straps_vss {[dict get $straps VSS]}"
puts $record "set slice_stack_rows {$rows}"
puts $record "set slice_stack_tracks {$top_track_offset $top_track_pitch $top_reserved_every}"
puts $record "set slice_stacks_vdd {[dict get $stacks VDD]}"
puts $record "set slice_stacks_vss {[dict get $stacks VSS]}"
close $record

# Write the stack positions as the feed points of the slice's own IR-drop run
set sources [open $::env(RESULTS)/power_sources.toml w]
puts $sources "# Feed points of the slice's supplies at the top's via stacks, generated by flow/slice/pdn.tcl"
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
  puts $sources "sources.$net_name = \[[join [lmap stack [dict get $stacks $net_name] {format {["M5", %s, %s]} {*}$stack}] {, }]\]"
}
close $sources
puts "grid: [llength [dict get $straps VDD]] VDD and [llength [dict get $straps VSS]] VSS straps on M5, stacks on [llength $rows] rows, [llength [dict get $stacks VDD]] stacks a supply"

save_stage

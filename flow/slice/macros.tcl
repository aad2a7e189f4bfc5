# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# Find the register files and their roles
set staging {}
set scoreboard {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  if {[string match $staging_pattern [$inst getName]]} {
    lappend staging $inst
  } elseif {[string match $scoreboard_pattern [$inst getName]]} {
    lappend scoreboard $inst
  } else {
    error "macros: [$inst getName] is neither staging nor scoreboard"
  }
}
if {[llength $staging] != 4 || [llength $scoreboard] != 2} {
  error "macros: found [llength $staging] staging and [llength $scoreboard] scoreboard macros, expected 4 and 2"
}
proc sort_by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}
}
set staging [sort_by_name $staging]
set scoreboard [sort_by_name $scoreboard]

set master [[lindex $staging 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Put the macro's lower left corner at x y; the kit's pins sit on the west side in R0 and on the east side in MY
proc place_register_file {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

proc snap {value grid origin} {
  expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}
}

# Staging: two facing pairs in the southeast corner, flush with the south and east edges, where the response enters
# and the pack read leaves southward; pixel p pairs with pixel p+1 around one channel
set slot_width [expr {ceil($macro_width / $site_width - 1e-6) * $site_width}]
set pair_width [expr {2 * $slot_width + $macro_channel}]

# The two pairs stand back to back a little apart, because the site grid would leave their obstructions 10 nm apart
for {set p 0} {$p < 4} {incr p} {
  set pair_x [snap [expr {$core_x1 - (2 - $p / 2) * $pair_width - (1 - $p / 2) * $macro_pair_gap}] $site_width $core_x0]
  if {$p % 2 == 0} {
    place_register_file [lindex $staging $p] $pair_x $core_y0 MY
  } else {
    place_register_file [lindex $staging $p] [expr {$pair_x + $slot_width + $macro_channel}] $core_y0 R0
  }
}

# Scoreboard: one facing pair flush with the north edge, between the queue in the west and the bank's completion
# and request ports in the east; centred, but kept a corridor west of the staging block, because rows must pass
# between the two blocks to join the rails of the east part to the rest of the grid
set staging_x0 [expr {[[[lindex $staging 0] getBBox] xMin] / double($dbu)}]
set pair_x [expr {min(($core_x0 + $core_x1 - $pair_width) / 2, $staging_x0 - $macro_corridor - $pair_width)}]
set pair_x [snap $pair_x $site_width $core_x0]
set top_y [snap [expr {$core_y1 - $macro_height}] $macro_grid_y $core_y0]
place_register_file [lindex $scoreboard 0] $pair_x $top_y MY
place_register_file [lindex $scoreboard 1] [expr {$pair_x + $slot_width + $macro_channel}] $top_y R0

# Report
foreach inst [concat $staging $scoreboard] {
  set box [$inst getBBox]
  puts [format "macro %-40s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

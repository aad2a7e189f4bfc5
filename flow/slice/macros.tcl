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

# Sites that a register file takes, and the width of a facing pair around a channel
set slot_width [expr {ceil($macro_width / $site_width - 1e-6) * $site_width}]
set pair_width [expr {2 * $slot_width + $macro_channel}]

# Place them for this layout's outline
source $::env(FLOW_DIR)/$macro_placement

# Report
foreach inst [concat $staging $scoreboard] {
  set box [$inst getBBox]
  puts [format "macro %-40s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

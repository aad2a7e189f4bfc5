# Macro placement, eastern slice

# Staging: one column flush with the east edge, pixel 0 at the north edge, every macro in R0 with its pins facing
# west. The response enters from the north edge down the strip west of the column, and the pack read leaves west
# along the rows; no register file stands between its pins and the west edge, because M4 cannot cross one.
set column_x [snap [expr {$core_x1 - $slot_width}] $site_width $core_x0]
set stack_pitch [expr {ceil(($macro_height + $macro_stack_gap) / $macro_grid_y - 1e-6) * $macro_grid_y}]
set top_y [snap [expr {$core_y1 - $macro_height}] $macro_grid_y $core_y0]
for {set p 0} {$p < 4} {incr p} {
  place_register_file [lindex $staging $p] $column_x [expr {$top_y - $p * $stack_pitch}] R0
}

# Scoreboard: one facing pair in the southeast corner, under the staging column, beside the quad queue in the
# south and away from the pack pins
set pair_x [snap [expr {$core_x1 - $pair_width}] $site_width $core_x0]
place_register_file [lindex $scoreboard 0] $pair_x $core_y0 MY
place_register_file [lindex $scoreboard 1] [expr {$pair_x + $slot_width + $macro_channel}] $core_y0 R0

# Macro placement, northern slice

# Staging: two facing pairs in the southeast corner, flush with the south and east edges, where the response enters
# and the pack read leaves southward; pixel p pairs with pixel p+1 around one channel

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

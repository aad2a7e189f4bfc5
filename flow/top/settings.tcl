# Top settings by stage

# Floorplan: an L outline, fixed at RTL freeze, with the tile buffer's notch at the northeast corner
set site_name asap7sc7p5t
set die_outline {0 0 469.08 0 469.08 158.76 158.76 158.76 158.76 469.08 0 469.08}
set slice_master pwp_slice
set east_slice_master pwp_slice_east
set slice_masters [list $slice_master $east_slice_master]
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing: slices own M1 to M5, the top M1 to M7, the mesh M8 and M9
set signal_layers M2-M7
set clock_layers M6-M7
set reserved_layers {M6 M7}
set reserved_every 4

# Power grid
set rail_width 0.018
set rail_pitch 0.54

# The ports along the die's edges stop the M5 straps short of the outermost rails: join such a rail to the next
# rail of its net that a strap reaches, by an M3 jumper under the strap, up to this far (um)
set edge_jumper_reach 1.2
set m5_strap_width 0.12
set m5_strap_pitch 3.84
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch 12.96
set strip_mesh_width 1.0
set mesh_cut 0.04
set mesh_cut_pitch 0.114

# Via stacks onto the slices' M5 straps: cuts of V5 across the strap and of V7 along the M7 pad, and the M7 tracks
# that each stack takes. A stack's single V6 cut is its largest resistance, so the eastern stacks, whose straps run
# the arm's whole height, take three M7 tracks and three V6 cuts; the northern arm keeps its M7 tracks for the buses.
set stack_v5_cuts 5
set stack_v7_cuts 3
set stack_tracks_north 1
set stack_tracks_east 3

# Scan: four chains of the top's own flops on ports 32 to 35, after the slices' four each
set scan_chain_count 4
set scan_first_port 32
set slice_chain_count 4
set scan_exclude_patterns {*reset_sync*}
set scan_port_enable scan_en
set scan_band_height 4.32

# Placement
# Stage from which the strips between the slices and the notch are fenced for the cells placed there: "place" keeps
# them for the tile-buffer ports' buffers alone, "global_route" also for the buses' repeaters that placement put there
set strip_fence_stage global_route

# Distance between the end of each strip's free mouth and the first tile-buffer pin along the strip (um)
set strip_mouth_margin 2.0
# Bus repeaters: the arm buses cross the first slice of each arm on the layer that runs along the arm
set north_bus_layer M7
set east_bus_layer M6
set bus_repeater_cell BUFx4_ASAP7_75t_L
set bus_repeater_rows 8
set padding_sites 1
set padding_least_signal_pins 5
set place_density 0.55
set clock_layer M7
set case_ports {test_mode scan_en}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# Clock tree: the slices' clock pins are sinks that carry their insertion delay, so the tree builder delays the top's
# registers by it
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 30
set cts_cluster_size 24
set cts_cluster_diameter 20
set timing_corners {slow fast}
set slice_clock_delay_cell BUFx4_ASAP7_75t_L
set slice_clock_delay_least 15

# Timing repair
set setup_margin 0
set hold_margin 10

# Setup slack that the hold repair after the tree leaves at every pin where it can (ps), so that it puts no delay on a
# setup-critical segment where the hold path has a branch of its own
set hold_setup_reserve 100

# Hold margin at the slices' clock pins on top of the margins below (ps): the estimated tree puts the top's registers,
# and with them the ports' reference, about 7 ps later against the slices' clock pins than extraction does at the
# fast corner, so ports and registers into slice pins met hold in the flow and missed at sign-off
set slice_pin_hold_margin 10

# Hold margin on the global routes, below the tree's: the tree's repair leaves hundreds of ends at its margin, and the
# same margin again buffers each one that the routes move by a picosecond, into the crowded strips
set routed_hold_margin 5

# Slew and load margin of the first repair round on the global routes (percent of each limit): the full route after
# it detours nets round the notch corner, and each pin it pushes over its limit costs a buffer in the crowded gcells
set routed_slew_margin 20

# Slew that the ECO treats as over the limit on the routed wires (ps): sign-off's extraction read a repair buffer's
# input 10 to 15 ps slower than the flow's own (top-17 and top-18), so the ECO leaves that much below the 320 ps limit
set eco_slew_limit 290

# Hold slack at FF under which the ECO puts a delay cell before a scan-in port's endpoint (ps)
set eco_hold_margin 5

# Rounds of repair after the full route, and their hold margin: just under 0 ends the padding of ends that already
# meet hold, which otherwise adds buffers beside the strips in every round
set closing_rounds 6
set closing_hold_margin -0.1

# Routing and fill
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_*
    DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}

# Final reports: the mesh layers' resistance from the extraction rules, which the platform leaves out
set mesh_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Detailed routing: wall time after which a route that does not close stops with its violations left
set route_time_limit 3000

# Top settings by stage

# Floorplan: an L outline, fixed at RTL freeze, with the tile buffer's notch at the northeast corner
set site_name asap7sc7p5t
set die_outline {0 0 469.08 0 469.08 158.76 158.76 158.76 158.76 469.08 0 469.08}
set slice_master pwp_slice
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
set m5_strap_width 0.12
set m5_strap_pitch 3.84
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch 12.96
set strip_mesh_width 1.0
set mesh_cut 0.04
set mesh_cut_pitch 0.114

# Placement
set padding_sites 1
set padding_least_signal_pins 5
set place_density 0.55
set clock_layer M7
set case_ports {test_mode scan_en}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# Slice settings by stage

# Floorplan
set site_name asap7sc7p5t
set core_sites 2840
set core_rows 224
set target_utilization 0.53
set routed_growth 1.15

# Macros
set macro_master fakeregfile_64x64
set staging_pattern {*staging*}
set scoreboard_pattern {*scoreboard*}
set macro_channel 14.04
set macro_grid_y 2.16
set least_row_length 14.0

# Pins
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_halo 2.0

# Scan
set scan_chain_count 4
set scan_exclude_patterns {*reset_sync*}
set scan_port_enable scan_en
set scan_out_buffer BUFx2_ASAP7_75t_R

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_pitch 3.84
set m5_strap_offset 0.96
set stack_row_pitch 12.96
set stack_row_offset 6.48

# Placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}
set port_buffer BUFx2_ASAP7_75t_R
set padding_sites 1
set padding_least_signal_pins 5
set place_density 0.62
set clock_layer M5
set cts_layers {M4 M5}
set signal_layers M2-M5
set scan_stitch_script ""

# Slice settings by stage

# Floorplan
set site_name asap7sc7p5t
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
set scan_band_height 4.32
set test_control_ports {scan_en}
set scan_enable_fanout 32

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.408
set m5_strap_pitch 3.84
set m5_strap_offset 0.96
set stack_row_pitch 12.96
set stack_row_offset 6.48
set stack_line_offset 1.3
set stack_line_reach 0.6
set stack_strap_reach 0.03
set top_track_offset 0.016
set top_track_pitch 0.064
set top_reserved_every 4

# Placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}
set port_buffer BUFx2_ASAP7_75t_R
set padding_sites 1
set padding_least_signal_pins 5
set place_density 0.62
set clock_layer M5
set cts_layers {M4 M5}
set signal_layers M2-M5
set hold_room_width 3.0
set hold_room_density 50

# Clock tree
set macro_clock_pins {rclk wclk}
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set port_gate_master ICG*
set port_gate_cell ICGx4_ASAP7_75t_L
set port_gate_enable_pattern {*u_*_gate.u_cell/ENA}
set cts_cluster_size 24
set cts_cluster_diameter 20

# Timing repair
set timing_corners {slow fast}
set setup_margin 0
set hold_margin 15
set routed_hold_margin 12

# Routing and fill
set pin_edge_band 0.3
set edge_reroute_rounds 3
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_*
  DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}

# Outline, macro and pin placement of this layout
source [file join [file dirname [info script]] $::env(LEVEL).tcl]

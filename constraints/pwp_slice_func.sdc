# Slice functional constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the test controls in their functional state, so that scan paths and the reset bypass are not timed here
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# Ports to and from the top, on the wire along the arm
set top_inputs [get_ports -filter "direction == input" {rst_n quad_* pack_* cfg_*}]
set top_outputs [get_ports -filter "direction == output" {quad_* pack_*}]
set_input_delay {*}$outside -max 700 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max 700 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Tile-buffer bank
set tbuf_inputs [get_ports -filter "direction == input" tbuf_*]
set tbuf_outputs [get_ports -filter "direction == output" tbuf_*]
set_input_delay {*}$outside -max 410 $tbuf_inputs
set_input_delay {*}$outside -min 0 $tbuf_inputs
set_output_delay {*}$outside -max 410 $tbuf_outputs
set_output_delay {*}$outside -min 0 $tbuf_outputs

# Test controls, held by case analysis above
set_input_delay {*}$outside -max 700 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]

# Scan chain ends, which nothing samples while scan_en is low, so they get nearly the whole period
set_input_delay {*}$outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the register files, because their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

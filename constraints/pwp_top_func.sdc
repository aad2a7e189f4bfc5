# Top functional constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1176 [get_ports clk]

# AXI clock at the divider's clock gate, which passes every second core pulse
# Defined on the gate after the toggle register, because the tree builder fails on a clock made at a register output.
# Edges 1, 2 and 5 of clk give the gate's real waveform: high for half a core period, once in two.
create_generated_clock -name clk_axil -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_divider.u_gate.u_cell/GCLK]

# Forwarded AXI clock, so that the master's timing counts from the port
create_generated_clock -name clk_axil_out -source [get_pins u_clock_divider.u_gate.u_cell/GCLK] \
    -master_clock clk_axil -divide_by 1 [get_ports clk_axil_out]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test controls in their functional state, so that scan paths and the reset bypass are not timed here
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]

# Rasterizer
set_input_delay {*}$core -max 530 [get_ports {rast_valid[*] rast_quad0[*] rast_quad1[*] rast_eob}]
set_input_delay {*}$core -min 0 [get_ports {rast_valid[*] rast_quad0[*] rast_quad1[*] rast_eob}]
set_output_delay {*}$core -max 530 [get_ports rast_ready]
set_output_delay {*}$core -min 0 [get_ports rast_ready]

# Tile-buffer banks, straight to and from the slices' registers
set tbuf_inputs [get_ports {tbuf_req_credit[*] tbuf_rsp_* tbuf_cpl_*}]
set tbuf_outputs [get_ports {tbuf_req_valid[*] tbuf_req_quad[*] tbuf_req_tag[*] tbuf_req_parity[*]}]
set_input_delay {*}$core -max 410 $tbuf_inputs
set_input_delay {*}$core -min 0 $tbuf_inputs
set_output_delay {*}$core -max 410 $tbuf_outputs
set_output_delay {*}$core -min 0 $tbuf_outputs

# Lane port
set_input_delay {*}$core -max 590 [get_ports lane_ready]
set_input_delay {*}$core -min 0 [get_ports lane_ready]
set_output_delay {*}$core -max 590 [get_ports {lane_valid lane_data[*] lane_quad0[*] lane_quad1[*] lane_quad_valid[*] lane_last}]
set_output_delay {*}$core -min 0 [get_ports {lane_valid lane_data[*] lane_quad0[*] lane_quad1[*] lane_quad_valid[*] lane_last}]

# AXI4-Lite, on the forwarded clock that the master runs on
set axil [at_mean_arrival clk_axil_out]
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$axil -max 1180 $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set_output_delay {*}$axil -max 1180 $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs

# Scan chain ends, which nothing samples while scan_en is low, so they get nearly the whole period
set_input_delay {*}$core -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Asynchronous resets into their synchronizers
# Bound the wire to each synchronizer's first stage to one core period. The bound names the first stages alone,
# because a setup exception that ends at every register keeps synthesis from turning any enable into a clock gate.
# The zero input delay only gives the timer a start for the bound.
set reset_ports [get_ports {rst_n rst_axil_n}]
set_input_delay 0 -clock clk $reset_ports
set_max_delay 1176 -ignore_clock_latency -from $reset_ports -to [get_pins {u_reset_sync_*.stage[0]*/D}]

# Drop hold from the raw resets, because the input has no clock. With test_mode held low this leaves the first
# stages only, and it keeps the test bypass out of hold repair where the layout flow frees the test controls.
set_false_path -hold -from $reset_ports

# The raw resets reach the outputs only through the synchronizers' test bypass, a cell of its own whose
# test_mode input the case analysis above holds at 0, so no path from them to an output needs an exception here.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

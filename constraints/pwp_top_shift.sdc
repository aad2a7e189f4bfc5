# Top scan shift constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Shift clock, 100 MHz on the core clock port
create_clock -name clk -period 10000 [get_ports clk]

# AXI clock at the divider's gate, which test_mode holds open, so it follows the shift clock
# Defined on the gate after the toggle register, because the tree builder fails on a clock made at a register output.
create_generated_clock -name clk_axil -source [get_ports clk] -divide_by 1 \
    [get_pins u_clock_divider.u_gate.u_cell/GCLK]
create_generated_clock -name clk_axil_out -source [get_pins u_clock_divider.u_gate.u_cell/GCLK] \
    -master_clock clk_axil -divide_by 1 [get_ports clk_axil_out]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test controls in shift, so that every scan flop takes its chain input and resets come from the ports
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]

# Scan chain ends
set_input_delay {*}$core -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Resets, raw from the ports in test mode
set_input_delay {*}$core -max 700 [get_ports {rst_n rst_axil_n}]
set_input_delay {*}$core -min 0 [get_ports {rst_n rst_axil_n}]

# Functional ports, with their functional delays
set rast_inputs [get_ports {rast_valid[*] rast_quad0[*] rast_quad1[*] rast_eob}]
set tbuf_inputs [get_ports {tbuf_req_credit[*] tbuf_rsp_* tbuf_cpl_*}]
set tbuf_outputs [get_ports {tbuf_req_valid[*] tbuf_req_quad[*] tbuf_req_tag[*] tbuf_req_parity[*]}]
set lane_outputs [get_ports {lane_valid lane_data[*] lane_quad0[*] lane_quad1[*] lane_quad_valid[*] lane_last}]
set_input_delay {*}$core -max 530 $rast_inputs
set_input_delay {*}$core -min 0 $rast_inputs
set_output_delay {*}$core -max 530 [get_ports rast_ready]
set_output_delay {*}$core -min 0 [get_ports rast_ready]
set_input_delay {*}$core -max 410 $tbuf_inputs
set_input_delay {*}$core -min 0 $tbuf_inputs
set_output_delay {*}$core -max 410 $tbuf_outputs
set_output_delay {*}$core -min 0 $tbuf_outputs
set_input_delay {*}$core -max 590 [get_ports lane_ready]
set_input_delay {*}$core -min 0 [get_ports lane_ready]
set_output_delay {*}$core -max 590 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# AXI4-Lite, on the forwarded clock
set axil [at_mean_arrival clk_axil_out]
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$axil -max 1180 $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set_output_delay {*}$axil -max 1180 $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

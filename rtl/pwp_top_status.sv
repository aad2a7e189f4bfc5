// Error, status and counters

module pwp_top_status
  import pwp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // Core events
  input  logic [NUM_SLICES-1:0] underflow,
  input  logic [NUM_SLICES-1:0] blocked,
  input  logic                  clearing,
  input  logic                  oldest_parity,
  input  logic [1:0]            open_bins,
  input  logic [1:0]            in_valid,
  input  logic                  warp_issued,

  // Error clear from the AXI domain
  input  logic                  clear_toggle,
  input  logic [7:0]            clear_mask,

  // Values read over AXI
  output logic [7:0]            error,
  output logic [11:0]           status,
  output logic [31:0]           quad_count,
  output logic [31:0]           warp_count
);

  logic [7:0]  error_bits;
  logic clear_toggle_seen;
  logic clear;
  logic warp_issued_reg;
  logic [15:0] quad_low;
  logic [15:0] quad_high;
  logic [15:0] warp_low;
  logic [15:0] warp_high;
  logic quad_carry;
  logic warp_carry;

  // Turn each clear write into a single core-cycle pulse
  // The copy follows the toggle in reset too, so neither reset alone makes a clear.
  always_ff @(posedge clk) begin
    clear_toggle_seen <= clear_toggle;
  end

  assign clear = clear_toggle ^ clear_toggle_seen;

  // Keep errors sticky, a new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_bits <= '0;
    end else begin
      error_bits <= (error_bits & ~(clear ? clear_mask : 8'h00)) | underflow;
    end
  end

  // Count accepted quads and issued warps in two 16-bit halves
  // Register the warp strobe first to keep the late lane_ready off the counter's carry chain. The
  // carry into each upper half is decoded from the lower half's register, so the halves step in
  // the same cycle and the 32-bit value is exact in every cycle.
  assign quad_carry = (in_valid[0] && in_valid[1]) ? (quad_low >= 16'hfffe)
                                                   : ((in_valid[0] || in_valid[1]) && (quad_low == 16'hffff));
  assign warp_carry = warp_issued_reg && (warp_low == 16'hffff);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quad_low <= '0;
      quad_high <= '0;
      warp_low <= '0;
      warp_high <= '0;
      warp_issued_reg <= 1'b0;
    end else begin
      quad_low <= quad_low + 16'(in_valid[0]) + 16'(in_valid[1]);
      quad_high <= quad_high + 16'(quad_carry);
      warp_low <= warp_low + 16'(warp_issued_reg);
      warp_high <= warp_high + 16'(warp_carry);
      warp_issued_reg <= warp_issued;
    end
  end

  // Read every core value as its reset value from the first cycle of the synchronized reset
  // The registers take their reset values one edge later, so without this a read in that cycle would mix old fields
  // with bit 8.
  assign error = reset_n ? error_bits : 8'h00;
  assign quad_count = reset_n ? {quad_high, quad_low} : 32'h0;
  assign warp_count = reset_n ? {warp_high, warp_low} : 32'h0;
  assign status = reset_n ? {open_bins, oldest_parity, clearing, blocked} : 12'h100;

endmodule

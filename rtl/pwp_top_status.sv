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

  logic clear_toggle_seen;
  logic clear;
  logic warp_issued_reg;

  // Turn each clear write into a single core-cycle pulse
  // The copy follows the toggle in reset too, so neither reset alone makes a clear.
  always_ff @(posedge clk) begin
    clear_toggle_seen <= clear_toggle;
  end

  assign clear = clear_toggle ^ clear_toggle_seen;

  // Keep errors sticky, a new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error <= '0;
    end else begin
      error <= (error & ~(clear ? clear_mask : 8'h00)) | underflow;
    end
  end

  // Count accepted quads and issued warps
  // Register the warp strobe first to keep the late lane_ready off the counter's carry chain.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quad_count <= '0;
      warp_count <= '0;
      warp_issued_reg <= 1'b0;
    end else begin
      quad_count <= quad_count + 32'(in_valid[0]) + 32'(in_valid[1]);
      warp_count <= warp_count + 32'(warp_issued_reg);
      warp_issued_reg <= warp_issued;
    end
  end

  assign status = {open_bins, oldest_parity, !reset_n || clearing, blocked};

endmodule

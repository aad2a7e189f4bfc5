// Rasterizer input stage

module pwp_top_input
  import pwp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // Rasterizer
  input  logic [1:0]             rast_valid,
  input  logic [31:0]            rast_quad0,
  input  logic [31:0]            rast_quad1,
  input  logic                   rast_eob,
  output logic                   rast_ready,

  // Ready for the next cycle, from the distributor
  input  logic                   ready_next,
  output logic                   accept,

  // Registered transfer
  output logic [1:0]             in_valid,
  output logic [32:0]            in_quad0,
  output logic [32:0]            in_quad1,
  output logic                   in_eob,
  output logic                   in_parity,
  output logic [NUM_SLICES-1:0]  lane0_hit,
  output logic [NUM_SLICES-1:0]       lane1_hit
);

  logic        ready_reg;
  logic        bin_parity;
  logic [31:0] quad0_reg;
  logic [31:0] quad1_reg;
  logic [2:0]  slice0;
  logic [2:0]  slice1;

  // Register the ready, dropped by the synchronized reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= ready_next;
    end
  end

  assign rast_ready = ready_reg && reset_n;
  assign accept = rast_ready && (|rast_valid || rast_eob);

  // Flip the bin parity after each end-of-bin marker
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bin_parity <= 1'b0;
    end else if (accept && rast_eob) begin
      bin_parity <= !bin_parity;
    end
  end

  // Decode the slice of each lane ahead of the register
  assign slice0 = {rast_quad0[QUAD_Y_LSB], rast_quad0[QUAD_X_LSB+1:QUAD_X_LSB]};
  assign slice1 = {rast_quad1[QUAD_Y_LSB], rast_quad1[QUAD_X_LSB+1:QUAD_X_LSB]};

  // Register both lanes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 2'b00;
      in_eob <= 1'b0;
      lane0_hit <= '0;
      lane1_hit <= '0;
    end else begin
      in_valid <= accept ? rast_valid : 2'b00;
      in_eob <= accept && rast_eob;
      for (int s = 0; s < NUM_SLICES; s++) begin
        lane0_hit[s] <= accept && rast_valid[0] && (slice0 == 3'(s));
        lane1_hit[s] <= accept && rast_valid[1] && (slice1 == 3'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      quad0_reg <= rast_quad0;
      quad1_reg <= rast_quad1;
      in_parity <= bin_parity;
    end
  end

  assign in_quad0 = {in_parity, quad0_reg};
  assign in_quad1 = {in_parity, quad1_reg};

endmodule

// Slice return registers

module pwp_top_capture
  import pwp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  // Slice pins
  input  logic [NUM_SLICES-1:0] quad_credit,
  input  logic [NUM_SLICES-1:0] pack_ready,
  input  logic [NUM_SLICES-1:0] pack_ready_parity,
  input  logic [NUM_SLICES-1:0] pack_eob,
  input  logic [NUM_SLICES-1:0] pack_eob_parity,
  input  logic [NUM_SLICES-1:0] pack_blocked,
  input  logic [NUM_SLICES-1:0] pack_cpl,
  input  logic [NUM_SLICES-1:0] pack_cpl_parity,
  input  logic [NUM_SLICES-1:0] pack_err_underflow,
  input  logic [NUM_SLICES-1:0] pack_clearing,

  // Registered copies
  output logic [NUM_SLICES-1:0] credit_reg,
  output logic [NUM_SLICES-1:0] ready_reg,
  output logic [NUM_SLICES-1:0] ready_parity_reg,
  output logic [NUM_SLICES-1:0] eob_reg,
  output logic [NUM_SLICES-1:0] eob_parity_reg,
  output logic [NUM_SLICES-1:0] blocked_reg,
  output logic [NUM_SLICES-1:0] cpl_reg,
  output logic [NUM_SLICES-1:0] cpl_parity_reg,
  output logic [NUM_SLICES-1:0] underflow_reg,
  output logic                  clearing_reg
);

  // Register strobes and levels after the long wires, dropping strobes in reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_reg <= '0;
      ready_reg <= '0;
      eob_reg <= '0;
      blocked_reg <= '0;
      cpl_reg <= '0;
      underflow_reg <= '0;
      clearing_reg <= 1'b1;
    end else begin
      credit_reg <= quad_credit;
      ready_reg <= pack_ready;
      eob_reg <= pack_eob;
      blocked_reg <= pack_blocked;
      cpl_reg <= pack_cpl;
      underflow_reg <= pack_err_underflow;
      clearing_reg <= |pack_clearing;
    end
  end

  always_ff @(posedge clk) begin
    ready_parity_reg <= pack_ready_parity;
    eob_parity_reg <= pack_eob_parity;
    cpl_parity_reg <= pack_cpl_parity;
  end

endmodule

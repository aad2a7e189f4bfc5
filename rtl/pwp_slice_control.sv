// Slice reset and scoreboard clear

module pwp_slice_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  output logic       reset,
  output logic       clearing,
  output logic       clear_done,
  output logic [5:0] clear_address,
  output logic       active
);

  logic       rst_n_q;
  logic       clearing_q;
  logic       active_q;
  logic [5:0] clear_count_q;

  // Register the reset once
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Take the raw reset in scan mode
  assign reset = scan_mode ? !rst_n : !rst_n_q;

  // Step through all 64 words after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing_q <= 1'b1;
      clear_count_q <= '0;
    end else if (clearing_q) begin
      clear_count_q <= clear_count_q + 6'd1;
      if (clear_count_q == 6'd63) begin
        clearing_q <= 1'b0;
      end
    end
  end

  // Flag the clear and its last cycle
  assign clearing = clearing_q;
  assign clear_address = clear_count_q;
  assign clear_done = clearing_q && clear_count_q == 6'd63 && !reset;

  // Start accepting after the clear. The flag stays high in the first cycle of a reset, when every
  // state register takes its reset value anyway and the output valids are already gated, so the
  // wide enable comes straight from a register.
  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
    end else if (clear_done) begin
      active_q <= 1'b1;
    end
  end

  assign active = active_q;

endmodule

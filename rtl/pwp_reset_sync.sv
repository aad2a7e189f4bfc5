// Reset synchronizer

module pwp_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic [1:0] stage;
  logic       test_mode_n;

  // Sample the raw reset, so both edges are synchronized
  always_ff @(posedge clk) begin
    stage <= {stage[0], reset_in_n};
  end

  // Select the raw reset in scan test
  // Build the select from kit cells, so that the raw reset reaches one AND term that test_mode low
  // holds at 0. Synthesis would otherwise merge the select into the logic behind it, with a
  // consensus term that carries the raw reset to the flops past the case analysis.
  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass_select (
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (test_mode_n),
    .B2 (stage[1]),
    .Y  (reset_out_n)
  );

endmodule

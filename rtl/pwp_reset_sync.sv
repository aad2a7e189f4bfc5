// Reset synchronizer

module pwp_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic [1:0] stage;

  // Sample the raw reset, so both edges are synchronized
  always_ff @(posedge clk) begin
    stage <= {stage[0], reset_in_n};
  end

  // Select the raw reset in scan test
  assign reset_out_n = test_mode ? reset_in_n : stage[1];

endmodule

// Clock divider by two

module pwp_clock_divider (
  input  logic clk,
  input  logic test_mode,
  input  logic core_reset_n,
  input  logic axil_reset_n,
  output logic clk_axil
);

  logic joint_reset;
  logic joint_reset_seen;
  logic enable;

  assign joint_reset = !core_reset_n && !axil_reset_n;

  // Detect the start of a joint reset
  // Written as an if so that an unknown start state settles to zero in four-state simulation.
  always_ff @(posedge clk) begin
    if (joint_reset) begin
      joint_reset_seen <= 1'b1;
    end else begin
      joint_reset_seen <= 1'b0;
    end
  end

  // Toggle the enable, closed for one cycle at the start of a joint reset
  always_ff @(posedge clk) begin
    if (joint_reset && !joint_reset_seen) begin
      enable <= 1'b0;
    end else begin
      enable <= !enable;
    end
  end

  pwp_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (clk_axil)
  );

endmodule

// Slice queue credits

module pwp_top_credits
  import pwp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  check_enable,

  input  logic [NUM_SLICES-1:0] lane0_hit,
  input  logic [NUM_SLICES-1:0] lane1_hit,
  input  logic                  in_eob,
  input  logic [NUM_SLICES-1:0] quad_credit,

  output logic                  credit_ok
);

  localparam int CREDIT_BITS = $clog2(QUAD_QUEUE_DEPTH + 1);

  // Keep room for the transfer accepted now and the one in the next cycle: two quads, then two
  // quads and a token. The transfer in the input register is already charged.
  localparam int CREDIT_RESERVE = 5;

  logic [CREDIT_BITS-1:0] credit      [NUM_SLICES];
  logic [CREDIT_BITS-1:0] credit_next [NUM_SLICES];
  logic [3:0]             need        [NUM_SLICES];
  logic [NUM_SLICES-1:0]  room;

  // Charge quads and the token when the transfer enters the input register
  // Compare the credits held with the reserve plus this cycle's charge, which is shorter than
  // comparing the new count.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      credit_next[s] = credit[s]
                       - CREDIT_BITS'(lane0_hit[s])
                       - CREDIT_BITS'(lane1_hit[s])
                       - CREDIT_BITS'(in_eob)
                       + CREDIT_BITS'(quad_credit[s]);
      need[s] = 4'(CREDIT_RESERVE) + 4'(lane0_hit[s]) + 4'(lane1_hit[s]) + 4'(in_eob) - 4'(quad_credit[s]);
      room[s] = credit[s] >= CREDIT_BITS'(need[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!reset_n) begin
        credit[s] <= CREDIT_BITS'(QUAD_QUEUE_DEPTH);
      end else begin
        credit[s] <= credit_next[s];
      end
    end
  end

  assign credit_ok = &room;

  // Check that no queue can overflow
  always_ff @(posedge clk) begin
    if (check_enable) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        assert (credit[s] <= CREDIT_BITS'(QUAD_QUEUE_DEPTH));
        assert (credit[s] + CREDIT_BITS'(quad_credit[s]) >= CREDIT_BITS'(lane0_hit[s]) + CREDIT_BITS'(lane1_hit[s]) + CREDIT_BITS'(in_eob));
      end
    end
  end

endmodule

// Slice scoreboard and completion path

module pwp_slice_scoreboard
  import pwp_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       active,
  input  logic                       clearing,
  input  logic [5:0]                 clear_address,

  // Completions
  input  logic                       cpl_valid,
  input  logic [QUAD_INDEX_BITS-1:0] cpl_quad,
  input  logic [3:0]                 cpl_mask,
  input  logic                       cpl_parity,

  // Read of the next quad
  input  logic                       increment_request,
  input  logic [6:0]                 increment_word,
  output logic                       increment_granted,

  // Check of the held quad
  input  logic                       check_read,
  input  logic                       check_bank,
  input  logic [1:0]                 check_field,
  input  logic [3:0]                 check_mask,
  input  logic                       commit,
  output logic                       hazard,

  // Outputs to the pins
  output logic                       pack_cpl_q,
  output logic                       pack_cpl_parity_q,
  output logic                       pack_err_underflow_q
);

  logic       decrement;
  logic       decrement_bank;
  logic       increment_bank;
  logic       same_word;
  logic [1:0] bank_hazard;
  logic [1:0] bank_underflow;

  // Word address {y[5:1], x[5:4]}: bit 0 picks the bank, the rest address the SRAM
  assign decrement = active && cpl_valid;
  assign decrement_bank = cpl_quad[2];
  assign increment_bank = increment_word[0];
  assign same_word = cpl_quad[8:2] == increment_word;

  // Give the decrement the read port. An increment of the same word shares the read; one of another
  // word of that bank retries, because completions cannot wait.
  assign increment_granted = !(decrement && decrement_bank == increment_bank && !same_word);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic decrement_here;
    logic increment_here;

    assign decrement_here = decrement && decrement_bank == 1'(b);
    assign increment_here = increment_request && increment_granted && increment_bank == 1'(b);

    pwp_slice_scoreboard_bank u_bank (
      .clk              (clk),
      .reset            (reset),
      .clearing         (clearing),
      .clear_address    (clear_address),
      .read_enable      (decrement_here || increment_here),
      .read_address     (decrement_here ? cpl_quad[8:3] : increment_word[6:1]),
      .decrement_read   (decrement_here),
      .decrement_field  (cpl_quad[1:0]),
      .decrement_mask   (cpl_mask),
      .increment_valid  (check_read && check_bank == 1'(b)),
      .increment_field  (check_field),
      .increment_mask   (check_mask),
      .increment_commit (commit && check_bank == 1'(b)),
      .hazard           (bank_hazard[b]),
      .underflow        (bank_underflow[b])
    );
  end

  // Report the hazard of the held quad's bank
  assign hazard = check_bank ? bank_hazard[1] : bank_hazard[0];

  // Register completion and error pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      pack_cpl_q <= 1'b0;
      pack_err_underflow_q <= 1'b0;
    end else begin
      pack_cpl_q <= decrement;
      pack_err_underflow_q <= |bank_underflow;
    end
  end

  always_ff @(posedge clk) begin
    if (decrement) begin
      pack_cpl_parity_q <= cpl_parity;
    end
  end

endmodule

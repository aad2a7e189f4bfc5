// Slice scoreboard and completion path

module pwp_slice_scoreboard
  import pwp_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       active,
  input  logic                       scan_enable,
  input  logic                       clearing,
  input  logic [5:0]                 clear_address,

  // Completions
  input  logic                       cpl_valid,
  input  logic [QUAD_INDEX_BITS-1:0] cpl_quad,
  input  logic [3:0]                 cpl_mask,
  input  logic                       cpl_parity,

  // Read of the next candidate
  input  logic                       advance,
  input  logic                       head_request,
  input  logic [6:0]                 head_word,
  input  logic                       held_request,
  output logic                       increment_granted,

  // Check of the held quad
  input  logic                       held_quad,
  input  logic                       check_read,
  input  logic [6:0]                 held_word,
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

  logic       push;
  logic       push_bank;
  logic       head_bank;
  logic [1:0] decrement_first;
  logic [1:0] bank_hazard;
  logic [1:0] bank_underflow;

  // Bank x[4] XOR y[1] of the word address {y[5:1], x[5:4]}, which bits 6 to 1 address within the bank
  assign push = active && cpl_valid;
  assign push_bank = cpl_quad[2] ^ cpl_quad[4];
  assign head_bank = head_word[0] ^ head_word[2];

  // Grant the candidate's read unless its bank takes a decrement first
  assign increment_granted = advance ? !decrement_first[head_bank] : !decrement_first[check_bank];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       buffer_valid;
    logic [5:0] buffer_address;
    logic [1:0] buffer_field;
    logic [3:0] buffer_mask;
    logic       buffer_full;
    logic       held_match;
    logic       head_here;
    logic       held_here;
    logic       head_decrement;
    logic       held_decrement;
    logic       increment_here;
    logic       decrement_here;
    logic [5:0] head_read_address;
    logic [5:0] held_read_address;
    logic [5:0] read_address;
    logic [5:0] modify_address;
    logic       read_hit;
    logic       read_clock_enable;

    pwp_slice_completion_buffer u_buffer (
      .clk          (clk),
      .reset        (reset),
      .push         (push && push_bank == 1'(b)),
      .push_address (cpl_quad[8:3]),
      .push_field   (cpl_quad[1:0]),
      .push_mask    (cpl_mask),
      .pop          (decrement_here),
      .head_valid   (buffer_valid),
      .head_address (buffer_address),
      .head_field   (buffer_field),
      .head_mask    (buffer_mask),
      .full         (buffer_full),
      .held_address (held_word[6:1]),
      .held_field   (check_field),
      .held_mask    (check_mask),
      .held_match   (held_match)
    );

    // Take the oldest decrement first when the buffer is full or holds one on a pixel of the held quad
    assign decrement_first[b] = buffer_full || (held_match && held_quad && check_bank == 1'(b));

    // Choose the update for either outcome of the commit decision, which then only selects
    assign head_here = head_request && head_bank == 1'(b) && !decrement_first[b];
    assign held_here = held_request && check_bank == 1'(b) && !decrement_first[b];
    assign head_decrement = active && buffer_valid && (!head_here || buffer_address == head_word[6:1]);
    assign held_decrement = active && buffer_valid && (!held_here || buffer_address == held_word[6:1]);
    assign head_read_address = head_here ? head_word[6:1] : buffer_address;
    assign held_read_address = held_here ? held_word[6:1] : buffer_address;
    assign increment_here = advance ? head_here : held_here;
    assign decrement_here = advance ? head_decrement : held_decrement;
    assign read_address = advance ? head_read_address : held_read_address;
    assign read_hit = advance ? head_read_address == modify_address : held_read_address == modify_address;

    // Open the read clock for a head or held request on this bank, or a buffered decrement
    // The exact enable waits for the decrement-first choice and the advance, so the gate takes their inputs.
    assign read_clock_enable = (head_request && head_bank == 1'(b)) || (held_request && check_bank == 1'(b))
      || buffer_valid;

    pwp_slice_scoreboard_bank u_bank (
      .clk               (clk),
      .reset             (reset),
      .scan_enable       (scan_enable),
      .clearing          (clearing),
      .clear_address     (clear_address),
      .read_clock_enable (read_clock_enable),
      .read_enable       (increment_here || decrement_here),
      .read_address      (read_address),
      .read_hit          (read_hit),
      .modify_address    (modify_address),
      .decrement_read    (decrement_here),
      .decrement_field   (buffer_field),
      .decrement_mask    (buffer_mask),
      .increment_valid   (check_read && check_bank == 1'(b)),
      .increment_field   (check_field),
      .increment_mask    (check_mask),
      .increment_commit  (commit && check_bank == 1'(b)),
      .hazard            (bank_hazard[b]),
      .underflow         (bank_underflow[b])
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
      pack_cpl_q <= push;
      pack_err_underflow_q <= |bank_underflow;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      pack_cpl_parity_q <= cpl_parity;
    end
  end

endmodule

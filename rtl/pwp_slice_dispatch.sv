// Slice head check and request issue

module pwp_slice_dispatch
  import pwp_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        active,
  input  logic                        clear_done,
  input  logic [3:0]                  cfg_tbuf_credits,
  input  logic                        credit_return,

  // Queue head
  input  logic                        head_valid,
  input  logic [QUEUE_ENTRY_BITS-1:0] head_entry,
  output logic                        dequeue,

  // Scoreboard read of the next candidate
  output logic                        advance,
  output logic                        head_request,
  output logic [6:0]                  head_word,
  output logic                        held_request,
  input  logic                        increment_granted,

  // Scoreboard check of the held quad
  output logic                        held_quad,
  output logic [6:0]                  held_word,
  output logic                        check_read,
  output logic                        check_bank,
  output logic [1:0]                  check_field,
  output logic [3:0]                  check_mask,
  input  logic                        hazard,
  output logic                        commit,
  output logic [QUAD_BITS-1:0]        check_word,

  // Staging slots
  input  logic                        slot_free_any,
  input  logic [SLOT_BITS-1:0]        free_slot,
  input  logic [1:0]                  slots_waiting,

  // Outputs to the pins
  output logic                        tbuf_req_valid_q,
  output logic [QUAD_INDEX_BITS-1:0]  tbuf_req_quad_q,
  output logic [SLOT_BITS-1:0]        tbuf_req_tag_q,
  output logic                        tbuf_req_parity_q,
  output logic                        pack_eob_q,
  output logic                        pack_eob_parity_q,
  output logic                        pack_blocked_q
);

  logic                        check_valid_q;
  logic                        check_read_q;
  logic [QUEUE_ENTRY_BITS-1:0] check_entry_q;
  logic [3:0]                  credits_q;

  logic                        check_token;
  logic                        check_parity;
  logic                        credit_any;
  logic                        token_pass;
  logic                        eob_now;
  logic                        eob_late;
  logic                        eob_report;
  logic                        eob_waiting_q;
  logic                        eob_waiting_parity_q;
  logic [QUAD_INDEX_BITS-1:0]  check_index;
  logic                        increment_request;

  // Decode the held entry
  assign check_token = check_entry_q[QUEUE_ENTRY_BITS-1];
  assign check_word = check_entry_q[QUAD_BITS-1:0];
  assign check_parity = check_entry_q[QUAD_PARITY_BIT];
  assign check_index = {check_word[11:7], check_word[5:2]};
  assign check_bank = check_index[2] ^ check_index[4];
  assign check_field = check_index[1:0];
  assign check_mask = check_word[QUAD_MASK_LSB +: 4];
  assign check_read = check_read_q;
  assign held_quad = check_valid_q && !check_token;
  assign held_word = check_index[8:2];
  assign credit_any = credits_q != 4'd0;

  // Commit a hazard-free quad that has a slot and a credit
  assign commit = active && check_valid_q && !check_token && check_read_q && !hazard && slot_free_any && credit_any;

  // Pass a token at once unless an earlier bin end still waits for its responses
  // The bin end is reported only once every slot of its bin has its response, and the next bin's quads check and
  // issue meanwhile. Their slots have the other parity, and staging keeps ready slots in order per parity.
  assign token_pass = active && check_valid_q && check_token && !eob_waiting_q;
  assign eob_now = token_pass && !slots_waiting[check_parity];
  assign eob_late = active && eob_waiting_q && !slots_waiting[eob_waiting_parity_q];
  assign eob_report = eob_now || eob_late;

  // Load the next entry when the held one leaves
  assign advance = !check_valid_q || commit || token_pass;
  assign dequeue = active && advance && head_valid;
  assign head_word = {head_entry[11:7], head_entry[5:4]};

  // Read the counts of the entry held next cycle
  assign head_request = active && head_valid && !head_entry[QUEUE_ENTRY_BITS-1];
  assign held_request = active && held_quad;
  assign increment_request = advance ? head_request : held_request;

  // Hold the checked entry
  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid_q <= 1'b0;
      check_read_q <= 1'b0;
    end else begin
      if (advance) begin
        check_valid_q <= dequeue;
      end
      check_read_q <= increment_request && increment_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      check_entry_q <= head_entry;
    end
  end

  // Count request credits, loaded when the clear ends; zero acts as one
  always_ff @(posedge clk) begin
    if (reset) begin
      credits_q <= 4'd0;
    end else if (clear_done) begin
      credits_q <= (cfg_tbuf_credits == 4'd0) ? 4'd1 : cfg_tbuf_credits;
    end else begin
      credits_q <= credits_q + 4'(active && credit_return) - 4'(commit);
    end
  end

  // Register the request
  always_ff @(posedge clk) begin
    if (reset) begin
      tbuf_req_valid_q <= 1'b0;
    end else begin
      tbuf_req_valid_q <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      tbuf_req_quad_q <= check_index;
      tbuf_req_tag_q <= free_slot;
      tbuf_req_parity_q <= check_parity;
    end
  end

  // Hold a passed bin end until its slots have their responses
  always_ff @(posedge clk) begin
    if (reset) begin
      eob_waiting_q <= 1'b0;
    end else if (token_pass) begin
      eob_waiting_q <= slots_waiting[check_parity];
    end else if (eob_late) begin
      eob_waiting_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (token_pass) begin
      eob_waiting_parity_q <= check_parity;
    end
  end

  // Register the end of bin and the blocked head
  always_ff @(posedge clk) begin
    if (reset) begin
      pack_eob_q <= 1'b0;
      pack_blocked_q <= 1'b0;
    end else begin
      pack_eob_q <= eob_report;
      pack_blocked_q <= check_valid_q && !check_token && (check_read_q ? hazard : pack_blocked_q);
    end
  end

  always_ff @(posedge clk) begin
    if (eob_report) begin
      pack_eob_parity_q <= eob_waiting_q ? eob_waiting_parity_q : check_parity;
    end
  end

endmodule

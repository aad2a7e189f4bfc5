// Packer slice

module pwp_slice
  import pwp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // Quads from the top
  input  logic [1:0]   quad_valid,
  input  logic [32:0]  quad_word0,
  input  logic [32:0]  quad_word1,
  input  logic         quad_eob,
  input  logic         quad_eob_parity,
  output logic         quad_credit,

  // Packer
  output logic         pack_ready,
  output logic         pack_ready_parity,
  output logic         pack_eob,
  output logic         pack_eob_parity,
  output logic         pack_blocked,
  input  logic         pack_req,
  input  logic         pack_req_parity,
  output logic         pack_rsp_valid,
  output logic [32:0]  pack_rsp_quad,
  output logic [255:0] pack_rsp_data,
  output logic         pack_cpl,
  output logic         pack_cpl_parity,
  output logic         pack_err_underflow,
  output logic         pack_clearing,

  // Configuration
  input  logic [3:0]   cfg_tbuf_credits,

  // Tile-buffer bank
  output logic         tbuf_req_valid,
  output logic [8:0]   tbuf_req_quad,
  output logic [5:0]   tbuf_req_tag,
  output logic         tbuf_req_parity,
  input  logic         tbuf_req_credit,
  input  logic         tbuf_rsp_valid,
  input  logic [5:0]   tbuf_rsp_tag,
  input  logic [255:0] tbuf_rsp_data,
  input  logic         tbuf_cpl_valid,
  input  logic [8:0]   tbuf_cpl_quad,
  input  logic [3:0]   tbuf_cpl_mask,
  input  logic         tbuf_cpl_parity
);

  // Input registers
  logic [1:0]   quad_valid_q;
  logic [32:0]  quad_word0_q;
  logic [32:0]  quad_word1_q;
  logic         quad_eob_q;
  logic         quad_eob_parity_q;
  logic         pack_req_q;
  logic         pack_req_parity_q;
  logic [3:0]   cfg_tbuf_credits_q;
  logic         tbuf_req_credit_q;
  logic         tbuf_rsp_valid_q;
  logic [5:0]   tbuf_rsp_tag_q;
  logic [255:0] tbuf_rsp_data_q;
  logic         tbuf_cpl_valid_q;
  logic [8:0]   tbuf_cpl_quad_q;
  logic [3:0]   tbuf_cpl_mask_q;
  logic         tbuf_cpl_parity_q;

  // Control
  logic         reset;
  logic         clearing;
  logic         clear_done;
  logic [5:0]   clear_address;
  logic         active;

  // Between units
  logic                        head_valid;
  logic [QUEUE_ENTRY_BITS-1:0] head_entry;
  logic                        dequeue;
  logic                        advance;
  logic                        head_request;
  logic [6:0]                  head_word;
  logic                        held_request;
  logic                        increment_granted;
  logic                        held_quad;
  logic [6:0]                  held_word;
  logic                        check_read;
  logic                        check_bank;
  logic [1:0]                  check_field;
  logic [3:0]                  check_mask;
  logic                        hazard;
  logic                        commit;
  logic [QUAD_BITS-1:0]        check_word;
  logic                        slot_free_any;
  logic [SLOT_BITS-1:0]        free_slot;
  logic [1:0]                  slots_waiting;

  // Output registers
  logic quad_credit_q;
  logic pack_ready_q;
  logic pack_eob_q;
  logic pack_blocked_q;
  logic pack_rsp_valid_q;
  logic pack_cpl_q;
  logic pack_err_underflow_q;
  logic tbuf_req_valid_q;

  pwp_slice_inputs u_inputs (
    .clk                (clk),
    .quad_valid         (quad_valid),
    .quad_word0         (quad_word0),
    .quad_word1         (quad_word1),
    .quad_eob           (quad_eob),
    .quad_eob_parity    (quad_eob_parity),
    .pack_req           (pack_req),
    .pack_req_parity    (pack_req_parity),
    .cfg_tbuf_credits   (cfg_tbuf_credits),
    .tbuf_req_credit    (tbuf_req_credit),
    .tbuf_rsp_valid     (tbuf_rsp_valid),
    .tbuf_rsp_tag       (tbuf_rsp_tag),
    .tbuf_rsp_data      (tbuf_rsp_data),
    .tbuf_cpl_valid     (tbuf_cpl_valid),
    .tbuf_cpl_quad      (tbuf_cpl_quad),
    .tbuf_cpl_mask      (tbuf_cpl_mask),
    .tbuf_cpl_parity    (tbuf_cpl_parity),
    .quad_valid_q       (quad_valid_q),
    .quad_word0_q       (quad_word0_q),
    .quad_word1_q       (quad_word1_q),
    .quad_eob_q         (quad_eob_q),
    .quad_eob_parity_q  (quad_eob_parity_q),
    .pack_req_q         (pack_req_q),
    .pack_req_parity_q  (pack_req_parity_q),
    .cfg_tbuf_credits_q (cfg_tbuf_credits_q),
    .tbuf_req_credit_q  (tbuf_req_credit_q),
    .tbuf_rsp_valid_q   (tbuf_rsp_valid_q),
    .tbuf_rsp_tag_q     (tbuf_rsp_tag_q),
    .tbuf_rsp_data_q    (tbuf_rsp_data_q),
    .tbuf_cpl_valid_q   (tbuf_cpl_valid_q),
    .tbuf_cpl_quad_q    (tbuf_cpl_quad_q),
    .tbuf_cpl_mask_q    (tbuf_cpl_mask_q),
    .tbuf_cpl_parity_q  (tbuf_cpl_parity_q)
  );

  pwp_slice_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .reset         (reset),
    .clearing      (clearing),
    .clear_done    (clear_done),
    .clear_address (clear_address),
    .active        (active)
  );

  pwp_slice_queue u_queue (
    .clk             (clk),
    .reset           (reset),
    .active          (active),
    .quad_valid      (quad_valid_q),
    .quad_word0      (quad_word0_q),
    .quad_word1      (quad_word1_q),
    .quad_eob        (quad_eob_q),
    .quad_eob_parity (quad_eob_parity_q),
    .dequeue         (dequeue),
    .head_valid      (head_valid),
    .head_entry      (head_entry),
    .credit_q        (quad_credit_q)
  );

  pwp_slice_dispatch u_dispatch (
    .clk               (clk),
    .reset             (reset),
    .active            (active),
    .clear_done        (clear_done),
    .cfg_tbuf_credits  (cfg_tbuf_credits_q),
    .credit_return     (tbuf_req_credit_q),
    .head_valid        (head_valid),
    .head_entry        (head_entry),
    .dequeue           (dequeue),
    .advance           (advance),
    .head_request      (head_request),
    .head_word         (head_word),
    .held_request      (held_request),
    .increment_granted (increment_granted),
    .held_quad         (held_quad),
    .held_word         (held_word),
    .check_read        (check_read),
    .check_bank        (check_bank),
    .check_field       (check_field),
    .check_mask        (check_mask),
    .hazard            (hazard),
    .commit            (commit),
    .check_word        (check_word),
    .slot_free_any     (slot_free_any),
    .free_slot         (free_slot),
    .slots_waiting     (slots_waiting),
    .tbuf_req_valid_q  (tbuf_req_valid_q),
    .tbuf_req_quad_q   (tbuf_req_quad),
    .tbuf_req_tag_q    (tbuf_req_tag),
    .tbuf_req_parity_q (tbuf_req_parity),
    .pack_eob_q        (pack_eob_q),
    .pack_eob_parity_q (pack_eob_parity),
    .pack_blocked_q    (pack_blocked_q)
  );

  pwp_slice_scoreboard u_scoreboard (
    .clk                  (clk),
    .reset                (reset),
    .active               (active),
    .scan_enable          (scan_en),
    .clearing             (clearing),
    .clear_address        (clear_address),
    .cpl_valid            (tbuf_cpl_valid_q),
    .cpl_quad             (tbuf_cpl_quad_q),
    .cpl_mask             (tbuf_cpl_mask_q),
    .cpl_parity           (tbuf_cpl_parity_q),
    .advance              (advance),
    .head_request         (head_request),
    .head_word            (head_word),
    .held_request         (held_request),
    .increment_granted    (increment_granted),
    .held_quad            (held_quad),
    .check_read           (check_read),
    .held_word            (held_word),
    .check_bank           (check_bank),
    .check_field          (check_field),
    .check_mask           (check_mask),
    .commit               (commit),
    .hazard               (hazard),
    .pack_cpl_q           (pack_cpl_q),
    .pack_cpl_parity_q    (pack_cpl_parity),
    .pack_err_underflow_q (pack_err_underflow_q)
  );

  pwp_slice_staging u_staging (
    .clk                 (clk),
    .reset               (reset),
    .active              (active),
    .scan_enable         (scan_en),
    .commit              (commit),
    .commit_word         (check_word),
    .slot_free_any       (slot_free_any),
    .free_slot           (free_slot),
    .slots_waiting       (slots_waiting),
    .rsp_valid           (tbuf_rsp_valid_q),
    .rsp_tag             (tbuf_rsp_tag_q),
    .rsp_data            (tbuf_rsp_data_q),
    .pack_req            (pack_req_q),
    .pack_req_parity     (pack_req_parity_q),
    .pack_ready_q        (pack_ready_q),
    .pack_ready_parity_q (pack_ready_parity),
    .pack_rsp_valid_q    (pack_rsp_valid_q),
    .pack_rsp_quad_q     (pack_rsp_quad),
    .pack_rsp_data_q     (pack_rsp_data)
  );

  // Drop output valids in the cycle the reset asserts
  assign quad_credit = quad_credit_q && !reset;
  assign pack_ready = pack_ready_q && !reset;
  assign pack_eob = pack_eob_q && !reset;
  assign pack_blocked = pack_blocked_q && !reset;
  assign pack_rsp_valid = pack_rsp_valid_q && !reset;
  assign pack_cpl = pack_cpl_q && !reset;
  assign pack_err_underflow = pack_err_underflow_q && !reset;
  assign pack_clearing = clearing || reset;
  assign tbuf_req_valid = tbuf_req_valid_q && !reset;

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

endmodule

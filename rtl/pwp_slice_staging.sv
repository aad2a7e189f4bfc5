// Slice staging slots and pack read port

module pwp_slice_staging
  import pwp_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   active,
  input  logic                   scan_enable,

  // Allocation
  input  logic                   commit,
  input  logic [QUAD_BITS-1:0]   commit_word,
  output logic                   slot_free_any,
  output logic [SLOT_BITS-1:0]   free_slot,
  output logic [1:0]             slots_waiting,

  // Tile-buffer response
  input  logic                   rsp_valid,
  input  logic [SLOT_BITS-1:0]   rsp_tag,
  input  logic [255:0]           rsp_data,

  // Pack read
  input  logic                   pack_req,
  input  logic                   pack_req_parity,

  // Outputs to the pins
  output logic                   pack_ready_q,
  output logic                   pack_ready_parity_q,
  output logic                   pack_rsp_valid_q,
  output logic [QUAD_BITS-1:0]   pack_rsp_quad_q,
  output logic [255:0]           pack_rsp_data_q
);

  localparam int SLOTS = STAGE_SLOTS;

  logic [SLOTS-1:0]     free_q;
  logic [SLOTS-1:0]     ready_q;
  logic [QUAD_BITS-1:0] slot_word_q [SLOTS];
  logic [SLOT_BITS-1:0] next_slot_q [SLOTS];
  logic [1:0]           list_valid_q;
  logic [SLOT_BITS-1:0] head_q [2];
  logic [SLOT_BITS-1:0] tail_q [2];
  logic                 read_pending_q;
  logic [SLOT_BITS-1:0] read_slot_q;

  logic [SLOTS-1:0]     slot_parity;
  logic [SLOTS-1:0]     waiting;
  logic                 response;
  logic                 response_parity;
  logic                 request;
  logic                 read;
  logic [SLOT_BITS-1:0] read_slot;
  logic [SLOT_BITS-1:0] read_next;
  logic [1:0]           arrival;
  logic [1:0]           taken;
  logic [1:0]           single;
  logic [255:0]         read_data;

  // Collect slot parities
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_parity[i] = slot_word_q[i][QUAD_PARITY_BIT];
    end
  end

  // Offer the lowest free slot
  assign slot_free_any = |free_q;
  assign free_slot = lowest_slot(free_q);

  // Count slots still waiting for their response, per parity
  assign waiting = ~free_q & ~ready_q;
  assign slots_waiting[0] = |(waiting & ~slot_parity);
  assign slots_waiting[1] = |(waiting & slot_parity);

  // Keep ready slots in response order per parity, as a list through the slots
  // Each parity's list runs from its head to its tail through each slot's next-slot field, so both open bins share
  // one field per slot, and a request reads its parity's head.
  assign response = active && rsp_valid;
  assign response_parity = slot_parity[rsp_tag];
  assign request = active && pack_req;
  assign read_slot = head_q[pack_req_parity];
  assign read = request && list_valid_q[pack_req_parity];
  assign read_next = next_slot_q[read_slot];

  for (genvar p = 0; p < 2; p++) begin : g_list
    assign arrival[p] = response && response_parity == 1'(p);
    assign taken[p] = read && pack_req_parity == 1'(p);
    assign single[p] = head_q[p] == tail_q[p];

    // Append a response at the tail and take the head on a read; a list of one slot that is read and appended in
    // the same cycle starts again at the response
    always_ff @(posedge clk) begin
      if (reset) begin
        list_valid_q[p] <= 1'b0;
      end else if (arrival[p]) begin
        list_valid_q[p] <= 1'b1;
      end else if (taken[p] && single[p]) begin
        list_valid_q[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (arrival[p]) begin
        tail_q[p] <= rsp_tag;
      end
      if (arrival[p] && (!list_valid_q[p] || (taken[p] && single[p]))) begin
        head_q[p] <= rsp_tag;
      end else if (taken[p]) begin
        head_q[p] <= read_next;
      end
    end
  end

  // Link a response behind its list's tail
  always_ff @(posedge clk) begin
    if (response && list_valid_q[response_parity]) begin
      next_slot_q[tail_q[response_parity]] <= rsp_tag;
    end
  end

  // Track slot states
  always_ff @(posedge clk) begin
    if (reset) begin
      free_q <= '1;
      ready_q <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (commit && free_slot == SLOT_BITS'(i)) begin
          free_q[i] <= 1'b0;
        end else if (read && read_slot == SLOT_BITS'(i)) begin
          free_q[i] <= 1'b1;
        end
        if (response && rsp_tag == SLOT_BITS'(i)) begin
          ready_q[i] <= 1'b1;
        end else if (read && read_slot == SLOT_BITS'(i)) begin
          ready_q[i] <= 1'b0;
        end
      end
    end
  end

  // Keep the quad word of each slot
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (commit && free_slot == SLOT_BITS'(i)) begin
        slot_word_q[i] <= commit_word;
      end
    end
  end

  // Stage the colors, one SRAM per pixel
  for (genvar p = 0; p < 4; p++) begin : g_pixel
    pwp_sram_64x64 u_sram (
      .clk                (clk),
      .scan_enable        (scan_enable),
      .read_clock_enable  (read),
      .read_enable        (read),
      .read_address       (read_slot),
      .read_data          (read_data[64*p +: 64]),
      .write_clock_enable (response),
      .write_enable       (response),
      .write_address      (rsp_tag),
      .write_data         (rsp_data[64*p +: 64]),
      .write_mask         ('1)
    );
  end

  // Signal a ready slot
  always_ff @(posedge clk) begin
    if (reset) begin
      pack_ready_q <= 1'b0;
    end else begin
      pack_ready_q <= response;
    end
  end

  always_ff @(posedge clk) begin
    if (response) begin
      pack_ready_parity_q <= slot_parity[rsp_tag];
    end
  end

  // Return the quad the cycle after the SRAM read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending_q <= 1'b0;
      pack_rsp_valid_q <= 1'b0;
    end else begin
      read_pending_q <= read;
      pack_rsp_valid_q <= read_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_slot_q <= read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      pack_rsp_quad_q <= slot_word_q[read_slot_q];
      pack_rsp_data_q <= read_data;
    end
  end

endmodule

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
  logic [SLOT_BITS-1:0] ready_order_q [2][SLOTS];
  logic [SLOT_BITS:0]   order_read_q [2];
  logic [SLOT_BITS:0]   order_write_q [2];
  logic [1:0]           oldest_valid_q;
  logic [SLOT_BITS-1:0] oldest_slot_q [2];
  logic                 read_pending_q;
  logic [SLOT_BITS-1:0] read_slot_q;

  logic [SLOTS-1:0]     slot_parity;
  logic [SLOTS-1:0]     waiting;
  logic                 response;
  logic                 response_parity;
  logic                 request;
  logic                 read;
  logic [SLOT_BITS-1:0] read_slot;
  logic [1:0]           arrival;
  logic [1:0]           taken;
  logic [1:0]           oldest_load;
  logic [1:0]           order_empty;
  logic [1:0]           order_push;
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

  // Keep ready slots in response order per parity, the oldest of each in a register of its own
  assign response = active && rsp_valid;
  assign response_parity = slot_parity[rsp_tag];
  assign request = active && pack_req;
  assign read_slot = oldest_slot_q[pack_req_parity];
  assign read = request && oldest_valid_q[pack_req_parity];

  for (genvar p = 0; p < 2; p++) begin : g_order
    logic [SLOT_BITS-1:0] order_entry;

    assign arrival[p] = response && response_parity == 1'(p);
    assign taken[p] = read && pack_req_parity == 1'(p);
    assign oldest_load[p] = !oldest_valid_q[p] || taken[p];
    assign order_empty[p] = order_read_q[p] == order_write_q[p];
    assign order_entry = ready_order_q[p][order_read_q[p][SLOT_BITS-1:0]];
    assign order_push[p] = arrival[p] && !(oldest_load[p] && order_empty[p]);

    // Refill the oldest slot from the order, or straight from a response
    always_ff @(posedge clk) begin
      if (reset) begin
        oldest_valid_q[p] <= 1'b0;
      end else if (oldest_load[p]) begin
        oldest_valid_q[p] <= !order_empty[p] || arrival[p];
      end
    end

    always_ff @(posedge clk) begin
      if (oldest_load[p]) begin
        oldest_slot_q[p] <= order_empty[p] ? rsp_tag : order_entry;
      end
    end

    // Queue the other responses; the pointers carry a wrap bit
    always_ff @(posedge clk) begin
      if (reset) begin
        order_read_q[p] <= '0;
        order_write_q[p] <= '0;
      end else begin
        if (order_push[p]) begin
          order_write_q[p] <= order_write_q[p] + (SLOT_BITS + 1)'(1);
        end
        if (oldest_load[p] && !order_empty[p]) begin
          order_read_q[p] <= order_read_q[p] + (SLOT_BITS + 1)'(1);
        end
      end
    end

    // Write every response into both orders at their free place, which only the push of its own parity fills
    always_ff @(posedge clk) begin
      if (response) begin
        ready_order_q[p][order_write_q[p][SLOT_BITS-1:0]] <= rsp_tag;
      end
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

// Lane port stage

module pwp_top_lane (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         check_enable,

  // Beat slots
  input  logic         beat_reserve,
  output logic         beat_slot_free,

  // Beat from the packer
  input  logic         beat_write,
  input  logic [32:0]  beat_quad0,
  input  logic [32:0]  beat_quad1,
  input  logic [255:0] beat_data0,
  input  logic [255:0] beat_data1,
  input  logic         beat_valid1,
  input  logic         beat_last,

  // Lane port
  output logic         lane_valid,
  input  logic         lane_ready,
  output logic [511:0] lane_data,
  output logic [32:0]  lane_quad0,
  output logic [32:0]  lane_quad1,
  output logic [1:0]   lane_quad_valid,
  output logic         lane_last,

  output logic         warp_issued
);

  // Cover the six cycles from a reserved slot to the first cycle its beat can leave, plus one
  localparam int DEPTH = 7;
  localparam int STORE = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int POINTER_BITS = $clog2(STORE);

  typedef struct packed {
    logic [255:0] data1;
    logic [255:0] data0;
    logic [32:0]  quad1;
    logic [32:0]  quad0;
    logic         valid1;
    logic         last;
  } beat_t;

  beat_t                   entry [STORE];
  beat_t                   incoming;
  beat_t                   oldest;
  beat_t                   head;
  logic                    head_valid;
  logic                    head_load;
  logic                    head_fill;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic [COUNT_BITS-1:0]   reserved;
  logic                    pop;

  assign incoming = '{data1: beat_data1, data0: beat_data0, quad1: beat_quad1, quad0: beat_quad0,
                      valid1: beat_valid1, last: beat_last};

  assign lane_valid = head_valid && reset_n;
  assign pop = lane_valid && lane_ready;
  assign warp_issued = pop && head.last;

  // Reserve a slot per planned beat, freed when the beat leaves
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(beat_reserve) - COUNT_BITS'(pop);
    end
  end

  assign beat_slot_free = reserved < COUNT_BITS'(DEPTH);

  // Write every beat at the write pointer
  // Only the head register waits on lane_ready; the stored entries never shift.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE; i++) begin
      if (beat_write && (write_pointer == POINTER_BITS'(i))) begin
        entry[i] <= incoming;
      end
    end
  end

  // Pick the oldest stored beat
  always_comb begin
    oldest = entry[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        oldest = entry[i];
      end
    end
  end

  // Refill the head from the oldest stored beat, or straight from the packer when none is stored
  // A beat that goes straight to the head was also written at the write pointer, so the read pointer
  // steps over that copy.
  assign head_load = !head_valid || lane_ready;
  assign head_fill = (stored != '0) || beat_write;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= (stored != '0) ? oldest : incoming;
    end
  end

  // Advance the pointers and the stored count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (head_load) begin
        head_valid <= head_fill;
      end
      if (beat_write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + POINTER_BITS'(1);
      end
      if (head_load && head_fill) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
      end
      stored <= stored + COUNT_BITS'(beat_write) - COUNT_BITS'(head_load && head_fill);
    end
  end

  assign lane_data = {head.data1, head.data0};
  assign lane_quad0 = head.quad0;
  assign lane_quad1 = head.quad1;
  // Drive the beat's control bits low between beats, since the head's payload has no reset
  assign lane_quad_valid = lane_valid ? {head.valid1, 1'b1} : 2'b00;
  assign lane_last = lane_valid && head.last;

  // Check the slot accounting
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (stored + COUNT_BITS'(head_valid) <= reserved);
      assert (!(beat_write && stored >= COUNT_BITS'(STORE)));
      assert (!(stored != '0 && !head_valid));
    end
  end

endmodule

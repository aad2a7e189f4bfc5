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

  // Cover the five cycles from a reserved slot to the first cycle its beat can leave, plus one
  localparam int DEPTH = 6;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [255:0] data1;
    logic [255:0] data0;
    logic [32:0]  quad1;
    logic [32:0]  quad0;
    logic         valid1;
    logic         last;
  } beat_t;

  beat_t                 entry [DEPTH];
  beat_t                 incoming;
  logic [COUNT_BITS-1:0] fill;
  logic [COUNT_BITS-1:0] reserved;
  logic                  pop;
  logic [COUNT_BITS-1:0] write_index;

  assign incoming = '{data1: beat_data1, data0: beat_data0, quad1: beat_quad1, quad0: beat_quad0,
                      valid1: beat_valid1, last: beat_last};

  assign lane_valid = (fill != '0) && reset_n;
  assign pop = lane_valid && lane_ready;
  assign warp_issued = pop && entry[0].last;

  // Reserve a slot per planned beat, freed when the beat leaves
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(beat_reserve) - COUNT_BITS'(pop);
    end
  end

  assign beat_slot_free = reserved < COUNT_BITS'(DEPTH);

  // Shift out at the head so the lane port is driven by flops
  assign write_index = fill - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (beat_write && (write_index == COUNT_BITS'(i))) begin
        entry[i] <= incoming;
      end else if (pop && (i < DEPTH - 1)) begin
        entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill <= '0;
    end else begin
      fill <= fill + COUNT_BITS'(beat_write) - COUNT_BITS'(pop);
    end
  end

  assign lane_data = {entry[0].data1, entry[0].data0};
  assign lane_quad0 = entry[0].quad0;
  assign lane_quad1 = entry[0].quad1;
  assign lane_quad_valid = {entry[0].valid1, 1'b1};
  assign lane_last = entry[0].last;

  // Check the slot accounting
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (fill <= reserved);
      assert (!(beat_write && write_index >= COUNT_BITS'(DEPTH)));
    end
  end

endmodule

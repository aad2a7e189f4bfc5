// Slice quad queue

module pwp_slice_queue
  import pwp_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        active,

  input  logic [1:0]                  quad_valid,
  input  logic [QUAD_BITS-1:0]        quad_word0,
  input  logic [QUAD_BITS-1:0]        quad_word1,
  input  logic                        quad_eob,
  input  logic                        quad_eob_parity,

  input  logic                        dequeue,
  output logic                        head_valid,
  output logic [QUEUE_ENTRY_BITS-1:0] head_entry,
  output logic                        credit_q
);

  localparam int DEPTH = QUAD_QUEUE_DEPTH;
  localparam int PB = QUEUE_POINTER_BITS;

  logic [QUEUE_ENTRY_BITS-1:0] entries_q [DEPTH];
  logic [PB-1:0]               read_pointer_q;
  logic [PB-1:0]               write_pointer_q;
  logic [PB-1:0]               write_pointer_next;
  logic [PB-1:0]               fill_q;

  logic [1:0]                  lane_valid;
  logic                        token_valid;
  logic                        first_valid;
  logic                        second_valid;
  logic [QUEUE_ENTRY_BITS-1:0] first_entry;
  logic [QUEUE_ENTRY_BITS-1:0] second_entry;
  logic                        pop;

  // Step a pointer with wrap
  function automatic logic [PB-1:0] step(input logic [PB-1:0] pointer);
    return (pointer == PB'(DEPTH - 1)) ? '0 : pointer + PB'(1);
  endfunction

  // Accept entries only while active
  assign lane_valid = active ? quad_valid : 2'b00;
  assign token_valid = active && quad_eob;
  assign pop = active && dequeue;

  // Pack the lanes, lane 0 first
  assign first_valid = |lane_valid || token_valid;
  assign second_valid = &lane_valid;
  assign second_entry = {1'b0, quad_word1};
  assign write_pointer_next = step(write_pointer_q);

  always_comb begin
    if (token_valid) begin
      first_entry = '0;
      first_entry[QUEUE_ENTRY_BITS-1] = 1'b1;
      first_entry[QUAD_PARITY_BIT] = quad_eob_parity;
    end else if (lane_valid[0]) begin
      first_entry = {1'b0, quad_word0};
    end else begin
      first_entry = {1'b0, quad_word1};
    end
  end

  // Write up to two entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (first_valid && write_pointer_q == PB'(i)) begin
        entries_q[i] <= first_entry;
      end else if (second_valid && write_pointer_next == PB'(i)) begin
        entries_q[i] <= second_entry;
      end
    end
  end

  // Move the pointers and the fill level
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      fill_q <= '0;
      credit_q <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer_q <= step(read_pointer_q);
      end
      if (second_valid) begin
        write_pointer_q <= step(write_pointer_next);
      end else if (first_valid) begin
        write_pointer_q <= write_pointer_next;
      end
      fill_q <= fill_q + PB'(first_valid) + PB'(second_valid) - PB'(pop);
      credit_q <= pop;
    end
  end

  // Present the head
  assign head_valid = fill_q != '0;
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer_q == PB'(i)) begin
        head_entry = entries_q[i];
      end
    end
  end

endmodule

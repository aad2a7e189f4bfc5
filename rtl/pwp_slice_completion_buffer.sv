// Completion buffer of one scoreboard bank

module pwp_slice_completion_buffer (
  input  logic       clk,
  input  logic       reset,

  // Completion in
  input  logic       push,
  input  logic [5:0] push_address,
  input  logic [1:0] push_field,
  input  logic [3:0] push_mask,

  // Oldest decrement out
  input  logic       pop,
  output logic       head_valid,
  output logic [5:0] head_address,
  output logic [1:0] head_field,
  output logic [3:0] head_mask,
  output logic       full,

  // Held quad against the buffered decrements
  input  logic [5:0] held_address,
  input  logic [1:0] held_field,
  input  logic [3:0] held_mask,
  output logic       held_match
);

  localparam int DEPTH = 6;

  logic [DEPTH-1:0] valid_q;
  logic [5:0]       address_q [DEPTH];
  logic [1:0]       field_q [DEPTH];
  logic [3:0]       mask_q [DEPTH];
  logic [2:0]       read_pointer_q;
  logic [2:0]       write_pointer_q;
  logic [DEPTH-1:0] entry_match;

  // Step a pointer with wrap
  function automatic logic [2:0] step(input logic [2:0] pointer);
    return (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // Present the oldest entry. Every pointer access decodes the places one by one, so that the pointer values past the
  // last place select nothing in the RTL as in the netlist.
  always_comb begin
    head_valid = 1'b0;
    head_address = '0;
    head_field = '0;
    head_mask = '0;
    full = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer_q == 3'(i)) begin
        head_valid = valid_q[i];
        head_address = address_q[i];
        head_field = field_q[i];
        head_mask = mask_q[i];
      end
      if (write_pointer_q == 3'(i)) begin
        full = valid_q[i];
      end
    end
  end

  // Move the pointers. A push into a full buffer takes the place that the pop of the same cycle frees.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      read_pointer_q <= '0;
      write_pointer_q <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_pointer_q == 3'(i)) begin
          valid_q[i] <= 1'b1;
        end else if (pop && read_pointer_q == 3'(i)) begin
          valid_q[i] <= 1'b0;
        end
      end
      if (pop) begin
        read_pointer_q <= step(read_pointer_q);
      end
      if (push) begin
        write_pointer_q <= step(write_pointer_q);
      end
    end
  end

  // Write the entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_pointer_q == 3'(i)) begin
        address_q[i] <= push_address;
        field_q[i] <= push_field;
        mask_q[i] <= push_mask;
      end
    end
  end

  // Find a buffered decrement on a pixel of the held quad
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_match[i] = valid_q[i] && address_q[i] == held_address && field_q[i] == held_field && |(mask_q[i] & held_mask);
    end
  end

  assign held_match = |entry_match;

endmodule

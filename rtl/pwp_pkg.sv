// Packer package

package pwp_pkg;

  // Sizing
  localparam int QUAD_QUEUE_DEPTH = 48;
  localparam int NUM_SLICES = 8;
  localparam int STAGE_SLOTS = 64;

  // Reset values of configuration
  localparam logic [3:0] TBUF_CREDITS_RESET = 4'd8;
  localparam logic [15:0] IDLE_TIMEOUT_RESET = 16'd256;

  // Quad word fields
  localparam int QUAD_BITS = 33;
  localparam int QUAD_X_LSB = 0;
  localparam int QUAD_Y_LSB = 6;
  localparam int QUAD_MASK_LSB = 12;
  localparam int QUAD_PRIM_LSB = 16;
  localparam int QUAD_PARITY_BIT = 32;

  // Slice widths
  localparam int QUAD_INDEX_BITS = 9;
  localparam int SLOT_BITS = 6;
  localparam int QUEUE_ENTRY_BITS = QUAD_BITS + 1;

  // Queue pointers and fill level are six bits for every depth from 16 to 48
  localparam int QUEUE_POINTER_BITS = 6;

  // Lowest set bit of a slot vector
  function automatic logic [SLOT_BITS-1:0] lowest_slot(input logic [STAGE_SLOTS-1:0] slots);
    logic [SLOT_BITS-1:0] slot;
    slot = '0;
    for (int i = STAGE_SLOTS - 1; i >= 0; i--) begin
      if (slots[i]) begin
        slot = SLOT_BITS'(i);
      end
    end
    return slot;
  endfunction

endpackage

// Packer package

package pwp_pkg;

  // Sizing
  localparam int QUAD_QUEUE_DEPTH = 32;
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

endpackage

// Packer testbench package

`timescale 1ns/1ps

package pwp_tb_pkg;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_IDLE_TIMEOUT = 8'h04;
  localparam logic [7:0] REG_TBUF_CREDITS = 8'h08;
  localparam logic [7:0] REG_ERROR = 8'h0C;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_QUAD_COUNT = 8'h14;
  localparam logic [7:0] REG_WARP_COUNT = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h5057_0100;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Timing rules
  localparam int CORE_RESET_CYCLES = 128;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int CLEAR_CYCLES = 64;
  localparam int LATENCY_LIMIT = 10;
  localparam int RESPONSE_LATENCY_MAX = 64;

  // Case record types
  localparam logic [7:0] REC_CONFIG = 8'h01;
  localparam logic [7:0] REC_TRANSFER = 8'h02;
  localparam logic [7:0] REC_HOLD = 8'h03;
  localparam logic [7:0] REC_WAIT = 8'h04;
  localparam logic [7:0] REC_DRAIN = 8'h05;
  localparam logic [7:0] REC_BOGUS = 8'h06;
  localparam logic [7:0] REC_EXPECT_ERROR = 8'h07;
  localparam logic [7:0] REC_EXPECT_QUAD = 8'h08;
  localparam logic [7:0] REC_AXI_WRITE = 8'h09;
  localparam logic [7:0] REC_AXI_READ = 8'h0A;
  localparam logic [7:0] REC_AXI_SAME = 8'h0B;
  localparam logic [7:0] REC_CORE_RESET = 8'h0C;
  localparam logic [7:0] REC_EXPECT_COUNT = 8'h0D;
  localparam logic [7:0] REC_END = 8'hFF;

  // Mix 64 bits (splitmix64 finalizer)
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Quad address fields
  function automatic int slice_of(logic [32:0] word);
    return {word[6], word[1:0]};
  endfunction

  function automatic logic [8:0] index_of(logic [32:0] word);
    return {word[11:7], word[5:2]};
  endfunction

  // Tile-buffer contents at start
  function automatic logic [63:0] initial_color(int parity, int slice, int index, int pixel);
    return mix64(64'h7469_6C65_0000_0000 ^ (64'(parity) << 24) ^ (64'(slice) << 16) ^ (64'(index) << 4) ^ 64'(pixel));
  endfunction

  // Shader result, a blend of the destination color with the quad
  function automatic logic [63:0] blend_color(logic [63:0] destination, logic [32:0] word, int pixel);
    return mix64(destination ^ (64'(word) << 8) ^ (64'(pixel) << 60) ^ 64'h626C_656E_6400_0000);
  endfunction

  // Pixels the shader discards
  function automatic logic [3:0] discard_mask(logic [32:0] word, int pixel_percent, int quad_percent);
    logic [3:0] mask;
    if (int'(mix64(64'(word) ^ 64'h7175_6164_0000_0000) % 100) < quad_percent) begin
      return 4'hF;
    end
    for (int p = 0; p < 4; p++) begin
      mask[p] = int'(mix64(64'(word) ^ (64'(p) << 40) ^ 64'h7069_7865_6C00_0000) % 100) < pixel_percent;
    end
    return mask;
  endfunction

  // Build a rasterizer quad word
  function automatic logic [31:0] make_quad(int x, int y, logic [3:0] mask, int primitive_tag);
    return {16'(primitive_tag), mask, 6'(y), 6'(x)};
  endfunction

endpackage

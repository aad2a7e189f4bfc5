// Shader lane-port model

`timescale 1ns/1ps

module pwp_tb_shader
  import pwp_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Configuration
  input  int            ready_percent,
  input  int            latency_min,
  input  int            latency_max,
  input  int            discard_pixel_percent,
  input  int            discard_quad_percent,
  input  logic          hold,
  input  logic [63:0]   seed,

  // Lane port
  input  logic          lane_valid,
  output logic          lane_ready,
  input  logic [511:0]  lane_data,
  input  logic [32:0]   lane_quad0,
  input  logic [32:0]   lane_quad1,
  input  logic [1:0]    lane_quad_valid,
  input  logic          lane_last,

  // Tile-buffer writes, one port per bank
  output logic [7:0]    write_valid,
  output logic [71:0]   write_quad,
  output logic [31:0]   write_mask,
  output logic [31:0]   write_enable,
  output logic [7:0]    write_parity,
  output logic [2047:0] write_data
);

  typedef struct {
    longint       due;
    logic [8:0]   quad;
    logic [3:0]   mask;
    logic [3:0]   enable;
    logic         parity;
    logic [255:0] data;
    bit           bogus;
    bit           released;
  } write_t;

  write_t pending [8][$];
  logic [63:0] random_state;
  longint cycle;
  bit seeded;

  initial begin
    lane_ready = 0;
    write_valid = 0;
    write_quad = 0;
    write_mask = 0;
    write_enable = 0;
    write_parity = 0;
    write_data = 0;
    cycle = 0;
    seeded = 0;
  end

  // Private random stream
  function automatic logic [31:0] next_random();
    random_state = mix64(random_state);
    return random_state[63:32];
  endfunction

  function automatic int random_between(int low, int high);
    logic [31:0] value;
    value = next_random();
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    logic [31:0] value;
    value = next_random();
    return int'(value % 100) < percent;
  endfunction

  // Queue a completion that follows no delivered quad
  task automatic inject_bogus(int slice, logic [8:0] quad, logic [3:0] mask, logic parity);
    write_t entry;
    entry.due = cycle;
    entry.quad = quad;
    entry.mask = mask;
    entry.enable = 0;
    entry.parity = parity;
    entry.data = 0;
    entry.bogus = 1;
    entry.released = 0;
    pending[slice].push_back(entry);
  endtask

  // Let the writes of one quad through while the others are held
  function automatic int release_write(int slice, logic [8:0] quad);
    int count;
    count = 0;
    for (int i = 0; i < pending[slice].size(); i++) begin
      if (pending[slice][i].quad == quad && !pending[slice][i].released) begin
        pending[slice][i].released = 1;
        count++;
      end
    end
    return count;
  endfunction

  // Writes of one quad still to come
  function automatic int writes_of(int slice, logic [8:0] quad);
    int count;
    count = 0;
    for (int i = 0; i < pending[slice].size(); i++) begin
      count += pending[slice][i].quad == quad;
    end
    return count;
  endfunction

  function automatic int pending_writes();
    int total;
    total = 0;
    for (int s = 0; s < 8; s++) begin
      total += pending[s].size();
    end
    return total;
  endfunction

  // Shade one delivered quad
  function automatic write_t shade(logic [32:0] word, logic [255:0] colors, longint due);
    write_t entry;
    logic [3:0] discards;
    discards = discard_mask(word, discard_pixel_percent, discard_quad_percent);
    entry.due = due;
    entry.quad = index_of(word);
    entry.mask = word[15:12];
    entry.enable = word[15:12] & ~discards;
    entry.parity = word[32];
    entry.bogus = 0;
    entry.released = 0;
    for (int p = 0; p < 4; p++) begin
      entry.data[64*p +: 64] = blend_color(colors[64*p +: 64], word, p);
    end
    return entry;
  endfunction

  always @(posedge clk) begin
    int chosen;

    if (!seeded) begin
      random_state = seed ^ 64'h7368_6164_6572_0000;
      seeded = 1;
    end
    cycle <= cycle + 1;
    write_valid <= 0;

    if (!rst_n) begin
      // Cancel accepted warps and their queued writes
      lane_ready <= 0;
      for (int s = 0; s < 8; s++) begin
        pending[s].delete();
      end
    end else begin
      // Take a beat
      if (lane_valid && lane_ready) begin
        longint due;
        due = cycle + longint'(random_between(latency_min, latency_max));
        if (lane_quad_valid[0]) begin
          pending[slice_of(lane_quad0)].push_back(shade(lane_quad0, lane_data[255:0], due));
        end
        if (lane_quad_valid[1]) begin
          due = cycle + longint'(random_between(latency_min, latency_max));
          pending[slice_of(lane_quad1)].push_back(shade(lane_quad1, lane_data[511:256], due));
        end
      end
      lane_ready <= random_chance(ready_percent);

      // Write back one quad per bank, earliest due first among those not held
      for (int s = 0; s < 8; s++) begin
        chosen = -1;
        for (int i = 0; i < pending[s].size(); i++) begin
          if (pending[s][i].due <= cycle && (!hold || pending[s][i].bogus || pending[s][i].released)
              && (chosen < 0 || pending[s][i].due < pending[s][chosen].due)) begin
            chosen = i;
          end
        end
        if (chosen >= 0) begin
          write_valid[s] <= 1;
          write_quad[9*s +: 9] <= pending[s][chosen].quad;
          write_mask[4*s +: 4] <= pending[s][chosen].mask;
          write_enable[4*s +: 4] <= pending[s][chosen].enable;
          write_parity[s] <= pending[s][chosen].parity;
          write_data[256*s +: 256] <= pending[s][chosen].data;
          pending[s].delete(chosen);
        end
      end
    end
  end

endmodule

// Warp packer

module pwp_top_packer
  import pwp_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       check_enable,

  // Registered slice reports
  input  logic [NUM_SLICES-1:0]      ready_reg,
  input  logic [NUM_SLICES-1:0]      ready_parity_reg,
  input  logic [NUM_SLICES-1:0]      eob_reg,
  input  logic [NUM_SLICES-1:0]      eob_parity_reg,
  input  logic [NUM_SLICES-1:0]      blocked_reg,

  // Idle timeout
  input  logic                       quad_arrived,
  input  logic [15:0]                idle_timeout,

  // Slice pack ports
  output logic [NUM_SLICES-1:0]      pack_req,
  output logic [NUM_SLICES-1:0]      pack_req_parity,
  input  logic [NUM_SLICES-1:0]      pack_rsp_valid,
  input  logic [33*NUM_SLICES-1:0]   pack_rsp_quad,
  input  logic [256*NUM_SLICES-1:0]  pack_rsp_data,

  // Beat slots in the lane stage
  input  logic                       beat_slot_free,
  output logic                       beat_reserve,

  // Beat to the lane stage
  output logic                       beat_write,
  output logic [32:0]                beat_quad0,
  output logic [32:0]                beat_quad1,
  output logic [255:0]               beat_data0,
  output logic [255:0]               beat_data1,
  output logic                       beat_valid1,
  output logic                       beat_last,

  // Bin progress
  output logic [1:0]                 taken_count,
  output logic                       taken_parity,
  output logic                       bin_closed,
  output logic                       bin_closed_parity
);

  // Cycles from the slice's pack_req pin to its pack_rsp_valid pin
  localparam int SLICE_PACK_LATENCY = 3;

  localparam int COUNT_BITS = $clog2(STAGE_SLOTS + 1);
  localparam int TOTAL_BITS = $clog2(STAGE_SLOTS * NUM_SLICES + 1);

  typedef struct packed {
    logic       take0;
    logic [2:0] slice0;
    logic       take1;
    logic [2:0] slice1;
    logic       commit;
    logic       last;
  } command_t;

  logic [COUNT_BITS-1:0] ready_count [NUM_SLICES][2];
  logic [TOTAL_BITS-1:0] ready_total [2];
  logic [3:0]            arrived [2];
  logic [NUM_SLICES-1:0] eob_seen [2];
  logic                  serve_parity;
  logic [2:0]            round_robin;
  logic [1:0]            beat_index;
  logic                  half_open;
  logic [15:0]           idle_cycles;
  logic                  timeout;

  logic [NUM_SLICES-1:0] has_ready;
  logic [NUM_SLICES-1:0] rotated;
  logic [NUM_SLICES-1:0] rotated_rest;
  logic [2:0]            first_offset;
  logic [2:0]            second_offset;
  logic                  found_one;
  logic                  found_two;
  logic [2:0]            first_slice;
  logic [2:0]            second_slice;
  logic [TOTAL_BITS-1:0] total;
  logic                  bin_done;
  logic                  end_allowed;
  logic                  warp_full;
  command_t              plan;
  logic                  half_start;
  logic                  close;
  logic [NUM_SLICES-1:0] request;

  command_t              command [SLICE_PACK_LATENCY+1];
  logic [32:0]           select_quad0;
  logic [32:0]           select_quad1;
  logic [255:0]          select_data0;
  logic [255:0]          select_data1;

  // Find the lowest set bit
  function automatic logic [2:0] lowest(input logic [NUM_SLICES-1:0] bits);
    logic [2:0] index;
    index = '0;
    for (int i = NUM_SLICES - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // Pick two slices with ready quads of the serving bin, round robin
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      has_ready[s] = ready_count[s][serve_parity] != '0;
    end
    for (int i = 0; i < NUM_SLICES; i++) begin
      rotated[i] = has_ready[3'(round_robin + 3'(i))];
    end
    first_offset = lowest(rotated);
    found_one = |rotated;
    rotated_rest = rotated & ~(NUM_SLICES'(1) << first_offset);
    second_offset = lowest(rotated_rest);
    found_two = |rotated_rest;
    first_slice = round_robin + first_offset;
    second_slice = round_robin + second_offset;
  end

  assign total = ready_total[serve_parity];
  assign bin_done = &eob_seen[serve_parity];
  assign end_allowed = bin_done || (|blocked_reg) || timeout;
  assign warp_full = beat_index == 2'd3;

  // Plan the requests of one beat
  // A beat that leaves the ready pool empty is sent only as the last of its warp, when the bin
  // is done, a head is blocked or the timeout expired. Otherwise it waits for more quads, so
  // every warp that is started has a quad left to continue it.
  always_comb begin
    plan = '0;
    half_start = 1'b0;
    close = 1'b0;
    if (!half_open) begin
      if (found_two) begin
        if (beat_slot_free && (total > TOTAL_BITS'(2) || warp_full || end_allowed)) begin
          plan.take0 = 1'b1;
          plan.slice0 = first_slice;
          plan.take1 = 1'b1;
          plan.slice1 = second_slice;
          plan.commit = 1'b1;
          plan.last = warp_full || (total == TOTAL_BITS'(2));
          close = bin_done && (total == TOTAL_BITS'(2));
        end
      end else if (found_one) begin
        if (total >= TOTAL_BITS'(2)) begin
          plan.take0 = 1'b1;
          plan.slice0 = first_slice;
          half_start = 1'b1;
        end else if (beat_slot_free && end_allowed) begin
          plan.take0 = 1'b1;
          plan.slice0 = first_slice;
          plan.commit = 1'b1;
          plan.last = 1'b1;
          close = bin_done;
        end
      end else begin
        close = bin_done;
      end
    end else if (found_one) begin
      if (beat_slot_free && (total > TOTAL_BITS'(1) || warp_full || end_allowed)) begin
        plan.take1 = 1'b1;
        plan.slice1 = first_slice;
        plan.commit = 1'b1;
        plan.last = warp_full || (total == TOTAL_BITS'(1));
        close = bin_done && (total == TOTAL_BITS'(1));
      end
    end
  end

  assign beat_reserve = plan.commit;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      request[s] = (plan.take0 && (plan.slice0 == 3'(s))) || (plan.take1 && (plan.slice1 == 3'(s)));
    end
  end

  // Advance the warp, the round robin and the serving bin
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      serve_parity <= 1'b0;
      round_robin <= 3'd0;
      beat_index <= 2'd0;
      half_open <= 1'b0;
    end else begin
      if (close) begin
        serve_parity <= !serve_parity;
      end
      if (plan.take1) begin
        round_robin <= plan.slice1 + 3'd1;
      end else if (plan.take0) begin
        round_robin <= plan.slice0 + 3'd1;
      end
      if (plan.commit) begin
        beat_index <= plan.last ? 2'd0 : beat_index + 2'd1;
      end
      if (half_start) begin
        half_open <= 1'b1;
      end else if (plan.commit) begin
        half_open <= 1'b0;
      end
    end
  end

  // Count ready quads per slice and parity
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int p = 0; p < 2; p++) begin
        if (!reset_n) begin
          ready_count[s][p] <= '0;
        end else begin
          ready_count[s][p] <= ready_count[s][p]
                               + COUNT_BITS'(ready_reg[s] && (ready_parity_reg[s] == 1'(p)))
                               - COUNT_BITS'(request[s] && (serve_parity == 1'(p)));
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      arrived[p] = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        arrived[p] = arrived[p] + 4'(ready_reg[s] && (ready_parity_reg[s] == 1'(p)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!reset_n) begin
        ready_total[p] <= '0;
      end else begin
        ready_total[p] <= ready_total[p]
                          + TOTAL_BITS'(arrived[p])
                          - ((serve_parity == 1'(p)) ? TOTAL_BITS'(plan.take0) + TOTAL_BITS'(plan.take1) : '0);
      end
    end
  end

  // Collect end-of-bin reports, cleared when the bin closes
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!reset_n) begin
        eob_seen[p] <= '0;
      end else if (close && (serve_parity == 1'(p))) begin
        eob_seen[p] <= '0;
      end else begin
        eob_seen[p] <= eob_seen[p] | (eob_reg & ~(eob_parity_reg ^ {NUM_SLICES{1'(p)}}));
      end
    end
  end

  // Count idle cycles since the last new quad
  always_ff @(posedge clk) begin
    if (!reset_n || quad_arrived || (|ready_reg)) begin
      idle_cycles <= '0;
    end else if (idle_cycles != '1) begin
      idle_cycles <= idle_cycles + 16'd1;
    end
  end

  assign timeout = (idle_timeout != '0) && (idle_cycles >= idle_timeout);

  // Register the requests and delay the command to the response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pack_req <= '0;
      taken_count <= 2'd0;
      bin_closed <= 1'b0;
      for (int i = 0; i <= SLICE_PACK_LATENCY; i++) begin
        command[i] <= '0;
      end
    end else begin
      pack_req <= request;
      taken_count <= 2'(plan.take0) + 2'(plan.take1);
      bin_closed <= close;
      command[0] <= plan;
      for (int i = 1; i <= SLICE_PACK_LATENCY; i++) begin
        command[i] <= command[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pack_req_parity <= {NUM_SLICES{serve_parity}};
    taken_parity <= serve_parity;
    bin_closed_parity <= serve_parity;
  end

  // Select two of the eight responses
  assign select_quad0 = pack_rsp_quad[33*command[SLICE_PACK_LATENCY].slice0 +: 33];
  assign select_data0 = pack_rsp_data[256*command[SLICE_PACK_LATENCY].slice0 +: 256];
  assign select_quad1 = pack_rsp_quad[33*command[SLICE_PACK_LATENCY].slice1 +: 33];
  assign select_data1 = pack_rsp_data[256*command[SLICE_PACK_LATENCY].slice1 +: 256];

  // Register the selected quads before the lane stage
  // The wire from a slice's output flop and the select take the whole cycle. Lane 0 loads only
  // with a quad of its own, so it also holds the first half of a beat that takes two cycles.
  always_ff @(posedge clk) begin
    if (command[SLICE_PACK_LATENCY].take0) begin
      beat_quad0 <= select_quad0;
      beat_data0 <= select_data0;
    end
    beat_quad1 <= select_quad1;
    beat_data1 <= select_data1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_write <= 1'b0;
    end else begin
      beat_write <= command[SLICE_PACK_LATENCY].commit;
    end
  end

  always_ff @(posedge clk) begin
    beat_valid1 <= command[SLICE_PACK_LATENCY].take1;
    beat_last <= command[SLICE_PACK_LATENCY].last;
  end

  // Check the response timing and the pool
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!command[SLICE_PACK_LATENCY].take0 || pack_rsp_valid[command[SLICE_PACK_LATENCY].slice0]);
      assert (!command[SLICE_PACK_LATENCY].take1 || pack_rsp_valid[command[SLICE_PACK_LATENCY].slice1]);
      assert (!(close && (half_open || beat_index != 2'd0) && !plan.commit));
      assert (!(half_open && total == '0));
    end
  end

endmodule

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

  logic [COUNT_BITS-1:0]   ready_count [NUM_SLICES][2];
  logic [NUM_SLICES-1:0]   has_ready;
  logic [TOTAL_BITS-1:0]   ready_pool [2];
  logic [1:0]              pending [2];
  logic                    option_one [2][3];
  logic                    option_two [2][3];
  logic                    option_many [2][3];
  logic                    serve_one;
  logic                    serve_two;
  logic                    serve_many;
  logic [3:0]              arrived [2];
  logic [3:0]              arrived_next [2];
  logic [NUM_SLICES-1:0]   ready_late;
  logic [NUM_SLICES-1:0]   ready_parity_late;
  logic [NUM_SLICES-1:0]   eob_late;
  logic [NUM_SLICES-1:0]   eob_parity_late;
  logic [NUM_SLICES-1:0]   serve_seen;
  logic [NUM_SLICES-1:0]   other_seen;
  logic [NUM_SLICES-1:0]   serve_eob;
  logic [NUM_SLICES-1:0]   other_eob;
  logic                    bin_done;
  logic                    serve_parity;
  logic [NUM_SLICES-1:0]   priority_mask;
  logic [1:0]              beat_index;
  logic                    half_open;
  logic [15:0]             idle_cycles;
  logic [15:0]             idle_cycles_plus;
  logic                    idle_clear;
  logic                    timeout;

  logic [2*NUM_SLICES-1:0] order;
  logic [2*NUM_SLICES-1:0] first_order;
  logic [2*NUM_SLICES-1:0] second_order;
  logic [NUM_SLICES-1:0]   first_grant;
  logic [NUM_SLICES-1:0]   second_grant;
  logic [NUM_SLICES-1:0]   last_grant;
  logic                    found_one;
  logic                    found_two;
  logic                    end_allowed;
  logic                    warp_full;
  logic                    take_first;
  logic                    take_second;
  logic [1:0]              taken;
  logic                    commit;
  logic                    last;
  logic                    half_start;
  logic                    arrival [NUM_SLICES][2];
  logic                    left [NUM_SLICES][2];
  logic                    several [NUM_SLICES][2];
  logic                    some [NUM_SLICES][2];
  logic                    serve_arrival [NUM_SLICES];
  logic                    other_arrival [NUM_SLICES];
  logic                    serve_several [NUM_SLICES];
  logic                    other_some [NUM_SLICES];
  logic                    close;
  command_t                plan;
  logic [NUM_SLICES-1:0]   request;

  command_t                command [SLICE_PACK_LATENCY+1];
  logic [32:0]             select_quad0;
  logic [32:0]             select_quad1;
  logic [255:0]            select_data0;
  logic [255:0]            select_data1;

  // Encode a one-hot slice vector
  function automatic logic [2:0] slice_index(input logic [NUM_SLICES-1:0] grant);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < NUM_SLICES; i++) begin
      index = index | (grant[i] ? 3'(i) : 3'd0);
    end
    return index;
  endfunction

  // Compare two 16-bit values in four steps of halving groups
  function automatic logic at_least(input logic [15:0] value, input logic [15:0] limit);
    logic [15:0] greater;
    logic [15:0] equal;
    greater = value & ~limit;
    equal = ~(value ^ limit);
    for (int step = 0; step < 4; step++) begin
      for (int group = 0; group < (8 >> step); group++) begin
        greater[group] = greater[2*group+1] || (equal[2*group+1] && greater[2*group]);
        equal[group] = equal[2*group+1] && equal[2*group];
      end
    end
    return greater[0] || equal[0];
  endfunction

  // Pick two slices with ready quads of the serving bin, round robin
  // The flags of the serving bin and the pointer mask are kept in registers so that this cycle
  // starts from flops and holds no count compare or rotation. The order vector lists the slices
  // at or above the pointer first, then the ones below it, so its two lowest set bits are the
  // round-robin picks.
  assign order = {has_ready & ~priority_mask, has_ready & priority_mask};

  // Count the set bits below each position of the order, up to two, in four prefix steps
  always_comb begin
    logic [2*NUM_SLICES-1:0] any_set [5];
    logic [2*NUM_SLICES-1:0] two_set [5];
    any_set[0] = order;
    two_set[0] = '0;
    for (int step = 0; step < 4; step++) begin
      for (int i = 0; i < 2 * NUM_SLICES; i++) begin
        if (i >= (1 << step)) begin
          any_set[step+1][i] = any_set[step][i] || any_set[step][i-(1<<step)];
          two_set[step+1][i] = two_set[step][i] || two_set[step][i-(1<<step)]
                               || (any_set[step][i] && any_set[step][i-(1<<step)]);
        end else begin
          any_set[step+1][i] = any_set[step][i];
          two_set[step+1][i] = two_set[step][i];
        end
      end
    end
    first_order[0] = order[0];
    second_order[0] = 1'b0;
    for (int i = 1; i < 2 * NUM_SLICES; i++) begin
      first_order[i] = order[i] && !any_set[4][i-1];
      second_order[i] = order[i] && any_set[4][i-1] && !two_set[4][i-1];
    end
    found_two = two_set[4][2*NUM_SLICES-1];
  end

  assign found_one = |has_ready;
  assign first_grant = first_order[NUM_SLICES-1:0] | first_order[2*NUM_SLICES-1:NUM_SLICES];
  assign second_grant = second_order[NUM_SLICES-1:0] | second_order[2*NUM_SLICES-1:NUM_SLICES];

  assign end_allowed = bin_done || (|blocked_reg) || timeout;
  assign warp_full = beat_index == 2'd3;

  // Plan the requests of one beat
  // A beat that leaves the ready pool empty is sent only as the last of its warp, when the bin
  // is done, a head is blocked or the timeout expired. Otherwise it waits for more quads, so
  // every warp that is started has a quad left to continue it. A beat that takes two cycles
  // puts its second quad in lane 1, so the first pick then goes to lane 1.
  always_comb begin
    take_first = 1'b0;
    take_second = 1'b0;
    commit = 1'b0;
    last = 1'b0;
    half_start = 1'b0;
    if (!half_open) begin
      if (found_two) begin
        if (beat_slot_free && (serve_many || warp_full || end_allowed)) begin
          take_first = 1'b1;
          take_second = 1'b1;
          commit = 1'b1;
          last = warp_full || serve_two;
        end
      end else if (found_one) begin
        if (serve_two || serve_many) begin
          take_first = 1'b1;
          half_start = 1'b1;
        end else if (beat_slot_free && end_allowed) begin
          take_first = 1'b1;
          commit = 1'b1;
          last = 1'b1;
        end
      end
    end else if (found_one) begin
      if (beat_slot_free && (serve_two || serve_many || warp_full || end_allowed)) begin
        take_first = 1'b1;
        commit = 1'b1;
        last = warp_full || serve_one;
      end
    end
  end

  // Close the bin with its last ready quads, or at once when none are left
  // This is the plan's condition reduced with the totals that the flags give, so that the close
  // starts early. A done bin with one or two quads left takes them in its last beat.
  assign close = bin_done && ((!half_open && !found_one)
                              || (beat_slot_free && (serve_one || (!half_open && serve_two && found_two))));

  assign beat_reserve = commit;
  assign request = (take_first ? first_grant : '0) | (take_second ? second_grant : '0);
  assign last_grant = take_second ? second_grant : first_grant;
  assign taken = take_second ? 2'd2 : 2'(take_first);

  always_comb begin
    plan = '0;
    plan.take0 = take_first && !half_open;
    plan.take1 = take_second || (take_first && half_open);
    plan.slice0 = plan.take0 ? slice_index(first_grant) : 3'd0;
    plan.slice1 = take_second ? slice_index(second_grant) : plan.take1 ? slice_index(first_grant) : 3'd0;
    plan.commit = commit;
    plan.last = last;
  end

  // Advance the warp, the round robin and the serving bin
  // The pointer mask keeps the slices above the last one served.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      serve_parity <= 1'b0;
      priority_mask <= '1;
      beat_index <= 2'd0;
      half_open <= 1'b0;
    end else begin
      if (close) begin
        serve_parity <= !serve_parity;
      end
      if (take_first) begin
        for (int i = 0; i < NUM_SLICES; i++) begin
          priority_mask[i] <= 3'(i) > slice_index(last_grant);
        end
      end
      if (commit) begin
        beat_index <= last ? 2'd0 : beat_index + 2'd1;
      end
      if (half_start) begin
        half_open <= 1'b1;
      end else if (commit) begin
        half_open <= 1'b0;
      end
    end
  end

  // Delay the ready and end-of-bin reports to match the arrival count
  // The arrival count adds the captured ready pulses in the cycle after their capture, so the
  // per-slice counts and the end-of-bin flags take the same delay. A bin then never closes before
  // its last ready quad is counted, and no count holds a quad before the pool does.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_late <= '0;
      eob_late <= '0;
    end else begin
      ready_late <= ready_reg;
      eob_late <= eob_reg;
    end
  end

  always_ff @(posedge clk) begin
    ready_parity_late <= ready_parity_reg;
    eob_parity_late <= eob_parity_reg;
  end

  // Count ready quads per slice and parity
  // A request comes off its count one cycle late, from the request register, so the count holds
  // the quads requested in the last cycle and the request never feeds its adder. The nonzero
  // flags of the serving bin are set from the counts before the request is known, so that the
  // request only selects between precomputed values. A closing bin hands over the flags of the
  // other parity.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int p = 0; p < 2; p++) begin
        arrival[s][p] = ready_late[s] && (ready_parity_late[s] == 1'(p));
        left[s][p] = pack_req[s] && (pack_req_parity[s] == 1'(p));
        several[s][p] = ready_count[s][p] > (left[s][p] ? COUNT_BITS'(2) : COUNT_BITS'(1));
        some[s][p] = ready_count[s][p] > (left[s][p] ? COUNT_BITS'(1) : COUNT_BITS'(0));
      end
      serve_several[s] = several[s][serve_parity];
      other_some[s] = some[s][!serve_parity];
      serve_arrival[s] = arrival[s][serve_parity];
      other_arrival[s] = arrival[s][!serve_parity];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int p = 0; p < 2; p++) begin
        if (!reset_n) begin
          ready_count[s][p] <= '0;
        end else begin
          ready_count[s][p] <= ready_count[s][p] + COUNT_BITS'(arrival[s][p]) - COUNT_BITS'(left[s][p]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!reset_n) begin
        has_ready[s] <= 1'b0;
      end else if (close) begin
        has_ready[s] <= other_arrival[s] || other_some[s];
      end else begin
        has_ready[s] <= serve_arrival[s] || serve_several[s] || (has_ready[s] && !request[s]);
      end
    end
  end

  // Total the ready quads per parity
  // Keep the quads taken in the last cycle in the pool register and take them off in the next
  // cycle, so that the plan never feeds the wide adder. The flags of the serving bin need the pool
  // only below 8. They compare its low bits plus the arrivals with the quads to take off for zero,
  // one and two quads taken now, and the plan chooses one of them.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic       pool_small;
      logic [3:0] small_sum;
      pending[p] = (taken_parity == 1'(p)) ? taken_count : 2'd0;
      pool_small = ready_pool[p][TOTAL_BITS-1:3] == '0;
      small_sum = 4'(ready_pool[p][2:0]) + arrived[p];
      for (int k = 0; k < 3; k++) begin
        option_one[p][k] = pool_small && (small_sum == 4'(pending[p]) + 4'(k + 1));
        option_two[p][k] = pool_small && (small_sum == 4'(pending[p]) + 4'(k + 2));
        option_many[p][k] = !pool_small || (small_sum >= 4'(pending[p]) + 4'(k + 3));
      end
    end
  end

  // Count the registered ready pulses, in step with their delayed copies
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      arrived_next[p] = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        arrived_next[p] = arrived_next[p] + 4'(ready_reg[s] && (ready_parity_reg[s] == 1'(p)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!reset_n) begin
        arrived[p] <= '0;
      end else begin
        arrived[p] <= arrived_next[p];
      end
    end
  end

  // Add the low four bits for each count to take off, let the pending quads choose the sum, and
  // let its carry or borrow choose the upper bits
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [5:0]            low_option [3];
      logic [5:0]            low_sum;
      logic [TOTAL_BITS-5:0] high;
      for (int k = 0; k < 3; k++) begin
        low_option[k] = 6'(ready_pool[p][3:0]) + 6'(arrived[p]) - 6'(k);
      end
      low_sum = low_option[pending[p]];
      high = ready_pool[p][TOTAL_BITS-1:4];
      if (!reset_n) begin
        ready_pool[p] <= '0;
      end else if (low_sum[5]) begin
        ready_pool[p] <= {high - 1'b1, low_sum[3:0]};
      end else if (low_sum[4]) begin
        ready_pool[p] <= {high + 1'b1, low_sum[3:0]};
      end else begin
        ready_pool[p] <= {high, low_sum[3:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      serve_one <= 1'b0;
      serve_two <= 1'b0;
      serve_many <= 1'b0;
    end else if (close) begin
      serve_one <= option_one[!serve_parity][0];
      serve_two <= option_two[!serve_parity][0];
      serve_many <= option_many[!serve_parity][0];
    end else begin
      serve_one <= option_one[serve_parity][taken];
      serve_two <= option_two[serve_parity][taken];
      serve_many <= option_many[serve_parity][taken];
    end
  end

  // Collect end-of-bin reports, cleared when the bin closes
  // Keep them for the serving bin and the other one, so that the plan starts from a flop.
  assign serve_eob = eob_late & ~(eob_parity_late ^ {NUM_SLICES{serve_parity}});
  assign other_eob = eob_late & (eob_parity_late ^ {NUM_SLICES{serve_parity}});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      serve_seen <= '0;
      other_seen <= '0;
      bin_done <= 1'b0;
    end else if (close) begin
      serve_seen <= other_seen | other_eob;
      other_seen <= '0;
      bin_done <= &(other_seen | other_eob);
    end else begin
      serve_seen <= serve_seen | serve_eob;
      other_seen <= other_seen | other_eob;
      bin_done <= &(serve_seen | serve_eob);
    end
  end

  // Count idle cycles since the last new quad
  // Keep the count plus one in a register of its own, so that the count steps without an adder
  // and the timeout compare of the next count starts from flops. A new IDLE_TIMEOUT value
  // therefore acts one cycle after it is written.
  assign idle_clear = quad_arrived || (|ready_reg);

  always_ff @(posedge clk) begin
    if (!reset_n || idle_clear) begin
      idle_cycles <= '0;
      idle_cycles_plus <= 16'd1;
    end else if (idle_cycles != '1) begin
      idle_cycles <= idle_cycles_plus;
      idle_cycles_plus <= idle_cycles_plus + 16'd1;
    end
  end

  // Compare the next count with the limit one cycle ahead
  always_ff @(posedge clk) begin
    if (!reset_n || idle_clear) begin
      timeout <= 1'b0;
    end else if (idle_cycles == '1) begin
      timeout <= (idle_timeout != '0) && at_least(idle_cycles, idle_timeout);
    end else begin
      timeout <= (idle_timeout != '0) && at_least(idle_cycles_plus, idle_timeout);
    end
  end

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
      taken_count <= taken;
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
      for (int s = 0; s < NUM_SLICES; s++) begin
        response_follows_request: assert (!pack_rsp_valid[s]
          || (command[SLICE_PACK_LATENCY].take0 && command[SLICE_PACK_LATENCY].slice0 == 3'(s))
          || (command[SLICE_PACK_LATENCY].take1 && command[SLICE_PACK_LATENCY].slice1 == 3'(s)));
      end
      assert (!(close && (half_open || beat_index != 2'd0) && !commit));
      assert (!(half_open && ready_pool[serve_parity] == TOTAL_BITS'(pending[serve_parity])));
      assert (bin_done == &serve_seen);
      assert (idle_cycles_plus == idle_cycles + 16'd1);
      for (int p = 0; p < 2; p++) begin
        assert (arrived[p] == 4'($countones(ready_late & ~(ready_parity_late ^ {NUM_SLICES{1'(p)}}))));
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
        assert (has_ready[s] == some[s][serve_parity]);
      end
      assert (serve_one == (ready_pool[serve_parity] - TOTAL_BITS'(pending[serve_parity]) == TOTAL_BITS'(1)));
      assert (serve_two == (ready_pool[serve_parity] - TOTAL_BITS'(pending[serve_parity]) == TOTAL_BITS'(2)));
      assert (serve_many == (ready_pool[serve_parity] - TOTAL_BITS'(pending[serve_parity]) > TOTAL_BITS'(2)));
    end
  end

endmodule

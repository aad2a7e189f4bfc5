// Packer scoreboard and protocol checker

`timescale 1ns/1ps

module pwp_tb_check
  import pwp_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_axil_n,
  input  logic          test_mode,
  input  real           period_ns,

  // Bench settings
  input  int            discard_pixel_percent,
  input  int            discard_quad_percent,
  input  int            bank_capacity,
  input  logic          bogus_allowed,

  // Rasterizer
  input  logic [1:0]    rast_valid,
  input  logic [31:0]   rast_quad0,
  input  logic [31:0]   rast_quad1,
  input  logic          rast_eob,
  input  logic          rast_ready,

  // Tile buffer
  input  logic [7:0]    tbuf_req_valid,
  input  logic [71:0]   tbuf_req_quad,
  input  logic [47:0]   tbuf_req_tag,
  input  logic [7:0]    tbuf_req_parity,
  input  logic [7:0]    tbuf_req_credit,
  input  logic [7:0]    tbuf_rsp_valid,
  input  logic [47:0]   tbuf_rsp_tag,
  input  logic [2047:0] tbuf_rsp_data,
  input  logic [7:0]    tbuf_cpl_valid,
  input  logic [71:0]   tbuf_cpl_quad,
  input  logic [31:0]   tbuf_cpl_mask,
  input  logic [7:0]    tbuf_cpl_parity,

  // Lane port
  input  logic          lane_valid,
  input  logic          lane_ready,
  input  logic [511:0]  lane_data,
  input  logic [32:0]   lane_quad0,
  input  logic [32:0]   lane_quad1,
  input  logic [1:0]    lane_quad_valid,
  input  logic          lane_last,

  input  logic          clk_axil_out,

  output int            errors,
  output longint        cycle,
  output longint        accepted,
  output longint        delivered,
  output longint        completed,
  output longint        warps,
  output longint        outstanding,
  output int            latency_measured,
  output int            latency_worst,
  output int            bogus_seen,
  output int            open_bins_seen,
  output int            bin_now,
  output int            bin_now_quads
);

  // Cycle r+68 is sampled at the 69th edge after release
  localparam int READY_EDGE = CLEAR_CYCLES + 5;

  typedef struct {
    logic [32:0]  word;
    int           bin;
    longint       accept_cycle;
    logic [255:0] expected;
    logic [255:0] written;
    logic [3:0]   enable;
  } quad_t;

  // Images of the tile buffer: as written so far, and as program order leaves it
  logic [63:0] memory_image [0:1][0:7][0:511][0:3];
  logic [63:0] program_image [0:1][0:7][0:511][0:3];

  // Quad records
  quad_t quads [int];
  int next_seq;
  int waiting_request [8][$];
  int waiting_delivery [logic [32:0]][$];
  int waiting_completion [logic [16:0]][$];
  logic [255:0] reads [logic [12:0]][$];
  bit tag_busy [8][64];
  logic [9:0] tag_quad [8][64];
  int outstanding_requests [8];
  int staged [8];
  int pixel_busy [8][512][4];
  longint pixel_last_completion [8][512][4];

  // Bins
  int current_bin;
  int bin_accepted [int];
  int bin_delivered [int];
  int bin_completed [int];
  bit bin_closed [int];
  longint bin_last_completion [int];
  int oldest_bin;

  // Expected quads from a generated case
  logic [32:0] expect_word [$];
  logic [255:0] expect_colors [$];

  // Latency candidates
  int candidate [8];
  longint slice_last_completion [8];
  bit token_waiting [8];
  longint token_left [8];
  longint last_eob_cycle;

  // Lane port state
  int warp_beats;
  int warp_parity;
  bit lane_stalled;
  logic [511:0] stalled_data;
  logic [32:0] stalled_quad0;
  logic [32:0] stalled_quad1;
  logic [1:0] stalled_quad_valid;
  logic stalled_last;

  // Reset state
  bit reset_seen;
  int reset_edges;
  longint release_edges;

  initial begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int s = 0; s < 8; s++) begin
        for (int index = 0; index < 512; index++) begin
          for (int p = 0; p < 4; p++) begin
            memory_image[parity][s][index][p] = initial_color(parity, s, index, p);
            program_image[parity][s][index][p] = initial_color(parity, s, index, p);
          end
        end
      end
    end
    errors = 0;
    cycle = 0;
    accepted = 0;
    delivered = 0;
    completed = 0;
    warps = 0;
    outstanding = 0;
    latency_measured = 0;
    latency_worst = 0;
    bogus_seen = 0;
    open_bins_seen = 0;
    bin_now = 0;
    bin_now_quads = 0;
    reset_seen = 0;
    reset_edges = 0;
    release_edges = 0;
    clear_state();
  end

  task automatic fail(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // Forget every quad in flight
  function automatic void clear_state();
    quads.delete();
    next_seq = 0;
    for (int s = 0; s < 8; s++) begin
      waiting_request[s].delete();
      outstanding_requests[s] = 0;
      staged[s] = 0;
      candidate[s] = -1;
      slice_last_completion[s] = -1000;
      token_waiting[s] = 0;
      token_left[s] = -1000;
      for (int t = 0; t < 64; t++) begin
        tag_busy[s][t] = 0;
      end
      for (int index = 0; index < 512; index++) begin
        for (int p = 0; p < 4; p++) begin
          pixel_busy[s][index][p] = 0;
          pixel_last_completion[s][index][p] = -1000;
        end
      end
    end
    waiting_delivery.delete();
    waiting_completion.delete();
    reads.delete();
    current_bin = 0;
    oldest_bin = 0;
    bin_accepted.delete();
    bin_delivered.delete();
    bin_completed.delete();
    bin_closed.delete();
    bin_last_completion.delete();
    last_eob_cycle = -1000;
    warp_beats = 0;
    warp_parity = -1;
    lane_stalled = 0;
    outstanding = 0;
  endfunction

  // Take the next expected quad of a generated case
  function automatic void expect_quad(logic [32:0] word, logic [255:0] colors);
    expect_word.push_back(word);
    expect_colors.push_back(colors);
  endfunction

  function automatic int expected_left();
    return expect_word.size();
  endfunction

  // Quads of a slice accepted and not yet requested
  function automatic int waiting_requests(int s);
    return waiting_request[s].size();
  endfunction

  function automatic int count_of(ref int table_in [int], input int key);
    return table_in.exists(key) ? table_in[key] : 0;
  endfunction

  // Quads of a bin delivered so far
  function automatic int delivered_in_bin(int bin);
    return count_of(bin_delivered, bin);
  endfunction

  // Print what each slice still owes
  function automatic void report_waiting();
    for (int s = 0; s < 8; s++) begin
      int tags;
      tags = 0;
      for (int t = 0; t < 64; t++) begin
        tags += tag_busy[s][t];
      end
      $display("slice %0d: %0d quads before their request%s, %0d reads out, %0d requests at the bank", s,
               waiting_request[s].size(), waiting_request[s].size() > 0 ? $sformatf(" (first %h)", quads[waiting_request[s][0]].word) : "",
               tags, outstanding_requests[s]);
    end
    $display("bins: current %0d, oldest undelivered %0d, %0d quads await delivery, %0d await completion", current_bin,
             oldest_bin, waiting_delivery.size(), waiting_completion.size());
  endfunction

  // Accept one quad from the rasterizer
  task automatic accept_quad(logic [31:0] quad, int lane, bit same_slice_ahead);
    quad_t record;
    logic [32:0] word;
    int s;
    int index;
    int parity;
    bit quiet;
    logic [3:0] discards;

    word = {logic'(current_bin[0]), quad};
    s = slice_of(word);
    index = int'(index_of(word));
    parity = current_bin & 1;
    record.word = word;
    record.bin = current_bin;
    record.accept_cycle = cycle;

    // Hold bin N+2 until bin N has closed and its completions are back
    if (current_bin >= 2) begin
      int old;
      old = current_bin - 2;
      if (!bin_closed.exists(old) || count_of(bin_completed, old) != count_of(bin_accepted, old)
          || (bin_last_completion.exists(old) && bin_last_completion[old] >= cycle)) begin
        fail($sformatf("quad %h of bin %0d accepted while bin %0d has %0d of %0d completions back",
                       word, current_bin, old, count_of(bin_completed, old), count_of(bin_accepted, old)));
      end
    end

    // Read in program order
    discards = discard_mask(word, discard_pixel_percent, discard_quad_percent);
    record.enable = quad[15:12] & ~discards;
    quiet = 1;
    for (int p = 0; p < 4; p++) begin
      record.expected[64*p +: 64] = program_image[parity][s][index][p];
      if (quad[12 + p]) begin
        if (pixel_busy[s][index][p] > 0 || pixel_last_completion[s][index][p] > cycle - 16) begin
          quiet = 0;
        end
        pixel_busy[s][index][p]++;
        if (record.enable[p]) begin
          program_image[parity][s][index][p] = blend_color(program_image[parity][s][index][p], word, p);
        end
      end
    end

    // Compare with the generated case
    if (expect_word.size() > 0) begin
      logic [32:0] case_word;
      logic [255:0] case_colors;
      case_word = expect_word.pop_front();
      case_colors = expect_colors.pop_front();
      if (case_word !== word) begin
        fail($sformatf("accepted quad %h, case expects %h", word, case_word));
      end
      for (int p = 0; p < 4; p++) begin
        if (quad[12 + p] && case_colors[64*p +: 64] !== record.expected[64*p +: 64]) begin
          fail($sformatf("quad %h pixel %0d: bench expects %h, reference model %h", word, p,
                         record.expected[64*p +: 64], case_colors[64*p +: 64]));
        end
      end
    end

    // Measure latency when nothing stands in the way: an end-of-bin token waits at the queue head for the
    // reads allocated before it, so a slice counts as busy until its reads are back after a token
    if (!same_slice_ahead && waiting_request[s].size() == 0 && candidate[s] < 0 && quiet
        && !token_waiting[s] && cycle - token_left[s] > 4 && cycle - slice_last_completion[s] > 4
        && cycle - last_eob_cycle > 16 && outstanding_requests[s] <= bank_capacity - 2 && staged[s] < 64
        && quad[15:12] != 0) begin
      candidate[s] = next_seq;
    end

    quads[next_seq] = record;
    waiting_request[s].push_back(next_seq);
    waiting_delivery[word].push_back(next_seq);
    bin_accepted[current_bin] = count_of(bin_accepted, current_bin) + 1;
    next_seq++;
    accepted++;
    outstanding++;
  endtask

  // Deliver one quad on the lane port
  task automatic deliver_quad(logic [32:0] word, logic [255:0] data);
    int seq;
    int s;
    int index;
    int parity;
    logic [12:0] read_key;
    logic [16:0] key;
    bit found;

    delivered++;
    if (!waiting_delivery.exists(word) || waiting_delivery[word].size() == 0) begin
      fail($sformatf("delivered quad %h was never accepted or was delivered twice", word));
      return;
    end
    seq = waiting_delivery[word].pop_front();
    if (waiting_delivery[word].size() == 0) begin
      waiting_delivery.delete(word);
    end
    s = slice_of(word);
    index = int'(index_of(word));
    parity = int'(word[32]);
    staged[s]--;

    // Serve the oldest open bin only
    while (oldest_bin < quads[seq].bin && bin_closed.exists(oldest_bin)
           && count_of(bin_delivered, oldest_bin) == count_of(bin_accepted, oldest_bin)) begin
      oldest_bin++;
    end
    if (quads[seq].bin != oldest_bin) begin
      fail($sformatf("quad %h of bin %0d delivered while bin %0d still has %0d of %0d quads undelivered",
                     word, quads[seq].bin, oldest_bin, count_of(bin_accepted, oldest_bin) - count_of(bin_delivered, oldest_bin),
                     count_of(bin_accepted, oldest_bin)));
    end
    bin_delivered[quads[seq].bin] = count_of(bin_delivered, quads[seq].bin) + 1;

    // Match a read of the bank
    read_key = {3'(s), 1'(parity), 9'(index)};
    found = 0;
    if (reads.exists(read_key)) begin
      for (int i = 0; i < reads[read_key].size(); i++) begin
        if (reads[read_key][i] === data) begin
          reads[read_key].delete(i);
          found = 1;
          break;
        end
      end
    end
    if (!found) begin
      fail($sformatf("quad %h delivered with colors that no bank read of it returned", word));
    end

    // Compare the covered pixels with program order
    for (int p = 0; p < 4; p++) begin
      if (word[12 + p] && data[64*p +: 64] !== quads[seq].expected[64*p +: 64]) begin
        fail($sformatf("quad %h pixel %0d delivered %h, expected %h (read passed a pending write, or lost data)",
                       word, p, data[64*p +: 64], quads[seq].expected[64*p +: 64]));
      end
      quads[seq].written[64*p +: 64] = blend_color(data[64*p +: 64], word, p);
    end

    key = {3'(s), 1'(parity), 9'(index), word[15:12]};
    if (waiting_completion.exists(key) && word[15:12] != 0) begin
      fail($sformatf("quad %h delivered while an earlier one on the same pixels awaits its completion", word));
    end
    waiting_completion[key].push_back(seq);
  endtask

  // Take one write completion from a bank
  task automatic complete_quad(int s, logic [8:0] index, logic [3:0] mask, logic parity);
    logic [16:0] key;
    int seq;

    key = {3'(s), parity, index, mask};
    if (!waiting_completion.exists(key) || waiting_completion[key].size() == 0) begin
      if (bogus_allowed) begin
        bogus_seen++;
      end else begin
        fail($sformatf("completion of slice %0d quad %0d mask %b parity %0d matches no delivered quad",
                       s, index, mask, parity));
      end
      return;
    end
    seq = waiting_completion[key].pop_front();
    if (waiting_completion[key].size() == 0) begin
      waiting_completion.delete(key);
    end
    for (int p = 0; p < 4; p++) begin
      if (quads[seq].enable[p]) begin
        memory_image[parity][s][index][p] = quads[seq].written[64*p +: 64];
      end
      if (mask[p]) begin
        pixel_busy[s][index][p]--;
        pixel_last_completion[s][index][p] = cycle;
      end
    end
    bin_completed[quads[seq].bin] = count_of(bin_completed, quads[seq].bin) + 1;
    bin_last_completion[quads[seq].bin] = cycle;
    quads.delete(seq);
    completed++;
    outstanding--;
  endtask

  // Check every edge of the core clock
  always @(posedge clk) begin
    logic [31:0] lane_quads [2];
    bit same_slice;

    cycle <= cycle + 1;

    // Apply completions first: the bank wrote its array when it sent them
    if (reset_seen) begin
      for (int s = 0; s < 8; s++) begin
        if (tbuf_cpl_valid[s]) begin
          if (candidate[s] >= 0) begin
            candidate[s] = -1;
          end
          slice_last_completion[s] = cycle;
          complete_quad(s, tbuf_cpl_quad[9*s +: 9], tbuf_cpl_mask[4*s +: 4], tbuf_cpl_parity[s]);
        end
      end
    end

    if (rst_n !== 1'b1) begin
      // Reset: the bank and shader cancel their work, so take the written image as the program image
      if (reset_edges == 0) begin
        clear_state();
        for (int parity = 0; parity < 2; parity++) begin
          for (int s = 0; s < 8; s++) begin
            for (int index = 0; index < 512; index++) begin
              for (int p = 0; p < 4; p++) begin
                program_image[parity][s][index][p] = memory_image[parity][s][index][p];
              end
            end
          end
        end
      end
      reset_edges++;
      release_edges = 0;
      // Edge e samples the reset: ready and beat drop in cycle e+1, requests in cycle e+2
      if (reset_edges >= 3) begin
        reset_seen = 1;
        if (rast_ready !== 1'b0 || lane_valid !== 1'b0) begin
          fail($sformatf("rast_ready %b lane_valid %b in cycle e+%0d of core reset", rast_ready, lane_valid,
                         reset_edges - 1));
        end
      end
      if (reset_edges >= 4 && tbuf_req_valid !== 8'h00) begin
        fail($sformatf("tbuf_req_valid %b in cycle e+%0d of core reset", tbuf_req_valid, reset_edges - 1));
      end
    end else if (reset_seen) begin
      reset_edges = 0;
      release_edges++;

      // Controls are known once reset has acted
      if ($isunknown({rast_ready, tbuf_req_valid, lane_valid})) begin
        fail($sformatf("unknown control output: rast_ready %b tbuf_req_valid %b lane_valid %b",
                       rast_ready, tbuf_req_valid, lane_valid));
      end

      // Accept nothing before cycle r+68, the end of the scoreboard clear, and be ready then
      if (release_edges <= READY_EDGE && (rast_ready !== 1'b0 || tbuf_req_valid !== 8'h00 || lane_valid !== 1'b0)) begin
        fail($sformatf("core active in cycle r+%0d, inside the scoreboard clear: rast_ready %b tbuf_req_valid %b lane_valid %b",
                       release_edges - 1, rast_ready, tbuf_req_valid, lane_valid));
      end
      if (release_edges == READY_EDGE + 1 && rast_ready !== 1'b1) begin
        fail("rast_ready still low in cycle r+68, after the scoreboard clear");
      end

      // Credits returned by the banks
      for (int s = 0; s < 8; s++) begin
        if (tbuf_req_credit[s]) begin
          outstanding_requests[s]--;
        end
      end

      // Read responses
      for (int s = 0; s < 8; s++) begin
        if (tbuf_rsp_valid[s]) begin
          int tag;
          tag = int'(tbuf_rsp_tag[6*s +: 6]);
          if (!tag_busy[s][tag]) begin
            fail($sformatf("slice %0d response with free tag %0d", s, tag));
          end else begin
            reads[{3'(s), tag_quad[s][tag]}].push_back(tbuf_rsp_data[256*s +: 256]);
            tag_busy[s][tag] = 0;
          end
        end
      end

      // Read requests, in queue order per slice
      for (int s = 0; s < 8; s++) begin
        if (tbuf_req_valid[s]) begin
          int tag;
          int seq;
          logic [32:0] word;
          tag = int'(tbuf_req_tag[6*s +: 6]);

          // The lowest free slot is taken, and every slot is free once every requested quad has been delivered
          if (staged[s] == 0 && tag != 0) begin
            fail($sformatf("slice %0d request with tag %0d while every staging slot is free, expected slot 0", s, tag));
          end
          outstanding_requests[s]++;
          staged[s]++;
          if (waiting_request[s].size() == 0) begin
            fail($sformatf("slice %0d request for quad %0d with no quad waiting", s, tbuf_req_quad[9*s +: 9]));
          end else begin
            seq = waiting_request[s].pop_front();
            word = quads[seq].word;
            if (tbuf_req_quad[9*s +: 9] !== index_of(word) || tbuf_req_parity[s] !== word[32]) begin
              fail($sformatf("slice %0d request quad %0d parity %b, expected quad %0d parity %b (%h) in queue order",
                             s, tbuf_req_quad[9*s +: 9], tbuf_req_parity[s], index_of(word), word[32], word));
            end
            if (candidate[s] == seq) begin
              int latency;
              latency = int'(cycle - quads[seq].accept_cycle);
              latency_measured++;
              if (latency > latency_worst) begin
                latency_worst = latency;
              end
              assert (latency <= LATENCY_LIMIT) else begin
                fail($sformatf("hazard-free quad %h took %0d cycles from handshake to tile-buffer request (last completion in slice %0d at cycle %0d, %0d requests at the bank)",
                               word, latency, s, slice_last_completion[s], outstanding_requests[s]));
              end
              candidate[s] = -1;
            end
          end
          if (tag_busy[s][tag]) begin
            fail($sformatf("slice %0d request reuses busy tag %0d", s, tag));
          end
          tag_busy[s][tag] = 1;
          tag_quad[s][tag] = {tbuf_req_parity[s], tbuf_req_quad[9*s +: 9]};
        end
        if (candidate[s] >= 0 && cycle - quads[candidate[s]].accept_cycle > LATENCY_LIMIT) begin
          assert (0) else begin
            fail($sformatf("hazard-free quad %h has no tile-buffer request %0d cycles after its handshake (last completion in slice %0d at cycle %0d, %0d requests at the bank)",
                           quads[candidate[s]].word, LATENCY_LIMIT + 1, s, slice_last_completion[s], outstanding_requests[s]));
          end
          candidate[s] = -1;
        end
      end

      // Lane port: hold the beat until taken
      if (lane_stalled && (lane_valid !== 1'b1 || lane_data !== stalled_data || lane_quad0 !== stalled_quad0
                           || lane_quad1 !== stalled_quad1 || lane_quad_valid !== stalled_quad_valid
                           || lane_last !== stalled_last)) begin
        fail("lane beat changed or dropped before lane_ready");
      end
      lane_stalled = lane_valid && !lane_ready;
      stalled_data = lane_data;
      stalled_quad0 = lane_quad0;
      stalled_quad1 = lane_quad1;
      stalled_quad_valid = lane_quad_valid;
      stalled_last = lane_last;

      // Lane port beats
      if (lane_valid && lane_ready) begin
        if (lane_quad_valid != 2'b01 && lane_quad_valid != 2'b11) begin
          fail($sformatf("lane beat with lane_quad_valid %b", lane_quad_valid));
        end
        if (warp_beats == 0) begin
          warp_parity = int'(lane_quad0[32]);
        end
        if (lane_quad_valid[0] && int'(lane_quad0[32]) != warp_parity
            || lane_quad_valid[1] && int'(lane_quad1[32]) != warp_parity) begin
          fail($sformatf("warp mixes bins: parity %0d then quads %h %h", warp_parity, lane_quad0, lane_quad1));
        end
        if (!lane_last && lane_quad_valid != 2'b11) begin
          fail($sformatf("beat with one quad (lane_quad_valid %b) is not the last of its warp", lane_quad_valid));
        end
        warp_beats++;
        if (lane_quad_valid[0]) begin
          deliver_quad(lane_quad0, lane_data[255:0]);
        end
        if (lane_quad_valid[1]) begin
          deliver_quad(lane_quad1, lane_data[511:256]);
        end
        if (lane_last) begin
          warps++;
          warp_beats = 0;
        end else if (warp_beats == 4) begin
          fail("warp longer than four beats");
          warp_beats = 0;
        end
      end

      // Rasterizer transfers
      if (rast_ready && (rast_valid != 0 || rast_eob)) begin
        if ($isunknown({rast_valid, rast_eob})) begin
          fail("rasterizer transfer with unknown valid");
        end
        lane_quads[0] = rast_quad0;
        lane_quads[1] = rast_quad1;
        for (int lane = 0; lane < 2; lane++) begin
          if (rast_valid[lane]) begin
            same_slice = lane == 1 && rast_valid[0] && slice_of({1'b0, rast_quad0}) == slice_of({1'b0, rast_quad1});
            accept_quad(lane_quads[lane], lane, same_slice);
          end
        end
        if (rast_eob) begin
          for (int s = 0; s < 8; s++) begin
            token_waiting[s] = 1;
          end
          bin_closed[current_bin] = 1;
          current_bin++;
          last_eob_cycle = cycle;
        end
      end
      // A token has left once its slice has no quad before its request and no read out
      for (int s = 0; s < 8; s++) begin
        if (token_waiting[s] && waiting_request[s].size() == 0) begin
          bit reads_out;
          reads_out = 0;
          for (int t = 0; t < 64; t++) begin
            reads_out |= tag_busy[s][t];
          end
          if (!reads_out) begin
            token_waiting[s] = 0;
            token_left[s] = cycle;
          end
        end
      end

      bin_now = current_bin;
      bin_now_quads = count_of(bin_accepted, current_bin);
      if (current_bin - oldest_bin + 1 > open_bins_seen) begin
        open_bins_seen = current_bin - oldest_bin + 1;
      end
    end
  end

  // Check the forwarded AXI clock: never faster than half the core clock
  realtime last_rise;
  realtime last_fall;
  bit rise_known;
  bit fall_known;
  initial begin
    rise_known = 0;
    fall_known = 0;
  end

  always @(clk_axil_out) begin
    realtime now;
    now = $realtime;
    // Judge the divider once the power-up joint reset has reached it
    if (test_mode !== 1'b0 || $isunknown(clk_axil_out) || cycle < 8) begin
      rise_known = 0;
      fall_known = 0;
    end else if (clk_axil_out) begin
      if (rise_known && now - last_rise < 2.0 * period_ns - 0.001) begin
        fail($sformatf("clk_axil_out rose %.3f ns after its last rise, less than two core periods", now - last_rise));
      end
      if (fall_known && now - last_fall < period_ns - 0.001) begin
        fail($sformatf("clk_axil_out low for only %.3f ns", now - last_fall));
      end
      last_rise = now;
      rise_known = 1;
    end else begin
      if (rise_known && now - last_rise < 0.5 * period_ns - 0.001) begin
        fail($sformatf("clk_axil_out high for only %.3f ns", now - last_rise));
      end
      last_fall = now;
      fall_known = 1;
    end
  end

  // Check the phase of the forwarded AXI clock against the joint resets
  // The divider sees each reset through two flops on clk, so a reset input first sampled low at edge k
  // counts in cycle k+1. The enable cleared in the first cycle J of a joint reset reaches the gate one
  // cycle later, so the gate is closed in cycle J+2 and open in J+3, J+5 and on. Outside that cycle the
  // gate alternates, whatever either reset does alone.
  logic core_sampled;
  logic axil_sampled;
  bit joint_last;
  longint phase_edge;
  longint joint_start;
  bit phase_known;
  bit gate_expected;
  initial begin
    core_sampled = 1;
    axil_sampled = 1;
    joint_last = 0;
    phase_edge = 0;
    joint_start = -100;
    phase_known = 0;
    gate_expected = 0;
  end

  always @(posedge clk) begin
    bit joint;
    logic gate_seen;
    longint edge_now;
    phase_edge++;
    edge_now = phase_edge;
    joint = core_sampled === 1'b0 && axil_sampled === 1'b0;
    core_sampled = rst_n;
    axil_sampled = rst_axil_n;
    if (joint && !joint_last) begin
      joint_start = edge_now;
    end
    joint_last = joint;

    // Look at the gate in the high phase of clk
    #(period_ns * 0.25);
    gate_seen = clk_axil_out;
    if (test_mode !== 1'b0 || $isunknown(gate_seen) || edge_now < 8) begin
      phase_known = 0;
    end else if (!phase_known) begin
      gate_expected = gate_seen;
      phase_known = 1;
    end else begin
      gate_expected = edge_now == joint_start + 2 ? 1'b0 : !gate_expected;
      if (gate_seen !== gate_expected) begin
        if (edge_now - joint_start < 40) begin
          fail($sformatf("clk_axil_out %s in cycle J+%0d of a joint reset, expected %s (closed in J+2, open in J+3)",
                         gate_seen ? "high" : "low", edge_now - joint_start, gate_expected ? "high" : "low"));
        end else begin
          fail($sformatf("clk_axil_out %s where the divide-by-two phase expects it %s", gate_seen ? "high" : "low",
                         gate_expected ? "high" : "low"));
        end
        gate_expected = gate_seen;
      end
    end
  end

endmodule

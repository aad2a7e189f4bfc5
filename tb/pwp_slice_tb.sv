// Slice port testbench

`timescale 1ns/1ps

module pwp_slice_tb;

  import pwp_tb_pkg::*;

  localparam logic [3:0] CREDITS = 4'd8;
  localparam int REQUEST_LATENCY = 4;
  localparam int READY_LATENCY = 2;
  localparam int PACK_LATENCY = 3;
  localparam int COMPLETION_LATENCY = 2;

  real period_ns;
  logic clk;
  longint cycle;
  int errors;
  string test;

  // Slice inputs
  logic         rst_n;
  logic [1:0]   quad_valid;
  logic [32:0]  quad_word0;
  logic [32:0]  quad_word1;
  logic         quad_eob;
  logic         quad_eob_parity;
  logic         pack_req;
  logic         pack_req_parity;
  logic [3:0]   cfg_tbuf_credits;
  logic         tbuf_req_credit;
  logic         tbuf_rsp_valid;
  logic [5:0]   tbuf_rsp_tag;
  logic [255:0] tbuf_rsp_data;
  logic         tbuf_cpl_valid;
  logic [8:0]   tbuf_cpl_quad;
  logic [3:0]   tbuf_cpl_mask;
  logic         tbuf_cpl_parity;

  // Slice outputs
  wire [3:0]   scan_out;
  wire         quad_credit;
  wire         pack_ready;
  wire         pack_ready_parity;
  wire         pack_eob;
  wire         pack_eob_parity;
  wire         pack_blocked;
  wire         pack_rsp_valid;
  wire [32:0]  pack_rsp_quad;
  wire [255:0] pack_rsp_data;
  wire         pack_cpl;
  wire         pack_cpl_parity;
  wire         pack_err_underflow;
  wire         pack_clearing;
  wire         tbuf_req_valid;
  wire [8:0]   tbuf_req_quad;
  wire [5:0]   tbuf_req_tag;
  wire         tbuf_req_parity;

  // Select the layout's module, the northern one by default
`ifndef SLICE_MODULE
`define SLICE_MODULE pwp_slice
`endif

  `SLICE_MODULE dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out),
    .quad_valid         (quad_valid),
    .quad_word0         (quad_word0),
    .quad_word1         (quad_word1),
    .quad_eob           (quad_eob),
    .quad_eob_parity    (quad_eob_parity),
    .quad_credit        (quad_credit),
    .pack_ready         (pack_ready),
    .pack_ready_parity  (pack_ready_parity),
    .pack_eob           (pack_eob),
    .pack_eob_parity    (pack_eob_parity),
    .pack_blocked       (pack_blocked),
    .pack_req           (pack_req),
    .pack_req_parity    (pack_req_parity),
    .pack_rsp_valid     (pack_rsp_valid),
    .pack_rsp_quad      (pack_rsp_quad),
    .pack_rsp_data      (pack_rsp_data),
    .pack_cpl           (pack_cpl),
    .pack_cpl_parity    (pack_cpl_parity),
    .pack_err_underflow (pack_err_underflow),
    .pack_clearing      (pack_clearing),
    .cfg_tbuf_credits   (cfg_tbuf_credits),
    .tbuf_req_valid     (tbuf_req_valid),
    .tbuf_req_quad      (tbuf_req_quad),
    .tbuf_req_tag       (tbuf_req_tag),
    .tbuf_req_parity    (tbuf_req_parity),
    .tbuf_req_credit    (tbuf_req_credit),
    .tbuf_rsp_valid     (tbuf_rsp_valid),
    .tbuf_rsp_tag       (tbuf_rsp_tag),
    .tbuf_rsp_data      (tbuf_rsp_data),
    .tbuf_cpl_valid     (tbuf_cpl_valid),
    .tbuf_cpl_quad      (tbuf_cpl_quad),
    .tbuf_cpl_mask      (tbuf_cpl_mask),
    .tbuf_cpl_parity    (tbuf_cpl_parity)
  );

  // Clock and cycle count: cycle k starts at rising edge k
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    clk = 0;
    cycle = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) begin
        cycle++;
      end
    end
  end

  task automatic fail(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  //--------------------------------------------------------------------------
  // Models of the top and the bank. They drive the inputs at the falling edge, so a value driven in cycle k is
  // at the pins in cycle k and sampled at edge k+1.

  typedef struct {
    longint       due;
    logic [5:0]   tag;
    logic [8:0]   index;
    bit           held;
    logic [255:0] data;
  } response_t;

  typedef struct {
    longint     due;
    logic [8:0] index;
    logic [3:0] mask;
    logic       parity;
  } completion_t;

  // Rasterizer entries: bit 33 marks an end-of-bin token, whose parity is bit 32
  logic [33:0] raster_queue [$];
  longint credit_due [$];
  int credits_held;
  response_t responses [$];
  completion_t completions [$];
  logic ready_parities [$];
  logic pack_orders [$];
  bit hold_quads [logic [8:0]];
  bit auto_credit;
  bit auto_pack;
  bit pack_now;
  bit reset_with_pack;
  longint pack_sent_cycle;
  int response_serial;

  // Colors that the bank returns for a read
  function automatic logic [255:0] bank_colors(logic [8:0] index, logic parity, int serial);
    logic [255:0] colors;
    for (int p = 0; p < 4; p++) begin
      colors[64*p +: 64] = mix64({32'(serial), 16'(index), 8'(parity), 8'(p)});
    end
    return colors;
  endfunction

  initial begin
    rst_n = 0;
    quad_valid = 0;
    quad_word0 = 0;
    quad_word1 = 0;
    quad_eob = 0;
    quad_eob_parity = 0;
    pack_req = 0;
    pack_req_parity = 0;
    cfg_tbuf_credits = CREDITS;
    tbuf_req_credit = 0;
    tbuf_rsp_valid = 0;
    tbuf_rsp_tag = 0;
    tbuf_rsp_data = 0;
    tbuf_cpl_valid = 0;
    tbuf_cpl_quad = 0;
    tbuf_cpl_mask = 0;
    tbuf_cpl_parity = 0;
    credits_held = 0;
    auto_credit = 1;
    auto_pack = 1;
    pack_now = 0;
    reset_with_pack = 0;
    pack_sent_cycle = -1;
    response_serial = 0;
  end

  always @(negedge clk) begin
    // Cancel the work of the bank and the top on the core reset, as the integration rule asks
    if (rst_n !== 1'b1) begin
      raster_queue.delete();
      pack_orders.delete();
      credit_due.delete();
      credits_held = 0;
      responses.delete();
      completions.delete();
      ready_parities.delete();
    end

    // Bank: a credit and a response for every request
    if (rst_n === 1'b1 && tbuf_req_valid === 1'b1) begin
      response_t response;
      if (auto_credit) begin
        credit_due.push_back(cycle + 2);
      end else begin
        credits_held++;
      end
      response.due = cycle + 3 + (response_serial % 4);
      response.tag = tbuf_req_tag;
      response.index = tbuf_req_quad;
      response.held = hold_quads.exists(tbuf_req_quad);
      response.data = bank_colors(tbuf_req_quad, tbuf_req_parity, response_serial);
      responses.push_back(response);
      response_serial++;
    end
    if (auto_credit) begin
      while (credits_held > 0) begin
        credit_due.push_back(cycle);
        credits_held--;
      end
    end
    tbuf_req_credit = 0;
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      tbuf_req_credit = 1;
      void'(credit_due.pop_front());
    end
    // Return the oldest response that is not held, once it is due
    tbuf_rsp_valid = 0;
    for (int i = 0; i < responses.size(); i++) begin
      if (!responses[i].held) begin
        if (responses[i].due <= cycle) begin
          tbuf_rsp_valid = 1;
          tbuf_rsp_tag = responses[i].tag;
          tbuf_rsp_data = responses[i].data;
          responses.delete(i);
        end
        break;
      end
    end

    // Shader: one completion for every quad returned
    if (rst_n === 1'b1 && pack_rsp_valid === 1'b1) begin
      completion_t completion;
      completion.due = cycle + 4;
      completion.index = index_of(pack_rsp_quad);
      completion.mask = pack_rsp_quad[15:12];
      completion.parity = pack_rsp_quad[32];
      completions.push_back(completion);
    end
    tbuf_cpl_valid = 0;
    if (completions.size() > 0 && completions[0].due <= cycle) begin
      tbuf_cpl_valid = 1;
      tbuf_cpl_quad = completions[0].index;
      tbuf_cpl_mask = completions[0].mask;
      tbuf_cpl_parity = completions[0].parity;
      void'(completions.pop_front());
    end

    // Packer: request one quad for each ready pulse counted in an earlier cycle, oldest parity first, or the parity
    // that the sequence orders once a pulse of it is counted. A reset asked for with the request starts in the same
    // cycle.
    pack_req = 0;
    if (rst_n === 1'b1 && pack_clearing === 1'b0 && pack_orders.size() > 0) begin
      for (int i = 0; i < ready_parities.size(); i++) begin
        if (ready_parities[i] == pack_orders[0]) begin
          pack_req = 1;
          pack_req_parity = pack_orders.pop_front();
          pack_sent_cycle = cycle;
          ready_parities.delete(i);
          break;
        end
      end
    end else if (rst_n === 1'b1 && pack_clearing === 1'b0 && ready_parities.size() > 0 && (auto_pack || pack_now)) begin
      pack_req = 1;
      pack_req_parity = ready_parities.pop_front();
      pack_sent_cycle = cycle;
      if (pack_now && reset_with_pack) begin
        rst_n = 0;
      end
      pack_now = 0;
      reset_with_pack = 0;
    end
    if (rst_n === 1'b1 && pack_ready === 1'b1) begin
      ready_parities.push_back(pack_ready_parity);
    end

    // Rasterizer side: one quad or token per cycle, quads on lane 0, once the slice has left its clear
    quad_valid = 2'b00;
    quad_eob = 0;
    if (rst_n === 1'b1 && pack_clearing === 1'b0 && raster_queue.size() > 0) begin
      logic [33:0] entry;
      entry = raster_queue.pop_front();
      if (entry[33]) begin
        quad_eob = 1;
        quad_eob_parity = entry[32];
      end else begin
        quad_valid = 2'b01;
        quad_word0 = entry[32:0];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Checker, from the pins alone, late in each cycle

  // Quads and tokens are numbered in the order in which they reach the pins
  typedef struct {
    logic [32:0] word;
    longint      position;
    longint      pin_cycle;
    bit          quiet;
  } waiting_t;

  typedef struct {
    logic   parity;
    longint position;
    longint pin_cycle;
  } token_t;

  typedef struct {
    longint       due;
    logic [32:0]  word;
    logic [255:0] data;
  } read_t;

  typedef struct {
    longint due;
    logic   parity;
    longint position;
  } pulse_t;

  localparam int SLOT_FREE = 0;
  localparam int SLOT_WAITING = 1;
  localparam int SLOT_READY = 2;

  logic rst_pin_last;
  bit reset_seen;
  bit in_reset_last;
  longint release_cycle;
  waiting_t waiting [$];
  int slot_state [64];
  longint slot_freed [64];
  logic [32:0] slot_word [64];
  logic [255:0] slot_data [64];
  int ready_order [$];
  longint slot_position [64];
  longint entries_seen;
  token_t tokens [$];
  logic unready [longint];
  int credits;
  int queue_credits_due;
  pulse_t ready_due [$];
  read_t reads_due [$];
  pulse_t completions_due [$];
  longint last_completion;
  longint last_request_cycle;
  int last_request_tag;
  int requests_seen;
  int reads_seen;
  int completions_seen;
  int dropped_seen;
  int eob_seen [2];
  int requests_past_bin_end [2];
  int reads_past_other_parity [2];

  initial begin
    errors = 0;
    rst_pin_last = 1'bx;
    reset_seen = 0;
    in_reset_last = 0;
    release_cycle = 0;
    last_completion = -100;
    last_request_cycle = -1;
    last_request_tag = -1;
    requests_seen = 0;
    reads_seen = 0;
    completions_seen = 0;
    dropped_seen = 0;
    entries_seen = 0;
    eob_seen = '{0, 0};
    requests_past_bin_end = '{0, 0};
    reads_past_other_parity = '{0, 0};
    forget_all();
  end

  // Everything behind the slice's pins returns to reset
  function automatic void forget_all();
    waiting.delete();
    for (int s = 0; s < 64; s++) begin
      slot_state[s] = SLOT_FREE;
      slot_freed[s] = -100;
    end
    ready_order.delete();
    tokens.delete();
    unready.delete();
    credits = 0;
    queue_credits_due = 0;
    ready_due.delete();
    reads_due.delete();
    completions_due.delete();
  endfunction

  // Lowest free slot, counting only slots whose pack request was at the pins before a given cycle. A read frees its
  // slot inside the slice between the request and the response, so a request may take either.
  function automatic int lowest_free(longint freed_before);
    for (int s = 0; s < 64; s++) begin
      if (slot_state[s] == SLOT_FREE && slot_freed[s] < freed_before) begin
        return s;
      end
    end
    return -1;
  endfunction

  task automatic check_cycle();
    bit in_reset;
    bit clearing;
    bit accepting;
    logic [7:0] valids;

    // The slice registers rst_n once, so a low pin in cycle k puts the slice in reset in cycle k+1
    in_reset = rst_pin_last === 1'b0;
    if (in_reset) begin
      reset_seen = 1;
      forget_all();
    end else if (in_reset_last) begin
      release_cycle = cycle;
    end
    if (!reset_seen) begin
      rst_pin_last = rst_n;
      return;
    end

    // Reset and the 64-cycle scoreboard clear: pack_clearing high, every valid low
    clearing = in_reset || cycle < release_cycle + CLEAR_CYCLES;
    valids = {quad_credit, pack_ready, pack_eob, pack_blocked, pack_rsp_valid, pack_cpl, pack_err_underflow,
              tbuf_req_valid};
    if ($isunknown({valids, pack_clearing})) begin
      fail($sformatf("unknown output: valids %b pack_clearing %b", valids, pack_clearing));
    end
    if (pack_clearing !== clearing) begin
      fail($sformatf("pack_clearing %b in cycle %s", pack_clearing,
                     in_reset ? "of reset" : $sformatf("r+%0d after reset", cycle - release_cycle)));
    end
    // Load the request credits in the last cycle of the clear
    if (!in_reset && cycle == release_cycle + CLEAR_CYCLES - 1) begin
      credits = cfg_tbuf_credits == 4'd0 ? 1 : int'(cfg_tbuf_credits);
    end
    if (clearing && valids !== 8'h00) begin
      fail($sformatf("output valids %b in cycle %s (quad_credit, pack_ready, pack_eob, pack_blocked, pack_rsp_valid, pack_cpl, pack_err_underflow, tbuf_req_valid)",
                     valids, in_reset ? "of reset" : $sformatf("r+%0d, inside the scoreboard clear", cycle - release_cycle)));
    end

    // End of bin: the oldest unreported token, once every earlier quad of its parity had its pack_ready pulse in an
    // earlier cycle. Checked ahead of this cycle's ready pulse.
    if (pack_eob === 1'b1) begin
      int found;
      found = -1;
      foreach (tokens[i]) begin
        if (found < 0 && tokens[i].parity == pack_eob_parity) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("pack_eob parity %b with no end-of-bin token of that parity waiting for its report",
                       pack_eob_parity));
      end else begin
        int missing;
        if (found > 0) begin
          fail($sformatf("pack_eob parity %b before the report of the earlier token of parity %b", pack_eob_parity,
                         tokens[0].parity));
        end
        missing = 0;
        foreach (unready[position]) begin
          if (position < tokens[found].position && unready[position] == pack_eob_parity) begin
            missing++;
          end
        end
        if (missing > 0) begin
          fail($sformatf("pack_eob parity %b, but %0d quads sent ahead of its token had no pack_ready before it",
                         pack_eob_parity, missing));
        end
        $display("cycle %0d: pack_eob parity %b, token sent in cycle %0d", cycle, pack_eob_parity,
                 tokens[found].pin_cycle);
        tokens.delete(found);
        eob_seen[pack_eob_parity]++;
      end
    end

    // Pulses whose cause lies earlier
    while (ready_due.size() > 0 && ready_due[0].due < cycle) begin
      fail("pack_ready missing 2 cycles after an accepted response");
      void'(ready_due.pop_front());
    end
    if (pack_ready === 1'b1) begin
      if (ready_due.size() == 0 || ready_due[0].due != cycle) begin
        fail("pack_ready with no response accepted 2 cycles before");
      end else begin
        if (pack_ready_parity !== ready_due[0].parity) begin
          fail($sformatf("pack_ready_parity %b, the slot's quad has parity %b", pack_ready_parity, ready_due[0].parity));
        end
        unready.delete(ready_due[0].position);
        void'(ready_due.pop_front());
      end
    end
    while (reads_due.size() > 0 && reads_due[0].due < cycle) begin
      fail($sformatf("no pack_rsp_valid 3 cycles after the request for quad %h", reads_due[0].word));
      void'(reads_due.pop_front());
    end
    if (pack_rsp_valid === 1'b1) begin
      if (reads_due.size() == 0 || reads_due[0].due != cycle) begin
        fail($sformatf("pack_rsp_valid with no pack_req 3 cycles before (quad %h)", pack_rsp_quad));
      end else begin
        if (pack_rsp_quad !== reads_due[0].word || pack_rsp_data !== reads_due[0].data) begin
          fail($sformatf("pack response quad %h, expected quad %h with its colors, the oldest ready slot of parity %b",
                         pack_rsp_quad, reads_due[0].word, reads_due[0].word[32]));
        end
        void'(reads_due.pop_front());
        reads_seen++;
      end
    end
    while (completions_due.size() > 0 && completions_due[0].due < cycle) begin
      fail("pack_cpl missing 2 cycles after an accepted completion");
      void'(completions_due.pop_front());
    end
    if (pack_cpl === 1'b1) begin
      if (completions_due.size() == 0 || completions_due[0].due != cycle) begin
        fail("pack_cpl with no completion accepted 2 cycles before");
      end else begin
        if (pack_cpl_parity !== completions_due[0].parity) begin
          fail($sformatf("pack_cpl_parity %b, the completion had parity %b", pack_cpl_parity, completions_due[0].parity));
        end
        void'(completions_due.pop_front());
        completions_seen++;
      end
    end
    if (quad_credit === 1'b1) begin
      if (queue_credits_due == 0) begin
        fail("quad_credit with no quad in the queue");
      end else begin
        queue_credits_due--;
      end
    end

    // No hazard and no completion of an undelivered quad is sent
    if (pack_blocked === 1'b1) begin
      fail("pack_blocked with no quad waiting on a pending write");
    end
    if (pack_err_underflow === 1'b1) begin
      fail("pack_err_underflow for the completion of a delivered quad");
    end

    // Requests in queue order, each with a credit and the lowest free slot
    if (waiting.size() > 0 && waiting[0].quiet && tbuf_req_valid !== 1'b1
        && cycle == waiting[0].pin_cycle + REQUEST_LATENCY) begin
      fail($sformatf("no request for hazard-free quad %h %0d cycles after it reached the pins", waiting[0].word,
                     REQUEST_LATENCY));
      waiting[0].quiet = 0;
    end
    if (tbuf_req_valid === 1'b1) begin
      int tag;
      bit lowest;
      tag = int'(tbuf_req_tag);
      lowest = 0;
      for (int age = 0; age <= PACK_LATENCY; age++) begin
        lowest |= tag == lowest_free(cycle - age);
      end
      if (waiting.size() == 0) begin
        fail($sformatf("request for quad %0d with no quad in the queue", tbuf_req_quad));
      end else begin
        waiting_t head;
        head = waiting.pop_front();
        if (tbuf_req_quad !== index_of(head.word) || tbuf_req_parity !== head.word[32]) begin
          fail($sformatf("request for quad %0d parity %b, expected quad %0d parity %b in queue order", tbuf_req_quad,
                         tbuf_req_parity, index_of(head.word), head.word[32]));
        end
        if (head.quiet && cycle != head.pin_cycle + REQUEST_LATENCY) begin
          fail($sformatf("hazard-free quad %h requested %0d cycles after it reached the pins, expected %0d", head.word,
                         cycle - head.pin_cycle, REQUEST_LATENCY));
        end
        if (credits <= 0) begin
          fail("request with no credit left");
        end
        if (!lowest) begin
          fail($sformatf("request takes slot %0d, the lowest free slot is %0d", tag, lowest_free(cycle - PACK_LATENCY)));
        end
        if (slot_state[tag] != SLOT_FREE) begin
          fail($sformatf("request takes slot %0d, which is not free", tag));
        end
        foreach (tokens[i]) begin
          if (tokens[i].position < head.position && tokens[i].parity == head.word[32]) begin
            fail($sformatf("request for quad %0d parity %b before the report of an earlier token of that parity",
                           tbuf_req_quad, tbuf_req_parity));
            break;
          end
        end
        foreach (slot_state[s]) begin
          if (slot_state[s] == SLOT_WAITING && slot_word[s][32] != head.word[32]) begin
            requests_past_bin_end[head.word[32]]++;
            break;
          end
        end
        slot_state[tag] = SLOT_WAITING;
        slot_word[tag] = head.word;
        slot_position[tag] = head.position;
      end
      credits--;
      last_request_cycle = cycle;
      last_request_tag = tag;
      requests_seen++;
    end

    // Inputs at the pins in this cycle, taken only if the slice is active in the next one
    accepting = rst_n === 1'b1 && !in_reset && cycle + 1 >= release_cycle + CLEAR_CYCLES;
    if (tbuf_req_credit === 1'b1) begin
      if (accepting) begin
        credits++;
      end else begin
        dropped_seen++;
      end
    end
    if (tbuf_rsp_valid === 1'b1) begin
      int tag;
      tag = int'(tbuf_rsp_tag);
      if (!accepting) begin
        dropped_seen++;
      end else if (slot_state[tag] != SLOT_WAITING) begin
        fail($sformatf("bench model sent a response for slot %0d, which is not waiting", tag));
      end else begin
        pulse_t ready;
        slot_state[tag] = SLOT_READY;
        slot_data[tag] = tbuf_rsp_data;
        ready_order.push_back(tag);
        ready.due = cycle + READY_LATENCY;
        ready.parity = slot_word[tag][32];
        ready.position = slot_position[tag];
        ready_due.push_back(ready);
      end
    end
    if (tbuf_cpl_valid === 1'b1) begin
      if (accepting) begin
        pulse_t completion;
        completion.due = cycle + COMPLETION_LATENCY;
        completion.parity = tbuf_cpl_parity;
        completions_due.push_back(completion);
        last_completion = cycle;
        foreach (waiting[i]) begin
          waiting[i].quiet = 0;
        end
      end else begin
        dropped_seen++;
      end
    end
    // A pack request takes the oldest ready slot of its parity
    if (pack_req === 1'b1 && accepting) begin
      int found;
      found = -1;
      foreach (ready_order[i]) begin
        if (found < 0 && slot_word[ready_order[i]][32] == pack_req_parity) begin
          found = i;
        end
      end
      if (found >= 0) begin
        read_t read;
        int slot;
        if (found > 0) begin
          reads_past_other_parity[pack_req_parity]++;
        end
        slot = ready_order[found];
        ready_order.delete(found);
        read.due = cycle + PACK_LATENCY;
        read.word = slot_word[slot];
        read.data = slot_data[slot];
        reads_due.push_back(read);
        slot_state[slot] = SLOT_FREE;
        slot_freed[slot] = cycle;
      end
    end
    // A token ahead of a quad holds it back only while an earlier token waits for its report
    if (quad_valid[0] === 1'b1 && accepting) begin
      waiting_t quad;
      quad.word = quad_word0;
      quad.position = entries_seen++;
      quad.pin_cycle = cycle;
      quad.quiet = waiting.size() == 0 && tokens.size() <= 1 && credits > 0 && lowest_free(cycle - PACK_LATENCY) >= 0
                   && cycle - last_completion > 3;
      waiting.push_back(quad);
      unready[quad.position] = quad_word0[32];
      queue_credits_due++;
    end
    if (quad_eob === 1'b1 && accepting) begin
      token_t token;
      token.parity = quad_eob_parity;
      token.position = entries_seen++;
      token.pin_cycle = cycle;
      tokens.push_back(token);
      queue_credits_due++;
    end

    in_reset_last = in_reset;
    rst_pin_last = rst_n;
  endtask

  always @(negedge clk) begin
    #(period_ns / 4.0);
    check_cycle();
  end

  //--------------------------------------------------------------------------
  // Sequence

  int quad_serial;

  // Act a quarter cycle after the rising edge, before the models drive at the falling edge
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  // A quad of its own pixels, of bin parity 0 unless told
  function automatic logic [32:0] next_quad(logic parity = 1'b0);
    logic [8:0] index;
    logic [3:0] mask;
    quad_serial++;
    index = 9'(quad_serial * 37);
    mask = 4'(quad_serial % 15 + 1);
    return {parity, 16'(quad_serial), mask, index[8:4], 1'b0, index[3:0], 2'b00};
  endfunction

  // A rasterizer entry that carries the end-of-bin token of a parity
  function automatic logic [33:0] end_of_bin(logic parity);
    return {1'b1, parity, 32'd0};
  endfunction

  // Ready pulses of a parity that the packer has counted and not yet requested
  function automatic int counted(logic parity);
    int count;
    count = 0;
    foreach (ready_parities[i]) begin
      count += int'(ready_parities[i] == parity);
    end
    return count;
  endfunction

  // Let the bank return a held response now
  function automatic void release_response(logic [32:0] word);
    hold_quads.delete(index_of(word));
    foreach (responses[i]) begin
      if (responses[i].held && responses[i].index == index_of(word)) begin
        responses[i].held = 0;
        responses[i].due = cycle;
      end
    end
  endfunction

  // Hold rst_n low for its minimum length
  task automatic reset_slice(string what);
    $display("cycle %0d: %s", cycle, what);
    rst_n = 0;
    step(CORE_RESET_CYCLES);
    rst_n = 1;
  endtask

  // Wait until the clear has ended, with a limit
  task automatic wait_clear();
    longint start;
    start = cycle;
    while (pack_clearing !== 1'b0 && cycle - start < 2 * CLEAR_CYCLES) begin
      step();
    end
    if (pack_clearing !== 1'b0) begin
      fail("pack_clearing still high 128 cycles after reset");
    end
  endtask

  // Wait until every quad sent has come back and completed
  task automatic drain();
    longint start;
    start = cycle;
    while ((raster_queue.size() > 0 || waiting.size() > 0 || responses.size() > 0 || reads_due.size() > 0
            || ready_order.size() > 0 || completions.size() > 0 || completions_due.size() > 0 || credit_due.size() > 0
            || tokens.size() > 0 || pack_orders.size() > 0)
           && cycle - start < 2000) begin
      step();
    end
    step(8);
    if (cycle - start >= 2000) begin
      fail($sformatf("no drain in 2000 cycles: %0d quads before their request, %0d ready, %0d reads due, %0d tokens",
                     waiting.size(), ready_order.size(), reads_due.size(), tokens.size()));
    end
    if (queue_credits_due != 0) begin
      fail($sformatf("%0d quad credits never returned", queue_credits_due));
    end
  endtask

  // Power-up, with a response, a completion and a credit return inside the clear that the slice must drop
  task automatic phase_power_up();
    int dropped_before;
    reset_slice("power-up reset");
    step(20);
    dropped_before = dropped_seen;
    begin
      response_t response;
      completion_t completion;
      response.due = cycle;
      response.tag = 6'd0;
      response.data = bank_colors(9'd0, 1'b0, 999);
      responses.push_back(response);
      completion.due = cycle;
      completion.index = 9'd0;
      completion.mask = 4'hF;
      completion.parity = 1'b0;
      completions.push_back(completion);
      credit_due.push_back(cycle);
    end
    step();

    // Return a credit that reaches the slice in the last cycle of the clear, when the counter is loaded
    while (cycle < release_cycle + CLEAR_CYCLES - 2) begin
      step();
    end
    credit_due.push_back(cycle);
    step();
    if (dropped_seen - dropped_before != 4) begin
      fail("response, completion and credit returns inside the clear were not driven");
    end
    wait_clear();

    // Nothing issued, returned or freed until a quad arrives
    $display("cycle %0d: idle after the clear", cycle);
    step(32);
    if (requests_seen != 0 || reads_seen != 0 || completions_seen != 0) begin
      fail("the slice issued or returned something before any quad arrived");
    end
  endtask

  // One quad through every port, timed from its arrival
  task automatic phase_round_trip();
    int reads_before;
    $display("cycle %0d: one quad through request, response, pack read and completion", cycle);
    reads_before = reads_seen;
    raster_queue.push_back(next_quad());
    drain();
    if (reads_seen - reads_before != 1 || last_request_tag != 0) begin
      fail($sformatf("%0d pack reads and slot %0d for one quad after reset, expected one read of slot 0",
                     reads_seen - reads_before, last_request_tag));
    end
  endtask

  // Credits loaded from cfg_tbuf_credits at the end of the clear, with the dropped return not counted
  task automatic phase_credits();
    int requests_before;
    $display("cycle %0d: %0d credits, %0d quads with no credit returned", cycle, CREDITS, CREDITS + 1);
    drain();
    auto_credit = 0;
    requests_before = requests_seen;
    for (int i = 0; i <= CREDITS; i++) begin
      raster_queue.push_back(next_quad());
    end
    step(40);
    if (requests_seen - requests_before != CREDITS) begin
      fail($sformatf("%0d requests with %0d credits and none returned", requests_seen - requests_before, CREDITS));
    end
    auto_credit = 1;
    drain();
    if (requests_seen - requests_before != CREDITS + 1) begin
      fail($sformatf("%0d requests for %0d quads once the credits returned", requests_seen - requests_before,
                     CREDITS + 1));
    end
  endtask

  // Two bin ends. The bank holds the responses of bin N's last two quads while bin N+1's quads issue and return, and
  // the packer reads each parity past ready slots of the other.
  task automatic phase_bin_end();
    logic [32:0] bin_quads [4];
    int requests_before;
    int past_end_before;
    int past_other_before [2];
    int past_other [2];
    int eob_before [2];
    longint start;

    $display("cycle %0d: bins N and N+1 of 4 quads with their tokens, bin N's last 2 responses held, then bin N+2",
             cycle);
    drain();
    auto_pack = 0;
    requests_before = requests_seen;
    past_end_before = requests_past_bin_end[1];
    past_other_before = reads_past_other_parity;
    eob_before = eob_seen;

    // Send bin N and its token, and let its requests leave
    for (int i = 0; i < 4; i++) begin
      bin_quads[i] = next_quad(1'b0);
      raster_queue.push_back({1'b0, bin_quads[i]});
    end
    hold_quads[index_of(bin_quads[2])] = 1;
    hold_quads[index_of(bin_quads[3])] = 1;
    raster_queue.push_back(end_of_bin(1'b0));
    start = cycle;
    while (requests_seen - requests_before < 4 && cycle - start < 40) begin
      step();
    end

    // Send bin N+1, its token and bin N+2; the first quad of bin N+1 must be requested 4 cycles after it arrives
    for (int i = 0; i < 4; i++) begin
      raster_queue.push_back({1'b0, next_quad(1'b1)});
    end
    raster_queue.push_back(end_of_bin(1'b1));
    raster_queue.push_back({1'b0, next_quad(1'b0)});
    raster_queue.push_back({1'b0, next_quad(1'b0)});

    // Wait for bin N+1's responses while bin N's stay held, and 8 cycles more, in which an early report would show
    start = cycle;
    while (counted(1'b1) < 4 && cycle - start < 60) begin
      step();
    end
    if (requests_past_bin_end[1] - past_end_before != 4) begin
      fail($sformatf("%0d of bin N+1's 4 requests issued while bin N's responses were held, expected all 4",
                     requests_past_bin_end[1] - past_end_before));
    end
    if (counted(1'b1) < 4) begin
      fail("bin N+1's ready pulses did not come while bin N's responses were held");
    end
    step(8);
    $display("cycle %0d: bin N+1 ready, %0d end-of-bin reports so far", cycle,
             eob_seen[0] + eob_seen[1] - eob_before[0] - eob_before[1]);

    // Read bin N+1's oldest while bin N's first slot is the oldest ready one
    pack_orders.push_back(1'b1);
    step(6);

    // Release bin N's held responses, the last quad's first
    release_response(bin_quads[3]);
    step(2);
    release_response(bin_quads[2]);
    start = cycle;
    while (counted(1'b0) < 4 && cycle - start < 40) begin
      step();
    end

    // Read bin N's slots in arrival order past bin N+1's older ready slots
    pack_orders = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1};
    start = cycle;
    while ((pack_orders.size() > 0 || reads_due.size() > 0 || tokens.size() > 0) && cycle - start < 60) begin
      step();
    end
    if (pack_orders.size() > 0) begin
      fail($sformatf("%0d pack requests of bin N and N+1 never had a ready pulse to match", pack_orders.size()));
      pack_orders.delete();
    end
    past_other[0] = reads_past_other_parity[0] - past_other_before[0];
    past_other[1] = reads_past_other_parity[1] - past_other_before[1];
    if (past_other[0] < 2 || past_other[1] < 1) begin
      fail($sformatf("reads past a ready slot of the other parity: %0d of bin N and %0d of bin N+1, expected 2 and 1",
                     past_other[0], past_other[1]));
    end
    if (eob_seen[0] - eob_before[0] != 1 || eob_seen[1] - eob_before[1] != 1) begin
      fail($sformatf("%0d reports of bin N's end and %0d of bin N+1's, expected one each",
                     eob_seen[0] - eob_before[0], eob_seen[1] - eob_before[1]));
    end else begin
      $display("cycle %0d: each bin end reported once", cycle);
    end

    // Read bin N+2 and drain
    auto_pack = 1;
    drain();
  endtask

  // A core reset while a pack read is on its way: no response during or after the reset, and a quad in the
  // first cycle after the clear takes slot 0 again
  task automatic phase_reset_in_read(int offset);
    longint request_cycle;
    $display("cycle %0d: core reset %0d cycles after a pack request", cycle, offset);
    auto_pack = 0;
    raster_queue.push_back(next_quad());
    raster_queue.push_back(next_quad());
    while (ready_parities.size() == 0) begin
      step();
    end
    step(2);
    pack_now = 1;
    reset_with_pack = offset == 0;
    step();
    request_cycle = pack_sent_cycle;
    if (request_cycle != cycle - 1 || (offset == 0 && rst_n !== 1'b0)) begin
      fail("the pack request or the reset with it was not sent");
    end
    if (offset > 0) begin
      step(offset - 1);
      rst_n = 0;
    end
    auto_pack = 1;
    step(CORE_RESET_CYCLES);
    rst_n = 1;
    wait_clear();
    raster_queue.push_back(next_quad());
    drain();
    if (last_request_tag != 0) begin
      fail($sformatf("first quad after reset took slot %0d, every slot is free after reset", last_request_tag));
    end
  endtask

  //--------------------------------------------------------------------------
  // Runs

  initial begin
    quad_serial = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "ports";
    end
    $display("test %s", test);
    @(posedge clk);
    #(period_ns / 4.0);
    case (test)
      "ports": begin
        phase_power_up();
        phase_round_trip();
        phase_credits();
        phase_bin_end();
        for (int offset = 0; offset < 4; offset++) begin
          phase_reset_in_read(offset);
        end
        drain();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    $display("requests %0d, pack reads %0d, completions %0d, inputs dropped in reset or clear %0d", requests_seen,
             reads_seen, completions_seen, dropped_seen);
    $display("cycles %0d, errors %0d", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (cycle >= 20000);
    $display("ERROR cycle %0d: watchdog, the run did not finish", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

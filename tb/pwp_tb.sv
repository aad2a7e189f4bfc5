// Packer top-level testbench

`timescale 1ns/1ps

module pwp_tb;

  import pwp_tb_pkg::*;

  // Clock and reset
  real period_ns;
  logic clk;
  logic rst_n;
  logic rst_axil_n;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  // Rasterizer
  wire [1:0] rast_valid;
  wire [31:0] rast_quad0;
  wire [31:0] rast_quad1;
  wire rast_eob;
  wire rast_ready;

  // Tile buffer
  wire [7:0] tbuf_req_valid;
  wire [71:0] tbuf_req_quad;
  wire [47:0] tbuf_req_tag;
  wire [7:0] tbuf_req_parity;
  wire [7:0] tbuf_req_credit;
  wire [7:0] tbuf_rsp_valid;
  wire [47:0] tbuf_rsp_tag;
  wire [2047:0] tbuf_rsp_data;
  wire [7:0] tbuf_cpl_valid;
  wire [71:0] tbuf_cpl_quad;
  wire [31:0] tbuf_cpl_mask;
  wire [7:0] tbuf_cpl_parity;

  // Lane port
  wire lane_valid;
  wire lane_ready;
  wire [511:0] lane_data;
  wire [32:0] lane_quad0;
  wire [32:0] lane_quad1;
  wire [1:0] lane_quad_valid;
  wire lane_last;

  // Configuration port
  wire clk_axil_out;
  wire axil_awvalid;
  wire axil_awready;
  wire [7:0] axil_awaddr;
  wire axil_wvalid;
  wire axil_wready;
  wire [31:0] axil_wdata;
  wire [3:0] axil_wstrb;
  wire axil_bvalid;
  wire axil_bready;
  wire [1:0] axil_bresp;
  wire axil_arvalid;
  wire axil_arready;
  wire [7:0] axil_araddr;
  wire axil_rvalid;
  wire axil_rready;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;

  // Model side of every bench-driven input, seen by the design a little after the edge
  wire [1:0] rast_valid_model;
  wire [31:0] rast_quad0_model;
  wire [31:0] rast_quad1_model;
  wire rast_eob_model;
  wire [7:0] tbuf_req_credit_model;
  wire [7:0] tbuf_rsp_valid_model;
  wire [47:0] tbuf_rsp_tag_model;
  wire [2047:0] tbuf_rsp_data_model;
  wire [7:0] tbuf_cpl_valid_model;
  wire [71:0] tbuf_cpl_quad_model;
  wire [31:0] tbuf_cpl_mask_model;
  wire [7:0] tbuf_cpl_parity_model;
  wire lane_ready_model;
  wire axil_awvalid_model;
  wire [7:0] axil_awaddr_model;
  wire axil_wvalid_model;
  wire [31:0] axil_wdata_model;
  wire [3:0] axil_wstrb_model;
  wire axil_bready_model;
  wire axil_arvalid_model;
  wire [7:0] axil_araddr_model;
  wire axil_rready_model;

  // AXI slave outputs as the master samples them
  wire axil_awready_seen;
  wire axil_wready_seen;
  wire axil_bvalid_seen;
  wire [1:0] axil_bresp_seen;
  wire axil_arready_seen;
  wire axil_rvalid_seen;
  wire [31:0] axil_rdata_seen;
  wire [1:0] axil_rresp_seen;

  // Shader writes into the banks
  wire [7:0] write_valid;
  wire [71:0] write_quad;
  wire [31:0] write_mask;
  wire [31:0] write_enable;
  wire [7:0] write_parity;
  wire [2047:0] write_data;

  // Bench settings
  int bank_capacity;
  int bank_dequeue_percent;
  int bank_latency_min;
  int bank_latency_max;
  logic [63:0] bank_hold_tags [8];
  int shader_ready_percent;
  int shader_latency_min;
  int shader_latency_max;
  int discard_pixel_percent;
  int discard_quad_percent;
  logic shader_hold;
  int axil_ready_percent;
  logic bogus_allowed;
  logic [63:0] seed;
  logic [63:0] random_state;

  // Results of the models
  int bank_errors [8];
  int bank_peak [8];
  int axil_errors;
  int check_errors;
  longint cycle;
  longint accepted;
  longint delivered;
  longint completed;
  longint warps;
  longint outstanding;
  int latency_measured;
  int latency_worst;
  int bogus_seen;
  int open_bins_seen;
  int bin_now;
  int bin_now_quads;

  int errors;
  string test;
  longint accepted_base;
  longint warps_base;
  logic [31:0] error_expected;
  int primitive_tag;

  pwp_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_axil_n      (rst_axil_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rast_valid      (rast_valid),
    .rast_quad0      (rast_quad0),
    .rast_quad1      (rast_quad1),
    .rast_eob        (rast_eob),
    .rast_ready      (rast_ready),
    .tbuf_req_valid  (tbuf_req_valid),
    .tbuf_req_quad   (tbuf_req_quad),
    .tbuf_req_tag    (tbuf_req_tag),
    .tbuf_req_parity (tbuf_req_parity),
    .tbuf_req_credit (tbuf_req_credit),
    .tbuf_rsp_valid  (tbuf_rsp_valid),
    .tbuf_rsp_tag    (tbuf_rsp_tag),
    .tbuf_rsp_data   (tbuf_rsp_data),
    .tbuf_cpl_valid  (tbuf_cpl_valid),
    .tbuf_cpl_quad   (tbuf_cpl_quad),
    .tbuf_cpl_mask   (tbuf_cpl_mask),
    .tbuf_cpl_parity (tbuf_cpl_parity),
    .lane_valid      (lane_valid),
    .lane_ready      (lane_ready),
    .lane_data       (lane_data),
    .lane_quad0      (lane_quad0),
    .lane_quad1      (lane_quad1),
    .lane_quad_valid (lane_quad_valid),
    .lane_last       (lane_last),
    .clk_axil_out    (clk_axil_out),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp)
  );

  // Change inputs after the edge and sample the forwarded-clock outputs before it, so that no
  // delta-cycle order between the bench and the design's gated clocks decides a handshake
  localparam realtime DRIVE_DELAY = 0.1;
  assign #(DRIVE_DELAY) rast_valid = rast_valid_model;
  assign #(DRIVE_DELAY) rast_quad0 = rast_quad0_model;
  assign #(DRIVE_DELAY) rast_quad1 = rast_quad1_model;
  assign #(DRIVE_DELAY) rast_eob = rast_eob_model;
  assign #(DRIVE_DELAY) tbuf_req_credit = tbuf_req_credit_model;
  assign #(DRIVE_DELAY) tbuf_rsp_valid = tbuf_rsp_valid_model;
  assign #(DRIVE_DELAY) tbuf_rsp_tag = tbuf_rsp_tag_model;
  assign #(DRIVE_DELAY) tbuf_rsp_data = tbuf_rsp_data_model;
  assign #(DRIVE_DELAY) tbuf_cpl_valid = tbuf_cpl_valid_model;
  assign #(DRIVE_DELAY) tbuf_cpl_quad = tbuf_cpl_quad_model;
  assign #(DRIVE_DELAY) tbuf_cpl_mask = tbuf_cpl_mask_model;
  assign #(DRIVE_DELAY) tbuf_cpl_parity = tbuf_cpl_parity_model;
  assign #(DRIVE_DELAY) lane_ready = lane_ready_model;
  assign #(DRIVE_DELAY) axil_awvalid = axil_awvalid_model;
  assign #(DRIVE_DELAY) axil_awaddr = axil_awaddr_model;
  assign #(DRIVE_DELAY) axil_wvalid = axil_wvalid_model;
  assign #(DRIVE_DELAY) axil_wdata = axil_wdata_model;
  assign #(DRIVE_DELAY) axil_wstrb = axil_wstrb_model;
  assign #(DRIVE_DELAY) axil_bready = axil_bready_model;
  assign #(DRIVE_DELAY) axil_arvalid = axil_arvalid_model;
  assign #(DRIVE_DELAY) axil_araddr = axil_araddr_model;
  assign #(DRIVE_DELAY) axil_rready = axil_rready_model;
  assign #(DRIVE_DELAY) axil_awready_seen = axil_awready;
  assign #(DRIVE_DELAY) axil_wready_seen = axil_wready;
  assign #(DRIVE_DELAY) axil_bvalid_seen = axil_bvalid;
  assign #(DRIVE_DELAY) axil_bresp_seen = axil_bresp;
  assign #(DRIVE_DELAY) axil_arready_seen = axil_arready;
  assign #(DRIVE_DELAY) axil_rvalid_seen = axil_rvalid;
  assign #(DRIVE_DELAY) axil_rdata_seen = axil_rdata;
  assign #(DRIVE_DELAY) axil_rresp_seen = axil_rresp;

  pwp_tb_raster raster (
    .clk        (clk),
    .rast_ready (rast_ready),
    .rast_valid (rast_valid_model),
    .rast_quad0 (rast_quad0_model),
    .rast_quad1 (rast_quad1_model),
    .rast_eob   (rast_eob_model)
  );

  // Bank outputs, one variable per bank, packed into the port buses in one block
  logic bank_credit [8];
  logic bank_rsp_valid [8];
  logic [5:0] bank_rsp_tag [8];
  logic [255:0] bank_rsp_data [8];
  logic bank_cpl_valid [8];
  logic [8:0] bank_cpl_quad [8];
  logic [3:0] bank_cpl_mask [8];
  logic bank_cpl_parity [8];
  logic [7:0] credit_bus;
  logic [7:0] rsp_valid_bus;
  logic [47:0] rsp_tag_bus;
  logic [2047:0] rsp_data_bus;
  logic [7:0] cpl_valid_bus;
  logic [71:0] cpl_quad_bus;
  logic [31:0] cpl_mask_bus;
  logic [7:0] cpl_parity_bus;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_bus[s] = bank_credit[s];
      rsp_valid_bus[s] = bank_rsp_valid[s];
      rsp_tag_bus[6*s +: 6] = bank_rsp_tag[s];
      rsp_data_bus[256*s +: 256] = bank_rsp_data[s];
      cpl_valid_bus[s] = bank_cpl_valid[s];
      cpl_quad_bus[9*s +: 9] = bank_cpl_quad[s];
      cpl_mask_bus[4*s +: 4] = bank_cpl_mask[s];
      cpl_parity_bus[s] = bank_cpl_parity[s];
    end
  end

  assign tbuf_req_credit_model = credit_bus;
  assign tbuf_rsp_valid_model = rsp_valid_bus;
  assign tbuf_rsp_tag_model = rsp_tag_bus;
  assign tbuf_rsp_data_model = rsp_data_bus;
  assign tbuf_cpl_valid_model = cpl_valid_bus;
  assign tbuf_cpl_quad_model = cpl_quad_bus;
  assign tbuf_cpl_mask_model = cpl_mask_bus;
  assign tbuf_cpl_parity_model = cpl_parity_bus;

  for (genvar s = 0; s < 8; s++) begin : g_bank
    pwp_tb_bank #(.SLICE(s)) bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .capacity        (bank_capacity),
      .dequeue_percent (bank_dequeue_percent),
      .latency_min     (bank_latency_min),
      .latency_max     (bank_latency_max),
      .hold_tags       (bank_hold_tags[s]),
      .seed            (seed),
      .req_valid       (tbuf_req_valid[s]),
      .req_quad        (tbuf_req_quad[9*s +: 9]),
      .req_tag         (tbuf_req_tag[6*s +: 6]),
      .req_parity      (tbuf_req_parity[s]),
      .req_credit      (bank_credit[s]),
      .rsp_valid       (bank_rsp_valid[s]),
      .rsp_tag         (bank_rsp_tag[s]),
      .rsp_data        (bank_rsp_data[s]),
      .write_valid     (write_valid[s]),
      .write_quad      (write_quad[9*s +: 9]),
      .write_mask      (write_mask[4*s +: 4]),
      .write_enable    (write_enable[4*s +: 4]),
      .write_parity    (write_parity[s]),
      .write_data      (write_data[256*s +: 256]),
      .cpl_valid       (bank_cpl_valid[s]),
      .cpl_quad        (bank_cpl_quad[s]),
      .cpl_mask        (bank_cpl_mask[s]),
      .cpl_parity      (bank_cpl_parity[s]),
      .errors          (bank_errors[s]),
      .occupancy_peak  (bank_peak[s])
    );
  end

  pwp_tb_shader shader (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .ready_percent         (shader_ready_percent),
    .latency_min           (shader_latency_min),
    .latency_max           (shader_latency_max),
    .discard_pixel_percent (discard_pixel_percent),
    .discard_quad_percent  (discard_quad_percent),
    .hold                  (shader_hold),
    .seed                  (seed),
    .lane_valid            (lane_valid),
    .lane_ready            (lane_ready_model),
    .lane_data             (lane_data),
    .lane_quad0            (lane_quad0),
    .lane_quad1            (lane_quad1),
    .lane_quad_valid       (lane_quad_valid),
    .lane_last             (lane_last),
    .write_valid           (write_valid),
    .write_quad            (write_quad),
    .write_mask            (write_mask),
    .write_enable          (write_enable),
    .write_parity          (write_parity),
    .write_data            (write_data)
  );

  pwp_tb_axil axil (
    .aclk          (clk_axil_out),
    .rst_n         (rst_axil_n),
    .ready_percent (axil_ready_percent),
    .seed          (seed),
    .awvalid       (axil_awvalid_model),
    .awready       (axil_awready_seen),
    .awaddr        (axil_awaddr_model),
    .wvalid        (axil_wvalid_model),
    .wready        (axil_wready_seen),
    .wdata         (axil_wdata_model),
    .wstrb         (axil_wstrb_model),
    .bvalid        (axil_bvalid_seen),
    .bready        (axil_bready_model),
    .bresp         (axil_bresp_seen),
    .arvalid       (axil_arvalid_model),
    .arready       (axil_arready_seen),
    .araddr        (axil_araddr_model),
    .rvalid        (axil_rvalid_seen),
    .rready        (axil_rready_model),
    .rdata         (axil_rdata_seen),
    .rresp         (axil_rresp_seen),
    .errors        (axil_errors)
  );

  pwp_tb_check check (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .rst_axil_n            (rst_axil_n),
    .test_mode             (test_mode),
    .period_ns             (period_ns),
    .discard_pixel_percent (discard_pixel_percent),
    .discard_quad_percent  (discard_quad_percent),
    .bank_capacity         (bank_capacity),
    .bogus_allowed         (bogus_allowed),
    .rast_valid            (rast_valid),
    .rast_quad0            (rast_quad0),
    .rast_quad1            (rast_quad1),
    .rast_eob              (rast_eob),
    .rast_ready            (rast_ready),
    .tbuf_req_valid        (tbuf_req_valid),
    .tbuf_req_quad         (tbuf_req_quad),
    .tbuf_req_tag          (tbuf_req_tag),
    .tbuf_req_parity       (tbuf_req_parity),
    .tbuf_req_credit       (tbuf_req_credit),
    .tbuf_rsp_valid        (tbuf_rsp_valid),
    .tbuf_rsp_tag          (tbuf_rsp_tag),
    .tbuf_rsp_data         (tbuf_rsp_data),
    .tbuf_cpl_valid        (tbuf_cpl_valid),
    .tbuf_cpl_quad         (tbuf_cpl_quad),
    .tbuf_cpl_mask         (tbuf_cpl_mask),
    .tbuf_cpl_parity       (tbuf_cpl_parity),
    .lane_valid            (lane_valid),
    .lane_ready            (lane_ready),
    .lane_data             (lane_data),
    .lane_quad0            (lane_quad0),
    .lane_quad1            (lane_quad1),
    .lane_quad_valid       (lane_quad_valid),
    .lane_last             (lane_last),
    .clk_axil_out          (clk_axil_out),
    .errors                (check_errors),
    .cycle                 (cycle),
    .accepted              (accepted),
    .delivered             (delivered),
    .completed             (completed),
    .warps                 (warps),
    .outstanding           (outstanding),
    .latency_measured      (latency_measured),
    .latency_worst         (latency_worst),
    .bogus_seen            (bogus_seen),
    .open_bins_seen        (open_bins_seen),
    .bin_now               (bin_now),
    .bin_now_quads         (bin_now_quads)
  );

  // Core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Count cycles in which the rasterizer port is ready
  int ready_cycles;
  always @(posedge clk) begin
    ready_cycles += rast_ready === 1'b1;
  end

  // Watch for a request of one slice with a given tag, and for its response
  int watch_slice;
  int watch_tag;
  bit watch_seen;
  int watch_quad;
  bit watch_answered;
  initial begin
    watch_slice = 0;
    watch_tag = -1;
    watch_seen = 0;
    watch_quad = 0;
    watch_answered = 0;
  end
  always @(posedge clk) begin
    if (tbuf_req_valid[watch_slice] === 1'b1 && int'(tbuf_req_tag[6*watch_slice +: 6]) == watch_tag) begin
      watch_seen = 1;
      watch_quad = int'(tbuf_req_quad[9*watch_slice +: 9]);
    end
    if (tbuf_rsp_valid[watch_slice] === 1'b1 && int'(tbuf_rsp_tag[6*watch_slice +: 6]) == watch_tag) begin
      watch_answered = 1;
    end
  end

  // Requests, deliveries and completions of each quad index, seen at the ports
  int request_count [8][512];
  int completion_count [8][512];
  int delivery_count [8][512];
  longint completion_cycle [8][512];
  longint request_cycle [8][512];
  int slice_requests [8];
  bit beat_log_on;
  logic [7:0] beat_log [$];
  initial begin
    beat_log_on = 0;
    for (int s = 0; s < 8; s++) begin
      slice_requests[s] = 0;
      for (int i = 0; i < 512; i++) begin
        request_count[s][i] = 0;
        completion_count[s][i] = 0;
        delivery_count[s][i] = 0;
        completion_cycle[s][i] = -1;
        request_cycle[s][i] = -1;
      end
    end
  end
  always @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (tbuf_req_valid[s] === 1'b1) begin
        request_count[s][tbuf_req_quad[9*s +: 9]]++;
        request_cycle[s][tbuf_req_quad[9*s +: 9]] = cycle;
        slice_requests[s]++;
      end
      if (tbuf_cpl_valid[s] === 1'b1) begin
        completion_count[s][tbuf_cpl_quad[9*s +: 9]]++;
        completion_cycle[s][tbuf_cpl_quad[9*s +: 9]] = cycle;
      end
    end
    if (lane_valid === 1'b1 && lane_ready === 1'b1) begin
      if (beat_log_on) begin
        beat_log.push_back({lane_quad_valid, 3'(slice_of(lane_quad0)), 3'(slice_of(lane_quad1))});
      end
      if (lane_quad_valid[0] === 1'b1) begin
        delivery_count[slice_of(lane_quad0)][index_of(lane_quad0)]++;
      end
      if (lane_quad_valid[1] === 1'b1) begin
        delivery_count[slice_of(lane_quad1)][index_of(lane_quad1)]++;
      end
    end
  end

  // Count forwarded AXI clock edges
  int axil_rises;
  initial axil_rises = 0;
  always @(posedge clk_axil_out) begin
    axil_rises++;
  end

  // Count warps of four beats
  int warp_beats;
  int full_warps;
  initial begin
    warp_beats = 0;
    full_warps = 0;
  end
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      warp_beats = 0;
    end else if (lane_valid === 1'b1 && lane_ready === 1'b1) begin
      warp_beats++;
      if (lane_last) begin
        full_warps += warp_beats == 4;
        warp_beats = 0;
      end
    end
  end

  // Measure clk_axil_out while a window is open
  bit clock_window;
  realtime clock_rise;
  realtime clock_fall;
  realtime shortest_period;
  realtime shortest_high;
  realtime shortest_low;
  int clock_periods;
  initial clock_window = 0;

  task automatic open_clock_window();
    clock_rise = -1.0;
    clock_fall = -1.0;
    shortest_period = 1.0e9;
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    clock_periods = 0;
    clock_window = 1;
  endtask

  always @(clk_axil_out) begin
    realtime now;
    now = $realtime;
    if (!clock_window || test_mode !== 1'b0 || $isunknown(clk_axil_out)) begin
      clock_rise = -1.0;
      clock_fall = -1.0;
    end else if (clk_axil_out) begin
      if (clock_rise >= 0.0) begin
        clock_periods++;
        if (now - clock_rise < shortest_period) begin
          shortest_period = now - clock_rise;
        end
      end
      if (clock_fall >= 0.0 && now - clock_fall < shortest_low) begin
        shortest_low = now - clock_fall;
      end
      clock_rise = now;
    end else begin
      if (clock_rise >= 0.0 && now - clock_rise < shortest_high) begin
        shortest_high = now - clock_rise;
      end
      clock_fall = now;
    end
  end

  // Every output but the forwarded clock, for the reset assertion checks
  wire [754:0] core_outputs = {rast_ready, tbuf_req_valid, tbuf_req_quad, tbuf_req_tag, tbuf_req_parity, lane_valid,
                               lane_data, lane_quad0, lane_quad1, lane_quad_valid, lane_last, scan_out};
  wire [40:0] axil_outputs = {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rdata,
                              axil_rresp};
  wire [4:0] axil_handshakes = {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid};

  //--------------------------------------------------------------------------
  // Helpers

  task automatic fail(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int random_range(int low, int high);
    logic [31:0] value;
    random_state = mix64(random_state);
    value = random_state[63:32];
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Set the bench back to clean, fast traffic
  task automatic default_settings();
    bank_capacity = 8;
    bank_dequeue_percent = 100;
    bank_latency_min = 2;
    bank_latency_max = 8;
    for (int s = 0; s < 8; s++) begin
      bank_hold_tags[s] = 64'h0;
    end
    shader_ready_percent = 100;
    shader_latency_min = 8;
    shader_latency_max = 40;
    discard_pixel_percent = 0;
    discard_quad_percent = 0;
    shader_hold = 0;
    axil_ready_percent = 100;
    bogus_allowed = 0;
  endtask

  // Assert a reset at a point inside the clock period
  task automatic assert_at_offset(ref logic reset_line, input real fraction);
    @(posedge clk);
    #(period_ns * fraction);
    reset_line = 0;
  endtask

  // Take the core through a reset of the given length
  task automatic core_reset(int length, real fraction);
    int rises;
    assert_at_offset(rst_n, fraction);
    rises = axil_rises;
    cycles(length);
    #(period_ns * 0.37);

    // The AXI clock runs on through a core reset alone
    if (rst_axil_n && (axil_rises - rises < length / 2 - 1 || axil_rises - rises > length / 2 + 1)) begin
      fail($sformatf("clk_axil_out rose %0d times in %0d core cycles of core reset", axil_rises - rises, length));
    end
    rst_n = 1;
    accepted_base = accepted;
    warps_base = warps;
  endtask

  // Assert a reset a given time before an edge, and check that no output moves up to the next clk edge and,
  // for a lead beyond one period, up to the edge itself
  task automatic assert_before_edge(ref logic reset_line, input real lead, input string name);
    logic [754:0] core_before;
    logic [40:0] axil_before;
    logic [4:0] handshakes_before;
    logic ready_before;
    logic lane_before;
    logic [7:0] requests_before;
    real core_lead;
    core_lead = lead > period_ns ? lead - period_ns : lead;
    core_before = core_outputs;
    axil_before = axil_outputs;
    handshakes_before = axil_handshakes;
    ready_before = rast_ready;
    lane_before = lane_valid;
    requests_before = tbuf_req_valid;
    reset_line = 0;

    #(core_lead - 0.001);
    if (core_outputs !== core_before || axil_outputs !== axil_before) begin
      fail($sformatf("outputs changed between the assertion of %s, %.3f ns before an edge, and the next clk edge: rast_ready %b to %b, lane_valid %b to %b, tbuf_req_valid %h to %h, AXI readies and valids %b to %b",
                     name, lead, ready_before, rast_ready, lane_before, lane_valid, requests_before, tbuf_req_valid,
                     handshakes_before, axil_handshakes));
    end
    if (lead > core_lead) begin
      #(lead - core_lead);
      if (axil_outputs !== axil_before) begin
        fail($sformatf("AXI outputs changed between the assertion of %s, %.3f ns before a clk_axil_out edge, and that edge: readies and valids %b to %b",
                       name, lead, handshakes_before, axil_handshakes));
      end
    end
  endtask

  task automatic axil_reset(int length_axil, real fraction);
    assert_at_offset(rst_axil_n, fraction);
    repeat (length_axil) @(posedge clk_axil_out);
    #(period_ns * 0.21);
    rst_axil_n = 1;
  endtask

  // Power-up: both resets from time zero
  task automatic power_up();
    rst_n = 0;
    rst_axil_n = 0;
    cycles(CORE_RESET_CYCLES + 4);
    #(period_ns * 0.3);
    rst_n = 1;
    rst_axil_n = 1;
    accepted_base = accepted;
    warps_base = warps;
    cycles(CLEAR_CYCLES + 16);
    $display("cycle %0d: out of reset", cycle);
  endtask

  // Register access with checks
  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           logic [1:0] expected = RESP_OKAY, int order = 0);
    logic [1:0] response;
    bit done;
    axil.write(address, data, strobe, order, response, done);
    if (!done) begin
      fail($sformatf("write to 0x%02h did not finish", address));
    end else if (response !== expected) begin
      fail($sformatf("write to 0x%02h: response %b, expected %b", address, response, expected));
    end
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit done;
    axil.read(address, data, response, done);
    if (!done) begin
      fail($sformatf("read of 0x%02h did not finish", address));
    end else if (response !== expected) begin
      fail($sformatf("read of 0x%02h: response %b, expected %b", address, response, expected));
    end
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%02h reads %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  // End the run on a hang, with the state of the scoreboard
  task automatic hang(string text);
    logic [31:0] status;
    fail(text);
    reg_read(REG_STATUS, status);
    $display("STATUS %h, rast_ready %b, lane_valid %b, %0d transfers waiting, %0d quads outstanding", status, rast_ready,
             lane_valid, raster.waiting(), outstanding);
    check.report_waiting();
    $display("bank queues: %0d %0d %0d %0d %0d %0d %0d %0d, reads in the arrays: %0d %0d %0d %0d %0d %0d %0d %0d",
             g_bank[0].bank.requests.size(), g_bank[1].bank.requests.size(), g_bank[2].bank.requests.size(),
             g_bank[3].bank.requests.size(), g_bank[4].bank.requests.size(), g_bank[5].bank.requests.size(),
             g_bank[6].bank.requests.size(), g_bank[7].bank.requests.size(), g_bank[0].bank.responses.size(),
             g_bank[1].bank.responses.size(), g_bank[2].bank.responses.size(), g_bank[3].bank.responses.size(),
             g_bank[4].bank.responses.size(), g_bank[5].bank.responses.size(), g_bank[6].bank.responses.size(),
             g_bank[7].bank.responses.size());
    finish_run();
  endtask

  // Wait until the driver has room, or fail when nothing is accepted
  task automatic wait_for_room(int room);
    longint last_accept;
    longint last_count;
    last_accept = cycle;
    last_count = accepted;
    while (raster.waiting() > room) begin
      @(posedge clk);
      if (accepted != last_count) begin
        last_count = accepted;
        last_accept = cycle;
      end
      if (cycle - last_accept > 6000) begin
        hang("rasterizer transfers not taken for 6000 cycles");
      end
    end
  endtask

  // Wait until every quad is delivered and completed
  task automatic drain(int limit = 6000);
    longint last_progress;
    longint last_count;
    int waited;
    waited = 0;
    last_count = -1;
    last_progress = cycle;
    while (raster.waiting() != 0 || outstanding != 0 || shader.pending_writes() != 0) begin
      @(posedge clk);
      if (accepted + delivered + completed != last_count) begin
        last_count = accepted + delivered + completed;
        last_progress = cycle;
      end
      if (cycle - last_progress > limit) begin
        hang($sformatf("no progress for %0d cycles: %0d quads delivered, %0d completed", limit, delivered, completed));
      end
    end
    cycles(4);
  endtask

  // Port clock edges of all register files so far, sampled away from the clock edges
  task automatic port_edges(output longint read_edges, output longint write_edges);
    @(negedge clk);
    read_edges = fakeregfile_activity::read_edges;
    write_edges = fakeregfile_activity::write_edges;
  endtask

  // Counters, status and errors after clean traffic. The register reads after the ERROR read see an idle core,
  // in which no port gate may open: no quad is queued or held, every completion has been taken and the clear is
  // over, so no register file may see a clock edge. The counts are read without waiting for a clock phase, so that
  // the register reads keep their timing, and an edge of a damaged gate at the sampling instant moves a nonzero
  // count by one at most.
  task automatic final_registers();
    logic [31:0] data;
    longint read_start;
    longint write_start;
    longint idle_start;
    drain();
    reg_expect(REG_ERROR, error_expected);
    read_start = fakeregfile_activity::read_edges;
    write_start = fakeregfile_activity::write_edges;
    idle_start = cycle;
    reg_expect(REG_QUAD_COUNT, 32'(accepted - accepted_base));
    reg_expect(REG_WARP_COUNT, 32'(warps - warps_base));
    reg_read(REG_STATUS, data);
    if (data !== {20'h0, 2'(bin_now_quads > 0 ? 1 : 0), 1'(bin_now & 1), 9'h000}) begin
      fail($sformatf("STATUS reads %h after drain, expected no blocked head, no clear, oldest parity %0d, %0d open bins",
                     data, bin_now & 1, bin_now_quads > 0 ? 1 : 0));
    end
    if (fakeregfile_activity::read_edges != read_start || fakeregfile_activity::write_edges != write_start) begin
      fail($sformatf("register files clocked in an idle core: %0d read and %0d write port edges in %0d cycles",
                     fakeregfile_activity::read_edges - read_start, fakeregfile_activity::write_edges - write_start,
                     cycle - idle_start));
    end
  endtask

  //--------------------------------------------------------------------------
  // Traffic

  // Send one quad pair
  task automatic send(int gap, logic [1:0] valid, logic [31:0] quad0, logic [31:0] quad1, logic eob = 0);
    raster.push(gap, valid, quad0, quad1, eob);
  endtask

  task automatic send_eob(int gap = 0);
    raster.push(gap, 2'b00, 32'h0, 32'h0, 1'b1);
  endtask

  // Wait for the driver to empty
  task automatic flush_driver();
    wait_for_room(0);
  endtask

  // Random quad in a small region, so quads meet on pixels
  function automatic logic [31:0] random_quad(int width, int height);
    primitive_tag++;
    return make_quad(random_range(0, width - 1), random_range(0, height - 1), 4'(random_range(0, 15)), primitive_tag);
  endfunction

  // Quad of a given slice and slice index
  function automatic logic [31:0] slice_quad(int slice, int index, logic [3:0] mask = 4'hF);
    primitive_tag++;
    return make_quad(4 * (index % 16) + slice % 4, 2 * (index / 16) + slice / 4, mask, primitive_tag);
  endfunction

  // Hazard-free pairs over all eight slices, one column pair per transfer, no end of bin
  int steady_position;
  initial steady_position = 0;

  task automatic steady_traffic(int transfers);
    for (int i = 0; i < transfers; i++) begin
      int x;
      int row;
      x = steady_position % 64;
      row = (steady_position / 64) % 32;
      primitive_tag++;
      send(0, 2'b11, make_quad(x, 2 * row, 4'hF, primitive_tag), make_quad(x, 2 * row + 1, 4'hF, primitive_tag));
      steady_position++;
    end
  endtask

  task automatic random_traffic(int count, int width, int height, int eob_percent, int gap_percent);
    int sent;
    int gap;
    bit eob;
    logic [1:0] valid;
    logic [31:0] first;
    logic [31:0] second;
    sent = 0;
    while (sent < count) begin
      case (random_range(0, 3))
        0: valid = 2'b01;
        1: valid = 2'b10;
        default: valid = 2'b11;
      endcase
      gap = random_chance(gap_percent) ? random_range(1, 6) : 0;
      eob = random_chance(eob_percent);
      first = random_quad(width, height);
      second = random_quad(width, height);
      send(gap, valid, first, second, eob);
      sent += valid[0] + valid[1];
      wait_for_room(16);
    end
  endtask

  // One bin of screen traffic: 8x8-quad blocks split into two triangles along the diagonal
  task automatic screen_bin(bit eob);
    logic [31:0] pending [$];
    logic [31:0] first;
    logic [31:0] second;
    for (int block_y = 0; block_y < 64; block_y += 8) begin
      for (int block_x = 0; block_x < 64; block_x += 8) begin
        for (int triangle = 0; triangle < 2; triangle++) begin
          primitive_tag++;
          for (int y = block_y; y < block_y + 8; y += 2) begin
            for (int x = block_x; x < block_x + 8; x++) begin
              for (int row = 0; row < 2; row++) begin
                int dx;
                int dy;
                dx = x - block_x;
                dy = y + row - block_y;
                if (dy > dx && triangle == 0 || dy < dx && triangle == 1) begin
                  pending.push_back(make_quad(x, y + row, 4'b1111, primitive_tag));
                end else if (dy == dx) begin
                  pending.push_back(make_quad(x, y + row, triangle == 0 ? 4'b1101 : 4'b0010, primitive_tag));
                end
              end
            end
          end
        end
      end
    end
    while (pending.size() > 0) begin
      first = pending.pop_front();
      if (pending.size() > 0) begin
        second = pending.pop_front();
        send(0, 2'b11, first, second, eob && pending.size() == 0);
      end else begin
        send(0, 2'b01, first, 32'h0, eob);
      end
      wait_for_room(64);
    end
  endtask

  //--------------------------------------------------------------------------
  // Generated cases

  logic [319:0] records [0:8191];

  task automatic run_case(string name);
    string path;
    int count;
    int expected_quads;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < 8192; i++) begin
      records[i] = {REC_END, 312'h0};
    end
    $readmemh(path, records);
    if (records[0][319:312] == REC_END) begin
      fail($sformatf("case file %s is missing or empty", path));
      return;
    end

    // Hand the expected quads to the checker in acceptance order
    expected_quads = 0;
    for (int i = 0; i < 8192 && records[i][319:312] != REC_END; i++) begin
      if (records[i][319:312] == REC_EXPECT_QUAD) begin
        check.expect_quad(records[i][32:0], records[i][289:34]);
        expected_quads++;
      end
    end
    $display("cycle %0d: case %s, %0d expected quads", cycle, name, expected_quads);

    count = 0;
    for (int i = 0; i < 8192 && records[i][319:312] != REC_END; i++) begin
      logic [319:0] record;
      record = records[i];
      // Let waits and holds overlap the transfers before them, so that a hold can outlast a stalled transfer
      if (!(record[319:312] inside {REC_TRANSFER, REC_EXPECT_QUAD, REC_HOLD, REC_WAIT})) begin
        flush_driver();
      end
      case (record[319:312])
        REC_CONFIG: begin
          discard_pixel_percent = int'(record[27:20]);
          discard_quad_percent = int'(record[35:28]);
          shader_latency_min = int'(record[43:36]);
          shader_latency_max = int'(record[51:44]);
          reg_write(REG_IDLE_TIMEOUT, {16'h0, record[15:0]});
        end
        REC_TRANSFER: begin
          send(int'(record[7:0]), record[9:8], record[63:32], record[95:64], record[10]);
          count++;
        end
        REC_HOLD: begin
          shader_hold = record[0];
        end
        REC_WAIT: begin
          cycles(int'(record[15:0]));
        end
        REC_DRAIN: begin
          drain();
        end
        REC_BOGUS: begin
          int seen;
          seen = bogus_seen;
          bogus_allowed = 1;
          shader.inject_bogus(int'(record[18:16]), record[8:0], record[12:9], record[13]);
          while (bogus_seen == seen) begin
            @(posedge clk);
          end
          bogus_allowed = 0;
        end
        REC_EXPECT_ERROR: begin
          cycles(8);
          reg_expect(REG_ERROR, record[31:0]);
        end
        REC_EXPECT_COUNT: begin
          reg_expect(REG_QUAD_COUNT, record[31:0]);
        end
        REC_AXI_WRITE: begin
          reg_write(record[7:0], record[39:8], record[43:40], record[45:44]);
        end
        REC_AXI_READ: begin
          logic [31:0] data;
          reg_read(record[7:0], data, record[73:72]);
          if ((data & record[71:40]) !== (record[39:8] & record[71:40])) begin
            fail($sformatf("case %s: register 0x%02h reads %h, expected %h under mask %h", name, record[7:0], data,
                           record[39:8], record[71:40]));
          end
        end
        REC_AXI_SAME: begin
          logic [31:0] data;
          logic [1:0] read_response;
          logic [1:0] write_response;
          bit done;
          axil.write_and_read(record[7:0], record[39:8], record[43:40], data, read_response, write_response, done);
          if (!done || read_response !== RESP_OKAY || write_response !== RESP_OKAY) begin
            fail($sformatf("case %s: write and read of 0x%02h in one cycle did not finish with OKAY", name, record[7:0]));
          end else if ((data & record[107:76]) !== (record[75:44] & record[107:76])) begin
            fail($sformatf("case %s: read in the cycle of a write to 0x%02h returned %h, expected the old value %h",
                           name, record[7:0], data, record[75:44]));
          end
        end
        REC_EXPECT_QUAD: begin
        end
        REC_CORE_RESET: begin
          core_reset(CORE_RESET_CYCLES, 0.5);
          cycles(CLEAR_CYCLES + 8);
        end
        default: begin
          fail($sformatf("case %s: unknown record type %h", name, record[319:312]));
        end
      endcase
    end
    flush_driver();
    drain();
    if (check.expected_left() != 0) begin
      fail($sformatf("case %s: %0d expected quads never accepted", name, check.expected_left()));
    end
    $display("cycle %0d: case %s done, %0d transfers", cycle, name, count);
  endtask

  //--------------------------------------------------------------------------
  // Runs

  // Sustained screen traffic for throughput and power
  task automatic test_workload();
    longint start_cycle;
    longint start_accepted;
    longint start_warps;
    longint window;
    longint quads_per_kcycle;
    longint cycles_per_warp_x100;
    shader_latency_min = 20;
    shader_latency_max = 60;
    discard_pixel_percent = 3;
    discard_quad_percent = 1;
    fork
      begin
        for (int bin = 0; bin < 4; bin++) begin
          screen_bin(1);
        end
      end
      begin
        wait (accepted - accepted_base >= 512);
        start_cycle = cycle;
        start_accepted = accepted;
        start_warps = warps;
      end
    join
    flush_driver();
    window = cycle - start_cycle;
    quads_per_kcycle = (accepted - start_accepted) * 1000 / window;
    cycles_per_warp_x100 = window * 100 / (warps - start_warps);
    $display("steady window: %0d cycles, %0d quads, %0d warps", window, accepted - start_accepted, warps - start_warps);
    $display("FIGURE quads_per_kcycle %0d", quads_per_kcycle);
    $display("FIGURE cycles_per_warp_x100 %0d", cycles_per_warp_x100);
    if (quads_per_kcycle < 1980) begin
      fail($sformatf("throughput %0d quads per 1000 cycles, below 1980", quads_per_kcycle));
    end
    if (cycles_per_warp_x100 > 404) begin
      fail($sformatf("%0d.%02d cycles per warp, above 4.04", cycles_per_warp_x100 / 100, cycles_per_warp_x100 % 100));
    end
    final_registers();
  endtask

  // Same-pixel quads, chains, the merged-update sequence and discards
  task automatic test_hazards();
    run_case("hazards");
    discard_pixel_percent = 25;
    discard_quad_percent = 10;
    shader_latency_min = 1;
    shader_latency_max = 40;
    $display("cycle %0d: random traffic on a small region", cycle);
    random_traffic(3000, 8, 4, 1, 10);
    random_traffic(1000, 2, 2, 0, 0);
    final_registers();
  endtask

  // Two-pixel-wide vertical primitive: two slices, one quad per cycle each
  task automatic narrow_columns(int bin_count, int columns);
    for (int bin = 0; bin < bin_count; bin++) begin
      for (int column = 0; column < columns; column++) begin
        primitive_tag++;
        for (int y = 0; y < 64; y += 2) begin
          send(0, 2'b11, make_quad(4 * column + 1, y, 4'hF, primitive_tag),
               make_quad(4 * column + 1, y + 1, 4'hF, primitive_tag), column == columns - 1 && y == 62);
        end
      end
    end
  endtask

  // Two-pixel-tall horizontal primitive: one quad row, four slices taking every fourth quad
  task automatic narrow_rows(int bin_count, int rows);
    for (int bin = 0; bin < bin_count; bin++) begin
      for (int row = 0; row < rows; row++) begin
        primitive_tag++;
        for (int x = 0; x < 64; x += 2) begin
          send(0, 2'b11, make_quad(x, row, 4'hF, primitive_tag), make_quad(x + 1, row, 4'hF, primitive_tag),
               row == rows - 1 && x == 62);
        end
      end
    end
  endtask

  function automatic real rate(longint quads, longint span);
    return real'(quads) * 1000.0 / real'(span);
  endfunction

  // Sustained rate of a narrow primitive in bins of 1024 quads. The window starts after the warm-up bins, because a
  // bin end costs the rasterizer port nothing until the slice queues have filled.
  localparam int SUSTAINED_WARMUP_BINS = 2;
  localparam int SUSTAINED_BINS = 8;

  task automatic sustained_rate(string name, int bin_count, output real figure);
    longint start_accepted;
    longint window_cycle;
    longint window_accepted;
    longint mark_cycle;
    longint mark_accepted;
    start_accepted = accepted;
    window_cycle = cycle;
    window_accepted = accepted;
    fork
      begin
        if (name == "horizontal") begin
          narrow_rows(bin_count, 16);
        end else begin
          narrow_columns(bin_count, 16);
        end
        flush_driver();
      end
      begin
        mark_cycle = cycle;
        mark_accepted = accepted;
        for (int bin = 1; bin <= bin_count; bin++) begin
          wait (accepted - start_accepted >= 1024 * bin);
          if (bin == SUSTAINED_WARMUP_BINS) begin
            window_cycle = cycle;
            window_accepted = accepted;
          end
          // Report every tenth bin
          if (bin % 10 == 0 && bin < bin_count) begin
            $display("%s primitive, bins %0d to %0d: %.1f quads per 1000 cycles", name, bin - 9, bin,
                     rate(accepted - mark_accepted, cycle - mark_cycle));
            mark_cycle = cycle;
            mark_accepted = accepted;
          end
        end
      end
    join
    figure = rate(accepted - window_accepted, cycle - window_cycle);
    $display("%s primitive, sustained with completions over bins %0d to %0d (%0d quads in %0d cycles): %.1f quads per 1000 cycles",
             name, SUSTAINED_WARMUP_BINS + 1, bin_count, accepted - window_accepted, cycle - window_cycle, figure);
  endtask

  task automatic test_narrow();
    longint start_cycle;
    longint start_accepted;
    real burst;
    real sustained;
    int bin_count;
    string goal;

    // Hold both sustained rates to 1980 quads per 1000 cycles, or only the one that a check names
    goal = "both";
    if ($test$plusargs("sustained_goal") && !$value$plusargs("sustained_goal=%s", goal)) begin
      goal = "vertical";
    end
    if (!$value$plusargs("sustained_bins=%d", bin_count)) begin
      bin_count = SUSTAINED_BINS;
    end
    if (bin_count <= SUSTAINED_WARMUP_BINS) begin
      fail($sformatf("%0d sustained bins leave no window after the %0d warm-up bins", bin_count, SUSTAINED_WARMUP_BINS));
      return;
    end

    // Burst before the first completion returns: request credits alone set the pace
    shader_latency_min = 400;
    shader_latency_max = 420;
    fork
      narrow_columns(1, 6);
      begin
        wait (accepted - accepted_base >= 32);
        start_cycle = cycle;
        start_accepted = accepted;
      end
    join
    flush_driver();
    burst = rate(accepted - start_accepted, cycle - start_cycle);
    $display("narrow primitive, burst: %.1f quads per 1000 cycles over %0d cycles", burst, cycle - start_cycle);
    if (burst < 1980.0) begin
      fail($sformatf("narrow primitive runs at %.1f quads per 1000 cycles before any completion, below 1980", burst));
    end
    drain();

    // Sustained, with completions returning to the same scoreboard banks
    shader_latency_min = 8;
    shader_latency_max = 24;
    sustained_rate("narrow", bin_count, sustained);
    if (goal != "horizontal" && sustained < 1980.0) begin
      fail($sformatf("narrow primitive sustains %.1f quads per 1000 cycles with completions returning, below 1980",
                     sustained));
    end
    drain();

    // The same for a horizontal primitive, whose quads alternate banks along the row
    sustained_rate("horizontal", bin_count, sustained);
    if (goal != "vertical" && sustained < 1980.0) begin
      fail($sformatf("horizontal primitive sustains %.1f quads per 1000 cycles with completions returning, below 1980",
                     sustained));
    end
    final_registers();
  endtask

  // Lane back-pressure, slow banks, long and reordered responses, credit settings
  task automatic test_backpressure();
    int credits [3] = '{3, 0, 15};
    for (int phase = 0; phase < 3; phase++) begin
      int capacity;
      capacity = credits[phase] == 0 ? 1 : credits[phase];
      reg_write(REG_TBUF_CREDITS, 32'(credits[phase]));
      reg_expect(REG_TBUF_CREDITS, 32'(credits[phase]), 32'h0000_000F);
      bank_capacity = capacity;
      core_reset(CORE_RESET_CYCLES, 0.25);
      cycles(CLEAR_CYCLES + 8);
      bank_dequeue_percent = phase == 2 ? 4 : 30;
      bank_latency_min = 1;
      bank_latency_max = RESPONSE_LATENCY_MAX;
      shader_ready_percent = 50;
      shader_latency_min = 1;
      shader_latency_max = 80;
      discard_pixel_percent = 10;
      discard_quad_percent = 5;
      $display("cycle %0d: phase %0d, %0d credits per bank", cycle, phase, credits[phase]);
      random_traffic(phase == 2 ? 1200 : 600, phase == 2 ? 64 : 16, phase == 2 ? 32 : 8, 2, 5);
      final_registers();
      for (int s = 0; s < 8; s++) begin
        if (bank_peak[s] != capacity) begin
          fail($sformatf("slice %0d kept at most %0d requests in its bank, credits allow %0d", s, bank_peak[s], capacity));
        end
      end
    end
  endtask

  // Every slice holds 56 quads of one bin while lane_ready stays low, more than the packer and the lane stage can
  // take, so nearly every staging slot holds a ready quad that is not read. Each end-of-bin token must still leave
  // once the slots before it are ready, so 8 quads of the next bin per slice are requested before the lane port
  // moves. Once it moves, every slice has ready quads, so any 4 consecutive beats must take quads of all 8 slices
  // in round-robin order.
  task automatic next_bin_under_stall();
    int requests [8];
    int seen [8];
    longint start;
    bit missing;
    $display("cycle %0d: next bin's requests while the lane port stalls", cycle);
    shader_ready_percent = 0;
    for (int s = 0; s < 8; s++) begin
      requests[s] = slice_requests[s];
    end
    for (int n = 0; n < 56; n += 2) begin
      for (int s = 0; s < 8; s++) begin
        send(0, 2'b11, slice_quad(s, n), slice_quad(s, n + 1));
      end
    end
    send_eob();
    for (int n = 56; n < 64; n += 2) begin
      for (int s = 0; s < 8; s++) begin
        send(0, 2'b11, slice_quad(s, n), slice_quad(s, n + 1));
      end
    end
    start = cycle;
    do begin
      @(posedge clk);
      missing = 0;
      for (int s = 0; s < 8; s++) begin
        missing |= slice_requests[s] - requests[s] < 64;
      end
    end while (missing && cycle - start < 800);
    for (int s = 0; s < 8; s++) begin
      if (slice_requests[s] - requests[s] < 64) begin
        fail($sformatf("slice %0d sent %0d of 64 requests in 800 cycles with the lane port stalled, the next bin waits for reads of ready slots",
                       s, slice_requests[s] - requests[s]));
      end
    end

    // Release the lane port and check the picks after the beats that the lane stage already holds
    beat_log.delete();
    beat_log_on = 1;
    shader_ready_percent = 100;
    while (beat_log.size() < 48 && cycle - start < 2000) begin
      @(posedge clk);
    end
    beat_log_on = 0;
    if (beat_log.size() < 48) begin
      fail($sformatf("%0d of 48 beats left the lane port after its release", beat_log.size()));
    end
    for (int b = 11; b < beat_log.size(); b++) begin
      for (int s = 0; s < 8; s++) begin
        seen[s] = 0;
      end
      for (int k = b - 3; k <= b; k++) begin
        if (beat_log[k][7:6] == 2'b11) begin
          seen[beat_log[k][5:3]]++;
          seen[beat_log[k][2:0]]++;
        end
      end
      for (int s = 0; s < 8; s++) begin
        if (seen[s] != 1) begin
          fail($sformatf("beats %0d to %0d after the lane port moved hold %0d quads of slice %0d, round robin over 8 ready slices takes one",
                         b - 3, b, seen[s], s));
          break;
        end
      end
    end
    drain();
  endtask

  // Bin N+2 offered while the last quad of bin N waits for a held write back in slice 1. Slice 0 has
  // completed its bin N quad, so only the open-bin limit keeps the bin N+2 quad on its pixel out.
  task automatic bin_after_next();
    logic [31:0] early_quad;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] late_quad;
    logic [255:0] early_colors;
    logic [255:0] late_colors;
    logic [8:0] early_index;
    logic [8:0] shared_index;
    logic [31:0] status;
    int parity;
    int markers;
    int slice1_requests;
    int slice1_completions;
    int warp_quads;
    int late_warp_quads;
    int ready_errors;
    longint marker_cycle;
    longint last_completion;
    longint late_accept;
    longint late_request;
    bit late_in_warp;
    bit held;
    bit watching;

    // Start the sequence on a bin of parity 0
    reg_write(REG_IDLE_TIMEOUT, 32'd16);
    if (bin_now % 2 != 0) begin
      send_eob();
      drain();
    end
    parity = 0;
    early_quad = slice_quad(0, 330);
    first = slice_quad(1, 330, 4'hF);
    second = slice_quad(1, 330, 4'h1);
    late_quad = slice_quad(0, 330);
    early_index = index_of({1'b0, early_quad});
    shared_index = index_of({1'b0, first});
    markers = 0;
    slice1_requests = 0;
    slice1_completions = 0;
    warp_quads = 0;
    late_warp_quads = 0;
    ready_errors = 0;
    marker_cycle = -1;
    last_completion = -1;
    late_accept = -1;
    late_request = -1;
    late_in_warp = 0;
    held = 0;
    watching = 1;
    $display("cycle %0d: bin N+2 behind a held write back of bin N in slice 1", cycle);

    fork
      // Watch the ports cycle by cycle
      while (watching) begin
        @(posedge clk);

        // Note the slice 0 quad's colors and the warp of the bin N+2 quad
        if (lane_valid === 1'b1 && lane_ready === 1'b1) begin
          for (int lane = 0; lane < 2; lane++) begin
            logic [32:0] word;
            logic [255:0] data;
            if (lane_quad_valid[lane]) begin
              word = lane == 0 ? lane_quad0 : lane_quad1;
              data = lane == 0 ? lane_data[255:0] : lane_data[511:256];
              warp_quads++;
              if (word === {1'(parity), early_quad}) begin
                early_colors = data;
              end
              if (word === {1'(parity), late_quad}) begin
                late_colors = data;
                late_in_warp = 1;
              end
            end
          end
          if (lane_last) begin
            if (late_in_warp) begin
              late_warp_quads = warp_quads;
            end
            warp_quads = 0;
            late_in_warp = 0;
          end
        end

        // Count the markers of bins N and N+1
        if (rast_ready === 1'b1 && rast_eob === 1'b1) begin
          markers++;
          if (markers == 2) begin
            marker_cycle = cycle;
          end
        end

        // Find bin N's last completion, the second on slice 1's shared pixel
        if (tbuf_cpl_valid[1] === 1'b1 && tbuf_cpl_quad[17:9] === shared_index && tbuf_cpl_parity[1] === 1'(parity)) begin
          slice1_completions++;
          if (slice1_completions == 2) begin
            last_completion = cycle;
          end
        end

        // Expect rast_ready low from the cycle after bin N+1's marker until bin N's last completion
        if (marker_cycle >= 0 && cycle > marker_cycle && last_completion < 0 && rast_ready !== 1'b0) begin
          if (ready_errors == 0) begin
            fail($sformatf("rast_ready %b in cycle %0d, %0d cycles after bin N+1's marker, while bin N waits for its last completion",
                           rast_ready, cycle, cycle - marker_cycle));
          end
          ready_errors++;
        end

        // Allow no request of this parity but slice 1's two before bin N's last completion
        for (int s = 0; s < 8; s++) begin
          if (held && tbuf_req_valid[s] === 1'b1 && tbuf_req_parity[s] === 1'(parity)) begin
            if (last_completion < 0) begin
              if (s == 1 && tbuf_req_quad[9*s +: 9] === shared_index && slice1_requests < 2) begin
                slice1_requests++;
              end else begin
                fail($sformatf("slice %0d requested quad %0d of parity %0d in cycle %0d, before the last completion of bin N",
                               s, tbuf_req_quad[9*s +: 9], parity, cycle));
              end
            end else if (late_request < 0 && s == 0 && tbuf_req_quad[8:0] === early_index) begin
              late_request = cycle;
            end
          end
        end

        // Note the bin N+2 quad's handshake
        if (rast_ready === 1'b1 && rast_valid[0] === 1'b1 && rast_quad0 === late_quad) begin
          late_accept = cycle;
          if (last_completion < 0) begin
            fail($sformatf("bin N+2 quad %h accepted in cycle %0d, before the last completion of bin N", late_quad, cycle));
          end
        end
      end

      begin
        // Write back and complete the slice 0 quad of bin N
        send(0, 2'b01, early_quad, 32'h0);
        drain();

        // Hold slice 1's first quad in the shader, with the second waiting on the shared pixel
        held = 1;
        shader_hold = 1;
        send(0, 2'b11, first, second);
        send_eob();
        send(0, 2'b11, slice_quad(2, 330), slice_quad(3, 330));
        send_eob();
        send(0, 2'b01, late_quad, 32'h0);
        send_eob();
        cycles(300);
        if (shader.pending_writes() == 0) begin
          fail("the first slice 1 quad of bin N never reached the shader");
        end
        reg_read(REG_STATUS, status);
        if (status[11:9] !== {2'd2, 1'(parity)}) begin
          fail($sformatf("STATUS %h while bin N waits: expected 2 open bins and oldest parity %0d", status, parity));
        end

        // Let bin N finish
        shader_hold = 0;
        drain();
        watching = 0;
      end
    join

    // Check the bin N+2 quad's request, warp and colors
    $display("bin N+2 hold: bin N's last completion in cycle %0d, bin N+2 quad accepted in cycle %0d, first bin N+2 request in cycle %0d",
             last_completion, late_accept, late_request);
    if (marker_cycle < 0 || last_completion < 0) begin
      fail($sformatf("bin N+1's marker (cycle %0d) or bin N's last completion (cycle %0d) never seen", marker_cycle,
                     last_completion));
    end
    if (late_request < 0 || late_accept < 0) begin
      fail("the bin N+2 quad was never accepted and requested after bin N retired");
    end
    if (late_warp_quads != 1) begin
      fail($sformatf("bin N+2 quad delivered in a warp of %0d quads, expected a warp of its own bin", late_warp_quads));
    end
    for (int p = 0; p < 4; p++) begin
      logic [63:0] expected;
      expected = blend_color(early_colors[64*p +: 64], {1'(parity), early_quad}, p);
      if (late_colors[64*p +: 64] !== expected) begin
        fail($sformatf("bin N+2 quad pixel %0d delivered %h, expected %h from bin N's write", p, late_colors[64*p +: 64],
                       expected));
      end
    end

    // Leave the next bin at parity 0
    send_eob();
    drain();
  endtask

  // Bin changes with hazards on the tail and the hold of bin N+2
  task automatic test_bins();
    longint count_before;
    int quads_before_hold;
    bin_after_next();
    run_case("bins");
    next_bin_under_stall();

    // Hold bin N+2 while bin N still waits for completions
    $display("cycle %0d: bin N+2 against a slow bin N", cycle);
    shader_hold = 1;
    for (int i = 0; i < 6; i++) begin
      send(0, 2'b01, make_quad(5, 3, 4'b1111, 700 + i), 32'h0, i == 5);
    end
    send(0, 2'b11, make_quad(9, 9, 4'b0011, 710), make_quad(10, 9, 4'b1100, 711), 1);
    count_before = accepted;
    send(0, 2'b11, make_quad(5, 3, 4'b0001, 720), make_quad(20, 20, 4'b1111, 721));
    cycles(400);
    quads_before_hold = int'(accepted - count_before);
    if (quads_before_hold != 8) begin
      fail($sformatf("%0d quads accepted while bin N waited for completions, expected the 8 of bins N and N+1",
                     quads_before_hold));
    end
    shader_hold = 0;
    drain();

    // Random short bins, empty bins and held completions
    shader_latency_min = 1;
    shader_latency_max = 30;
    for (int round = 0; round < 6; round++) begin
      random_traffic(300, 4, 4, 12, 5);
      send_eob();
      send_eob();
      shader_hold = 1;
      for (int i = 0; i < 20; i++) begin
        send(0, 2'b11, random_quad(4, 4), random_quad(4, 4), random_range(0, 3) == 0);
      end
      cycles(150);
      shader_hold = 0;
    end
    if (open_bins_seen < 3) begin
      fail($sformatf("never saw a third bin waiting (at most %0d)", open_bins_seen));
    end
    final_registers();
  endtask

  // Every register, access rules and the effect of the configuration
  task automatic test_axi();
    logic [31:0] data;
    longint start;
    longint start_warps;
    longint first_delivery;
    run_case("axi");

    // Address and data in either order
    reg_write(REG_IDLE_TIMEOUT, 32'h0000_1234, 4'hF, RESP_OKAY, 1);
    reg_expect(REG_IDLE_TIMEOUT, 32'h0000_1234, 32'h0000_FFFF);
    reg_write(REG_IDLE_TIMEOUT, 32'h0000_0040, 4'hF, RESP_OKAY, 2);
    reg_expect(REG_IDLE_TIMEOUT, 32'h0000_0040, 32'h0000_FFFF);
    reg_write(8'h40, 32'h1, 4'hF, RESP_SLVERR, 1);
    reg_write(8'hFC, 32'h1, 4'hF, RESP_SLVERR, 2);

    // Slow response handshakes
    axil_ready_percent = 30;
    for (int i = 0; i < 6; i++) begin
      reg_expect(REG_ID, ID_VALUE);
      reg_write(REG_IDLE_TIMEOUT, 32'(100 + i));
      reg_expect(REG_IDLE_TIMEOUT, 32'(100 + i), 32'h0000_FFFF);
    end
    axil_ready_percent = 100;

    // Idle timeout of zero keeps a partial warp open until the end of the bin; a full beat may go ahead
    reg_write(REG_IDLE_TIMEOUT, 32'h0);
    start = delivered;
    start_warps = warps;
    send(0, 2'b11, make_quad(1, 1, 4'hF, 1), make_quad(2, 1, 4'hF, 1));
    send(0, 2'b01, make_quad(3, 1, 4'hF, 1), 32'h0);
    cycles(700);
    if (warps != start_warps || delivered - start > 2) begin
      fail($sformatf("warp ended with the idle timeout off (%0d warps, %0d quads)", warps - start_warps, delivered - start));
    end
    send_eob();
    drain();
    if (delivered - start != 3) begin
      fail($sformatf("end of bin delivered %0d of 3 quads", delivered - start));
    end

    // Two quads of one slice and no reason to end a warp: the beat is not planned
    start = delivered;
    start_warps = warps;
    send(0, 2'b11, make_quad(1, 3, 4'hF, 5), make_quad(5, 3, 4'hF, 5));
    cycles(400);
    if (warps != start_warps || delivered != start) begin
      fail($sformatf("two ready quads of one slice left in %0d warps (%0d quads) with no end condition",
                     warps - start_warps, delivered - start));
    end
    send_eob();
    drain();
    if (delivered - start != 2 || warps - start_warps != 1) begin
      fail($sformatf("end of bin delivered %0d of 2 quads in %0d warps", delivered - start, warps - start_warps));
    end

    // Idle timeout of 40
    reg_write(REG_IDLE_TIMEOUT, 32'd40);
    start = delivered;
    send(0, 2'b11, make_quad(1, 2, 4'hF, 2), make_quad(2, 2, 4'hF, 2));
    flush_driver();
    start = cycle;
    first_delivery = 0;
    while (cycle - start < 200 && first_delivery == 0) begin
      @(posedge clk);
      if (lane_valid && lane_ready && lane_last) begin
        first_delivery = cycle - start;
      end
    end
    $display("idle timeout 40: partial warp ended after %0d cycles", first_delivery);
    if (first_delivery < 40 || first_delivery > 80) begin
      fail($sformatf("idle timeout 40 issued the partial warp after %0d cycles", first_delivery));
    end
    drain();

    // Blocked head and open bins in STATUS
    reg_write(REG_IDLE_TIMEOUT, 32'd16);
    shader_hold = 1;
    send(0, 2'b11, make_quad(6, 7, 4'hF, 3), make_quad(6, 7, 4'h1, 4));
    cycles(120);
    reg_read(REG_STATUS, data);
    if (data[7:0] !== 8'b0100_0000 || data[8] !== 1'b0) begin
      fail($sformatf("STATUS reads %h with the head of slice 6 blocked", data));
    end
    shader_hold = 0;
    drain();
    reg_expect(REG_STATUS, 32'h0, 32'h0000_01FF);
    reg_expect(REG_QUAD_COUNT, 32'(accepted - accepted_base));
    final_registers();
  endtask

  // Core reset while accepted warps wait in the shader with their writes queued. The shader must cancel them,
  // or their completions would reach the cleared slices and let quad B read pixel P before A's write.
  task automatic reset_with_warps();
    logic [31:0] pixel_quad;
    logic [31:0] first;
    logic [31:0] second;
    logic [255:0] first_colors;
    logic [255:0] second_colors;
    logic [8:0] pixel_index;
    longint start;
    longint start_cycle;
    int warps_before;
    int allowed;
    bit watching;

    // Deliver two full warps and a quad on pixel P with their write backs held
    reg_write(REG_IDLE_TIMEOUT, 32'd24);
    shader_hold = 1;
    start = delivered;
    warps_before = full_warps;
    for (int k = 0; k < 8; k++) begin
      send(0, 2'b11, slice_quad(2 * (k % 4), 400 + k / 4), slice_quad(2 * (k % 4) + 1, 400 + k / 4));
    end
    pixel_quad = slice_quad(5, 450);
    pixel_index = index_of({1'b0, pixel_quad});
    send(0, 2'b01, pixel_quad, 32'h0);
    flush_driver();
    start_cycle = cycle;
    while (delivered - start < 17 && cycle - start_cycle < 600) begin
      @(posedge clk);
    end
    if (delivered - start != 17 || full_warps - warps_before < 1) begin
      fail($sformatf("%0d of 17 quads and %0d full warps reached the shader before the core reset", delivered - start,
                     full_warps - warps_before));
    end
    if (shader.pending_writes() == 0) begin
      fail("no write queued in the shader at the core reset");
    end
    $display("cycle %0d: core reset with %0d writes queued in the shader", cycle, shader.pending_writes());
    core_reset(CORE_RESET_CYCLES, 0.5);

    // Send A and then B on pixel P after the clear
    first = slice_quad(5, 450);
    second = slice_quad(5, 450);
    allowed = 0;
    watching = 1;
    fork
      while (watching) begin
        @(posedge clk);
        if (lane_valid === 1'b1 && lane_ready === 1'b1) begin
          for (int lane = 0; lane < 2; lane++) begin
            logic [32:0] word;
            word = lane == 0 ? lane_quad0 : lane_quad1;
            if (lane_quad_valid[lane] && word === {1'b0, first}) begin
              first_colors = lane == 0 ? lane_data[255:0] : lane_data[511:256];
              allowed++;
            end
            if (lane_quad_valid[lane] && word === {1'b0, second}) begin
              second_colors = lane == 0 ? lane_data[255:0] : lane_data[511:256];
              allowed++;
            end
          end
        end
        for (int s = 0; s < 8; s++) begin
          if (tbuf_cpl_valid[s] === 1'b1) begin
            if (s == 5 && tbuf_cpl_quad[9*s +: 9] === pixel_index && allowed > 0) begin
              allowed--;
            end else begin
              fail($sformatf("completion of slice %0d quad %0d in cycle %0d after the core reset, for work delivered before it",
                             s, tbuf_cpl_quad[9*s +: 9], cycle));
            end
          end
        end
      end
      begin
        cycles(CLEAR_CYCLES + 8);
        shader_hold = 0;
        send(0, 2'b01, first, 32'h0);
        send(0, 2'b01, second, 32'h0);
        drain();
        watching = 0;
      end
    join

    // Check that B carries A's write and that the core counts only A and B
    for (int p = 0; p < 4; p++) begin
      logic [63:0] expected;
      expected = blend_color(first_colors[64*p +: 64], {1'b0, first}, p);
      if (second_colors[64*p +: 64] !== expected) begin
        fail($sformatf("quad B on slice 5 quad %0d pixel %0d delivered %h, expected A's write %h", pixel_index, p,
                       second_colors[64*p +: 64], expected));
      end
    end
    reg_expect(REG_ERROR, 32'h0);
    reg_expect(REG_QUAD_COUNT, 32'd2);
  endtask

  // Core reset asserted at points of the period during a read of QUAD_COUNT, with traffic keeping rast_ready
  // high and a beat waiting on the lane port
  task automatic reset_phase_core();
    for (int round = 0; round < 3; round++) begin
      logic [31:0] data;
      logic [1:0] response;
      bit done;
      real lead;
      longint low;
      longint high;
      bit beat_waiting;
      logic [580:0] beat;
      lead = round == 0 ? 0.010 : (round == 1 ? period_ns - 0.010 : 0.5 * period_ns);
      steady_traffic(300);
      cycles(40);
      shader_ready_percent = 0;
      cycles(6);
      low = accepted - accepted_base;
      high = low;
      fork
        axil.read(REG_QUAD_COUNT, data, response, done);
        begin
          @(posedge clk_axil_out);
          cycles(1 + round);
          #(period_ns - lead);
          if (rast_ready !== 1'b1) begin
            fail($sformatf("rast_ready %b before the core reset, the traffic should keep it high", rast_ready));
          end
          // The checker stops counting at edge e, so count the transfers of cycles e-1 and e here
          high = accepted - accepted_base + (rast_ready === 1'b1 ? rast_valid[0] + rast_valid[1] : 0);
          beat_waiting = lane_valid === 1'b1 && lane_ready === 1'b0;
          beat = {lane_data, lane_quad0, lane_quad1, lane_quad_valid, lane_last};
          if (round == 0 && !beat_waiting) begin
            fail("no lane beat waits when the core reset asserts");
          end
          $display("cycle %0d: rst_n asserted %.3f ns before a clk edge during a read of QUAD_COUNT, %0d lane beat waiting",
                   cycle, lead, beat_waiting);
          assert_before_edge(rst_n, lead, "rst_n");

          // Expect the running values in cycle e
          @(posedge clk);
          #(period_ns * 0.3);
          if (rast_ready !== 1'b1) begin
            fail($sformatf("rast_ready %b in cycle e of a core reset, expected its running value 1", rast_ready));
          end
          high += rast_ready === 1'b1 ? rast_valid[0] + rast_valid[1] : 0;
          if (beat_waiting && (lane_valid !== 1'b1 || {lane_data, lane_quad0, lane_quad1, lane_quad_valid, lane_last} !== beat)) begin
            fail($sformatf("waiting lane beat changed or dropped in cycle e of a core reset (lane_valid %b)", lane_valid));
          end

          // Expect them low in cycle e+1
          @(posedge clk);
          #(period_ns * 0.3);
          if (rast_ready !== 1'b0 || lane_valid !== 1'b0) begin
            fail($sformatf("rast_ready %b lane_valid %b in cycle e+1 of a core reset", rast_ready, lane_valid));
          end
          shader_ready_percent = 100;
          cycles(CORE_RESET_CYCLES - 2);
          #(period_ns * 0.37);
          rst_n = 1;
          accepted_base = accepted;
          warps_base = warps;
        end
      join

      // Expect a count of the traffic before the reset, or the reset value
      $display("cycle %0d: QUAD_COUNT read %0d, %0d to %0d quads accepted before the reset", cycle, data, low, high);
      if (!done || response !== RESP_OKAY || (data !== 32'h0 && (longint'(data) < low || longint'(data) > high))) begin
        fail($sformatf("read of QUAD_COUNT across a core reset: done %b response %b data %0d, expected 0 or %0d to %0d",
                       done, response, data, low, high));
      end
      cycles(CLEAR_CYCLES + 8);
      drain();
      reg_expect(REG_QUAD_COUNT, 32'(accepted - accepted_base));
    end
  endtask

  function automatic string register_name(logic [7:0] address);
    case (address)
      REG_ERROR: return "ERROR";
      REG_STATUS: return "STATUS";
      REG_QUAD_COUNT: return "QUAD_COUNT";
      REG_WARP_COUNT: return "WARP_COUNT";
      default: return $sformatf("register 0x%02h", address);
    endcase
  endfunction

  // Core register read whose sample falls in cycle e+1 of a core reset (late) or in cycle e. The slave samples a
  // core value at the clk_axil edge that ends the arready cycle, so the reset is driven from the read's arvalid at
  // the port: one clk cycle before the arready cycle for e+1, and inside its first clk cycle for e. The heads and
  // bins set up before the read must read as reset in e+1 and as they were, with bit 8 clear, in e.
  task automatic reset_sample_step(int slice, logic [7:0] address, bit late);
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    longint start;
    longint start_cycle;
    longint reset_cycle;
    longint ready_cycle;
    int parity;
    string name;
    name = register_name(address);

    // Set an underflow in the slice
    if (address == REG_ERROR) begin
      start = bogus_seen;
      bogus_allowed = 1;
      shader.inject_bogus(slice, index_of({1'b0, slice_quad(slice, 300)}), 4'hF, 1'b0);
      start_cycle = cycle;
      while (bogus_seen == start && cycle - start_cycle < 100) begin
        @(posedge clk);
      end
      bogus_allowed = 0;
      cycles(8);
    end

    // Deliver A in a full warp, one quad of each slice, with every write held. The idle timeout is off, so a
    // full warp is the only way for A to leave before its bin ends.
    shader_hold = 1;
    parity = bin_now & 1;
    start = delivered;
    for (int pair = 0; pair < 4; pair++) begin
      send(0, 2'b11, slice_quad(2 * pair, 100), slice_quad(2 * pair + 1, 100));
    end
    flush_driver();
    start_cycle = cycle;
    while (delivered - start < 8 && cycle - start_cycle < 200) begin
      @(posedge clk);
    end
    if (delivered - start != 8) begin
      fail($sformatf("%0d of 8 quads of a full warp delivered with the idle timeout at 0", delivered - start));
    end

    // Block B on A's pixels in the check register, then close the bin
    send(0, 2'b01, slice_quad(slice, 100), 32'h0);
    send_eob();
    flush_driver();
    cycles(40);

    // Expect the state before the reset in a plain read
    case (address)
      REG_STATUS: expected = {20'h0, 2'd1, 1'(parity), 1'b0, 8'(1 << slice)};
      REG_QUAD_COUNT: expected = 32'(accepted - accepted_base);
      REG_WARP_COUNT: expected = 32'(warps - warps_base);
      REG_ERROR: expected = 32'(1 << slice);
      default: expected = 32'h0;
    endcase
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %h before the core reset with slice %0d blocked and one bin open, expected %h", name,
                     data, slice, expected));
    end
    if (late) begin
      expected = address == REG_STATUS ? 32'h0000_0100 : 32'h0;
    end

    // Drive rst_n low against the read's arready cycle
    reset_cycle = -1;
    ready_cycle = -1;
    fork
      axil.read(address, data, response, done);
      begin
        wait (axil_arvalid === 1'b1);
        if (late) begin
          @(posedge clk);
        end else begin
          @(posedge clk_axil_out);
        end
        #(period_ns * 0.3);
        rst_n = 0;
        reset_cycle = cycle + 1;
        cycles(CORE_RESET_CYCLES);
        #(period_ns * 0.37);
        rst_n = 1;
        accepted_base = accepted;
        warps_base = warps;
      end
      begin
        do begin
          @(negedge clk);
        end while (axil_arready !== 1'b1);
        ready_cycle = cycle;
      end
    join
    shader_hold = 0;

    // Check the alignment, then the value
    $display("cycle %0d: %s read across a core reset, slice %0d, arready in cycles %s: %h, expected %h", cycle, name,
             slice, late ? "e and e+1" : "e-1 and e", data, expected);
    if (ready_cycle != reset_cycle - (late ? 0 : 1)) begin
      fail($sformatf("%s read: arready first high in cycle %0d with rst_n first sampled low at edge %0d, expected from cycle %0d",
                     name, ready_cycle, reset_cycle, reset_cycle - (late ? 0 : 1)));
    end
    if (!done || response !== RESP_OKAY) begin
      fail($sformatf("%s read across a core reset: done %b response %b", name, done, response));
    end else if (data !== expected) begin
      fail($sformatf("%s sampled in cycle %s of a core reset reads %h, expected %h (slice %0d blocked, one bin open)",
                     name, late ? "e+1" : "e", data, expected, slice));
    end
    cycles(CLEAR_CYCLES + 8);
  endtask

  // Core reset alone, in traffic and across a register read
  task automatic test_reset_core();
    int reset_sample_slices [3] = '{0, 3, 7};
    logic [31:0] data;
    logic [31:0] count_before;
    logic [1:0] response;
    bit done;
    reset_with_warps();
    reset_phase_core();

    // Sample every core register in cycles e+1 and e of a core reset
    reg_write(REG_IDLE_TIMEOUT, 32'h0);
    foreach (reset_sample_slices[i]) begin
      reset_sample_step(reset_sample_slices[i], REG_STATUS, 1);
      reset_sample_step(reset_sample_slices[i], REG_STATUS, 0);
    end
    reset_sample_step(0, REG_QUAD_COUNT, 1);
    reset_sample_step(0, REG_QUAD_COUNT, 0);
    reset_sample_step(5, REG_WARP_COUNT, 1);
    reset_sample_step(5, REG_WARP_COUNT, 0);
    reset_sample_step(7, REG_ERROR, 1);
    reset_sample_step(7, REG_ERROR, 0);

    reg_write(REG_IDLE_TIMEOUT, 32'd24);
    discard_pixel_percent = 10;
    shader_latency_min = 1;
    shader_latency_max = 60;
    bank_latency_max = RESPONSE_LATENCY_MAX;

    // Reset in the middle of traffic at random offsets in the period
    for (int round = 0; round < 3; round++) begin
      fork
        random_traffic(400, 8, 8, 3, 5);
        begin
          cycles(random_range(60, 200));
          $display("cycle %0d: core reset in traffic", cycle);
          core_reset(CORE_RESET_CYCLES, real'(random_range(1, 99)) / 100.0);
        end
      join
      drain();
      reg_expect(REG_QUAD_COUNT, 32'(accepted - accepted_base));
    end

    // Read a core register while the reset lands in each cycle of the transfer
    for (int offset = 0; offset < 14; offset++) begin
      send(0, 2'b11, random_quad(8, 8), random_quad(8, 8));
      drain();
      count_before = 32'(accepted - accepted_base);
      fork
        axil.read(REG_QUAD_COUNT, data, response, done);
        begin
          @(posedge clk_axil_out);
          cycles(offset);
          core_reset(CORE_RESET_CYCLES, 0.5);
        end
      join
      if (!done || response !== RESP_OKAY || (data !== count_before && data !== 32'h0)) begin
        fail($sformatf("read of QUAD_COUNT with core reset %0d cycles in: done %b response %b data %h, expected %h or 0",
                       offset, done, response, data, count_before));
      end
      // Read in the first cycle after the reset ends, still inside the clear
      reg_read(REG_STATUS, data);
      if (data[8] !== 1'b1) begin
        fail($sformatf("STATUS %h right after core reset does not show the clear", data));
      end
      cycles(CLEAR_CYCLES);
    end

    // Core-domain registers read as reset while the core is in reset
    fork
      core_reset(CORE_RESET_CYCLES, 0.8);
      begin
        cycles(40);
        reg_expect(REG_QUAD_COUNT, 32'h0);
        reg_expect(REG_STATUS, 32'h0000_0100, 32'h0000_01FF);
      end
    join
    cycles(CLEAR_CYCLES + 8);
    random_traffic(300, 8, 8, 3, 5);
    final_registers();
  endtask

  // AXI reset asserted at points of the clk_axil period while a response waits for its ready, with the core
  // traffic running on
  task automatic reset_phase_axi();
    for (int round = 0; round < 3; round++) begin
      logic [31:0] data;
      logic [1:0] response;
      bit done;
      real lead;
      logic [40:0] axil_before;
      logic [4:0] handshakes_before;
      longint count_before;
      int ready_errors;
      bit watching;
      string kind;
      lead = round == 0 ? 0.010 : (round == 1 ? period_ns + 0.010 : 2.0 * period_ns - 0.010);
      kind = "read";
      if (round == 1) begin
        kind = "write";
      end
      steady_traffic(300);
      cycles(40);
      axil_ready_percent = 0;
      count_before = accepted;
      ready_errors = 0;
      watching = 1;
      fork
        if (round == 1) begin
          axil.write(REG_IDLE_TIMEOUT, 32'd77, 4'hF, 0, response, done);
        end else begin
          axil.read(REG_QUAD_COUNT, data, response, done);
        end
        begin
          // Wait for the response to stand without its ready
          for (int i = 0; i < 16 && axil_rvalid !== 1'b1 && axil_bvalid !== 1'b1; i++) begin
            @(posedge clk);
          end
          @(posedge clk_axil_out);
          #(2.0 * period_ns - lead);
          if (axil_rvalid !== 1'b1 && axil_bvalid !== 1'b1) begin
            fail("no AXI response waits when the AXI reset asserts");
          end
          if (rast_ready !== 1'b1) begin
            fail($sformatf("rast_ready %b before the AXI reset, the traffic should keep it high", rast_ready));
          end
          axil_before = axil_outputs;
          handshakes_before = axil_handshakes;
          $display("cycle %0d: rst_axil_n asserted %.3f ns before a clk_axil_out edge, %s response waiting", cycle, lead,
                   kind);
          assert_before_edge(rst_axil_n, lead, "rst_axil_n");

          // Expect the running values in both core cycles of cycle a
          @(posedge clk_axil_out);
          for (int half = 0; half < 2; half++) begin
            #(period_ns * (half == 0 ? 0.3 : 1.0));
            if (axil_outputs !== axil_before) begin
              fail($sformatf("AXI outputs changed in clk_axil cycle a of an AXI reset: readies and valids %b, expected the running %b",
                             axil_handshakes, handshakes_before));
            end
          end

          // Expect them low in cycle a+1
          @(posedge clk_axil_out);
          #(period_ns * 0.3);
          if (axil_handshakes !== 5'b0) begin
            fail($sformatf("AXI readies and valids %b in clk_axil cycle a+1 of an AXI reset", axil_handshakes));
          end
          repeat (AXIL_RESET_CYCLES - 2) @(posedge clk_axil_out);
          #(period_ns * 0.21);
          rst_axil_n = 1;
          cycles(8);
          watching = 0;
        end

        // Expect rast_ready high through the AXI reset
        begin
          wait (rst_axil_n === 1'b0);
          while (watching) begin
            @(posedge clk);
            if (rast_ready !== 1'b1) begin
              if (ready_errors == 0) begin
                fail($sformatf("rast_ready %b in cycle %0d of an AXI reset alone", rast_ready, cycle));
              end
              ready_errors++;
            end
          end
        end
      join
      axil_ready_percent = 100;
      if (accepted - count_before < 2 * AXIL_RESET_CYCLES) begin
        fail($sformatf("only %0d quads accepted across an AXI reset alone", accepted - count_before));
      end

      // Read in the first cycle after the release
      reg_expect(REG_ID, ID_VALUE);
      drain();
    end
  endtask

  // AXI reset alone in traffic
  task automatic test_reset_axi();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    longint count_before;
    longint window_start;
    reset_phase_axi();
    reg_write(REG_IDLE_TIMEOUT, 32'd20);
    for (int round = 0; round < 4; round++) begin
      reg_write(REG_TBUF_CREDITS, 32'd5);
      fork
        random_traffic(300, 64, 64, 1, 5);
        begin
          cycles(random_range(20, 80));
          count_before = accepted;
          window_start = cycle;
          ready_cycles = 0;
          fork
            if (round[0]) begin
              axil.write(REG_IDLE_TIMEOUT, 32'd77, 4'hF, 0, response, done);
            end else begin
              axil.read(REG_ID, data, response, done);
            end
            begin
              cycles(random_range(0, 6));
              $display("cycle %0d: AXI reset in traffic", cycle);
              axil_reset(AXIL_RESET_CYCLES, real'(random_range(1, 99)) / 100.0);
            end
          join
          if (accepted == count_before) begin
            fail($sformatf("no quad accepted while the AXI domain alone was in reset (rast_ready high in %0d of %0d cycles, %0d transfers waiting)",
                           ready_cycles, cycle - window_start, raster.waiting()));
          end

          // Access in the first cycle after the reset ends
          reg_expect(REG_ID, ID_VALUE);
          reg_expect(REG_IDLE_TIMEOUT, 32'd256);
          reg_expect(REG_TBUF_CREDITS, 32'd8, 32'h0000_000F);
        end
      join
      drain();
    end

    // The default timeout is back in force
    begin
      longint start;
      longint waited;
      send(0, 2'b01, make_quad(3, 3, 4'hF, 9), 32'h0);
      flush_driver();
      start = cycle;
      waited = 0;
      while (cycle - start < 400 && waited == 0) begin
        @(posedge clk);
        if (lane_valid && lane_ready && lane_last) begin
          waited = cycle - start;
        end
      end
      if (waited < 256 || waited > 300) begin
        fail($sformatf("partial warp after %0d cycles with the reset idle timeout of 256", waited));
      end
    end
    final_registers();
  endtask

  // Joint reset started in each phase of the divider during an AXI read, with clk_axil_out measured from the
  // last rise before it to the first cycles after it
  task automatic joint_reset_clock();
    for (int round = 0; round < 4; round++) begin
      logic [31:0] data;
      logic [1:0] response;
      bit done;
      int phase;
      real lead;
      phase = round % 2;
      lead = round < 2 ? 0.010 : 0.5 * period_ns;
      steady_traffic(200);
      cycles(30);
      fork
        axil.read(REG_QUAD_COUNT, data, response, done);
        begin
          open_clock_window();
          @(posedge clk_axil_out);
          cycles(phase);
          #(period_ns - lead);
          $display("cycle %0d: joint reset in divider phase %0d, %.3f ns before a clk edge, AXI read in flight", cycle,
                   phase, lead);
          rst_n = 0;
          rst_axil_n = 0;
          cycles(CORE_RESET_CYCLES);
          #(period_ns * 0.4);
          rst_n = 1;
          rst_axil_n = 1;
          accepted_base = accepted;
          warps_base = warps;
          cycles(24);
          clock_window = 0;
        end
      join

      // Check the shortest period, high time and low time
      $display("joint reset, divider phase %0d: clk_axil_out shortest period %.3f ns, shortest high %.3f ns, shortest low %.3f ns over %0d periods",
               phase, shortest_period, shortest_high, shortest_low, clock_periods);
      if (clock_periods < CORE_RESET_CYCLES / 2) begin
        fail($sformatf("joint reset, divider phase %0d: only %0d clk_axil_out periods in %0d core cycles", phase,
                       clock_periods, CORE_RESET_CYCLES + 30));
      end
      if (shortest_period < 2.0 * period_ns - 0.001) begin
        fail($sformatf("joint reset, divider phase %0d: clk_axil_out period of %.3f ns, shorter than two core periods",
                       phase, shortest_period));
      end
      if (shortest_high < 0.5 * period_ns - 0.001 || shortest_low < 1.5 * period_ns - 0.001) begin
        fail($sformatf("joint reset, divider phase %0d: clk_axil_out high for %.3f ns and low for %.3f ns, expected at least %.3f and %.3f",
                       phase, shortest_high, shortest_low, 0.5 * period_ns, 1.5 * period_ns));
      end

      reg_expect(REG_ID, ID_VALUE);
      drain();
    end
  endtask

  // Both resets together, at the minimum length and overlapping
  task automatic test_reset_joint();
    int rises;
    joint_reset_clock();
    for (int round = 0; round < 3; round++) begin
      reg_write(REG_IDLE_TIMEOUT, 32'd30);
      reg_write(REG_TBUF_CREDITS, 32'd4);
      fork
        random_traffic(300, 8, 8, 3, 5);
        begin
          cycles(random_range(50, 150));

          // Start the reset in either phase of clk_axil_out, so that its phase after the reset is checked
          @(posedge clk_axil_out);
          cycles(round == 2 ? 1 : 0);
          $display("cycle %0d: joint reset, round %0d", cycle, round);
          @(posedge clk);
          #(period_ns * real'(random_range(1, 99)) / 100.0);
          rises = axil_rises;
          rst_n = 0;
          if (round != 1) begin
            rst_axil_n = 0;
          end
          if (round == 1) begin
            cycles(20);
            #(period_ns * 0.5);
          end
          rst_axil_n = 0;
          cycles(CORE_RESET_CYCLES);
          if (axil_rises - rises < CORE_RESET_CYCLES / 2 - 3) begin
            fail($sformatf("clk_axil_out rose only %0d times in a joint reset of %0d cycles", axil_rises - rises,
                           CORE_RESET_CYCLES));
          end
          #(period_ns * 0.4);
          if (round == 2) begin
            rst_axil_n = 1;
            cycles(5);
            #(period_ns * 0.4);
          end
          rst_n = 1;
          rst_axil_n = 1;
          accepted_base = accepted;
          warps_base = warps;
          bank_capacity = 4;
        end
      join

      // Registers are back at their reset values
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_IDLE_TIMEOUT, 32'd256, 32'h0000_FFFF);
      reg_expect(REG_TBUF_CREDITS, 32'd8, 32'h0000_000F);
      bank_capacity = 8;
      drain();
      reg_expect(REG_QUAD_COUNT, 32'(accepted - accepted_base));
    end
    random_traffic(200, 8, 8, 3, 5);
    final_registers();
  endtask

  // Fill one slice's queue to its credit limit behind a blocked head, with the write pointer one entry behind
  // it. Each round moves the head on by one entry, so that rounds in a row wrap the queue at every entry.
  task automatic fill_queue(int slice, int rounds);
    longint start;
    longint count_before;
    int filled;

    // Move the queue pointers on by 32 entries
    $display("cycle %0d: 32 quads through slice %0d, then %0d fills", cycle, slice, rounds);
    for (int i = 0; i < 32; i++) begin
      send(0, 2'b01, slice_quad(slice, 100 + i), 32'h0);
    end
    drain();

    for (int round = 0; round < rounds; round++) begin
      int block;
      int base;
      block = 200 + round % 64;
      base = 300 + 48 * (round % 4);

      // Hold the completion of one quad and block the next one on the same pixels at the head
      shader_hold = 1;
      start = delivered;
      send(0, 2'b01, slice_quad(slice, block), 32'h0);
      flush_driver();
      count_before = cycle;
      while (delivered == start && cycle - count_before < 400) begin
        @(posedge clk);
      end
      if (delivered == start) begin
        fail($sformatf("quad of slice %0d not delivered while its completion is held", slice));
      end
      send(0, 2'b01, slice_quad(slice, block), 32'h0);
      flush_driver();
      cycles(12);

      // Fill the queue behind the blocked head: one quad, then pairs
      count_before = accepted;
      send(0, 2'b01, slice_quad(slice, base), 32'h0);
      for (int i = 0; i < 30; i++) begin
        send(0, 2'b11, slice_quad(slice, base + 1 + 2 * i), slice_quad(slice, base + 2 + 2 * i));
      end
      start = cycle;
      while (accepted - count_before < 47 && cycle - start < 200) begin
        @(posedge clk);
      end
      cycles(20);
      filled = int'(accepted - count_before);
      if (round == 0 || filled < 47) begin
        $display("cycle %0d: queue of slice %0d took %0d quads behind its blocked head", cycle, slice, filled);
      end
      if (filled < 47) begin
        fail($sformatf("queue of slice %0d took only %0d quads behind its blocked head, credits allow 47", slice, filled));
      end
      shader_hold = 0;
      drain();
    end
  endtask

  // Queues filled to their limit behind a blocked head, and every staging slot in use
  task automatic test_fill();
    reg_write(REG_IDLE_TIMEOUT, 32'd16);
    fill_queue(0, 48);
    for (int s = 1; s < 8; s++) begin
      fill_queue(s, 1);
    end

    // Occupy every staging slot of every slice while the lane port is stalled
    $display("cycle %0d: all staging slots in use", cycle);
    shader_ready_percent = 0;
    for (int i = 0; i < 90; i++) begin
      for (int pair = 0; pair < 4; pair++) begin
        send(0, 2'b11, slice_quad(2 * pair, i), slice_quad(2 * pair + 1, i));
      end
    end
    flush_driver();
    cycles(300);
    for (int s = 0; s < 8; s++) begin
      if (check.waiting_requests(s) == 0) begin
        fail($sformatf("slice %0d requested every quad while the lane port stalled, staging never filled", s));
      end
    end

    // Reuse the slots over three more bins, both parities
    shader_ready_percent = 100;
    send_eob();
    for (int bin = 0; bin < 3; bin++) begin
      random_traffic(300, 64, 64, 0, 0);
      send_eob();
    end
    final_registers();
  endtask

  // One slice holds the response of one slot while the end of its bin waits at the queue head. A token that
  // leaves early lets the next bin's quads of the other slices out ahead of the held quad.
  task automatic late_slot_round(int slice, int late_slot, int index_base);
    int sent;
    int parity;
    parity = bin_now & 1;
    bank_hold_tags[slice] = 64'h1 << late_slot;
    watch_slice = slice;
    watch_tag = late_slot;
    watch_seen = 0;

    // Take slots up to the late one while the lane port stalls, then a few more behind it
    shader_ready_percent = 0;
    sent = 0;
    while (!watch_seen && sent < 120) begin
      send(0, 2'b01, slice_quad(slice, (index_base + sent) % 512), 32'h0);
      sent++;
      wait_for_room(1);
      @(posedge clk);
    end
    cycles(8);
    if (!watch_seen) begin
      fail($sformatf("slice %0d never requested slot %0d after %0d quads", slice, late_slot, sent));
    end
    for (int i = 0; i < 4; i++) begin
      send(0, 2'b01, slice_quad(slice, (index_base + sent + i) % 512), 32'h0);
    end

    // End the bin and start the next one in every slice
    send_eob();
    for (int s = 0; s < 8; s++) begin
      send(0, 2'b01, slice_quad(s, (index_base + 200 + s) % 512), 32'h0);
    end
    flush_driver();
    cycles(20);
    shader_ready_percent = 100;
    cycles(120);
    if (check.delivered_in_bin(bin_now) != 0) begin
      fail($sformatf("%0d quads of bin %0d delivered while slice %0d slot %0d of bin %0d (parity %0d) has no response",
                     check.delivered_in_bin(bin_now), bin_now, slice, late_slot, bin_now - 1, parity));
    end
    bank_hold_tags[slice] = 64'h0;
    drain();
  endtask

  // From the token's handshake to the handshake of the beat that carries the bin's last quad: 6 cycles in the
  // latency table for the token to reach the head check, as for a quad's request, and 5 from pack_req to lane_valid.
  // Twice their sum is the limit. Without the bin end the quad waits forever, because the idle timeout is off.
  localparam int READY_SLOT_LIMIT = 22;
  localparam int READY_SLOT_WAIT = 300;
  int ready_slot_worst;

  // One slice holds the response of one slot until every other quad of the bin has been delivered, and the bin's
  // token follows the response. The slot is ready but unread when the token leaves the head, so the bin end must be
  // reported at once. Its quad is then alone in the ready pool, which only the bin end can empty.
  task automatic ready_slot_round(int slice, int ready_slot, int index_base);
    int sent;
    int bin;
    int deliveries;
    longint start;
    bin = bin_now;
    bank_hold_tags[slice] = 64'h1 << ready_slot;
    watch_slice = slice;
    watch_tag = ready_slot;
    watch_seen = 0;
    watch_answered = 0;

    // Take slots up to the held one while the lane port stalls
    shader_ready_percent = 0;
    sent = 0;
    while (!watch_seen && sent < 120) begin
      send(0, 2'b01, slice_quad(slice, (index_base + sent) % 512), 32'h0);
      sent++;
      wait_for_room(1);
      @(posedge clk);
    end
    cycles(8);
    if (!watch_seen) begin
      fail($sformatf("slice %0d never requested slot %0d after %0d quads", slice, ready_slot, sent));
    end

    // Deliver the other quads, the last of them by the idle timeout
    shader_ready_percent = 100;
    start = cycle;
    while (accepted - delivered > 1 && cycle - start < 600) begin
      @(posedge clk);
    end
    if (accepted - delivered != 1) begin
      fail($sformatf("slice %0d slot %0d: %0d quads undelivered with one response held, expected 1", slice, ready_slot,
                     accepted - delivered));
    end

    // Release the response with the idle timeout off, then end the bin
    reg_write(REG_IDLE_TIMEOUT, 32'd0);
    bank_hold_tags[slice] = 64'h0;
    start = cycle;
    while (!watch_answered && cycle - start < 100) begin
      @(posedge clk);
    end
    if (!watch_answered) begin
      fail($sformatf("slice %0d slot %0d: held response not returned within 100 cycles of its release", slice, ready_slot));
    end
    cycles(4);
    deliveries = delivery_count[slice][watch_quad];
    send_eob();
    flush_driver();
    start = cycle;
    while (delivery_count[slice][watch_quad] == deliveries && cycle - start < READY_SLOT_WAIT) begin
      @(posedge clk);
    end
    if (delivery_count[slice][watch_quad] == deliveries) begin
      fail($sformatf("slice %0d slot %0d: last quad of bin %0d (parity %0d) not delivered within %0d cycles of the token with the idle timeout off, the bin end waits for the slot's read",
                     slice, ready_slot, bin, bin & 1, READY_SLOT_WAIT));
    end else if (cycle - start > READY_SLOT_LIMIT) begin
      fail($sformatf("slice %0d slot %0d: last quad of bin %0d (parity %0d) delivered %0d cycles after the token, limit %0d",
                     slice, ready_slot, bin, bin & 1, cycle - start, READY_SLOT_LIMIT));
    end
    if (cycle - start > ready_slot_worst) begin
      ready_slot_worst = int'(cycle - start);
    end

    // Restore the idle timeout
    reg_write(REG_IDLE_TIMEOUT, 32'd16);
    drain();
  endtask

  // Slots of both parities waiting at a bin end, responses out of order, and the empty queue with a stale head
  task automatic test_slots();
    int index_base;
    reg_write(REG_IDLE_TIMEOUT, 32'd16);
    bank_latency_min = 1;
    bank_latency_max = 24;
    index_base = 0;

    // Every slot of slice 0 late in a bin of each parity
    for (int pass = 0; pass < 2; pass++) begin
      $display("cycle %0d: slice 0, every slot late at the bin end, pass %0d", cycle, pass);
      for (int slot = 0; slot < 64; slot++) begin
        late_slot_round(0, slot, index_base);
        index_base += 131;
      end
      send_eob();
    end

    // Every slot of slice 0 ready and unread at the bin end, in bins of each parity
    ready_slot_worst = 0;
    for (int pass = 0; pass < 2; pass++) begin
      $display("cycle %0d: slice 0, every slot ready at the bin end with the idle timeout off, pass %0d", cycle, pass);
      for (int slot = 0; slot < 64; slot++) begin
        ready_slot_round(0, slot, index_base);
        index_base += 131;
      end
      send_eob();
    end
    $display("cycle %0d: last quads delivered at most %0d cycles after their token, limit %0d", cycle,
             ready_slot_worst, READY_SLOT_LIMIT);

    // A few late slots in the other slices
    $display("cycle %0d: late slots in slices 1 to 7", cycle);
    for (int s = 1; s < 8; s++) begin
      for (int round = 0; round < 2; round++) begin
        late_slot_round(s, random_range(0, 63), index_base);
        index_base += 131;
      end
    end

    // Let slice 0's queue run empty, so that a stale entry stands at its head, while completions of the
    // same scoreboard words return
    $display("cycle %0d: slice 0 queue empty with completions returning", cycle);
    shader_latency_min = 1;
    shader_latency_max = 12;
    for (int round = 0; round < 64; round++) begin
      int index;
      index = random_range(0, 511);
      send(0, 2'b01, slice_quad(0, index, 4'(random_range(1, 15))), 32'h0);
      send(random_range(1, 16), 2'b01, slice_quad(0, index ^ random_range(0, 3), 4'(random_range(1, 15))), 32'h0);
      send(random_range(0, 12), 2'b01, slice_quad(0, index, 4'(random_range(0, 15))), 32'h0, random_chance(20));
      wait_for_room(0);
      cycles(random_range(0, 8));
    end
    final_registers();
  endtask

  // Bogus completions set the sticky error bits
  task automatic test_count_error();
    run_case("count_error");
    double_underflow_step();
    clear_completion_step();
    error_expected = 0;
    final_registers();
  endtask

  // Two completions of zero counts reach one scoreboard word in consecutive cycles, on every count of one word of
  // each bank in every slice. The second decrement takes the first one's counts through the same-word bypass, and
  // both must leave the counts at 0, so quads on those pixels then pass their check.
  task automatic double_underflow_step();
    int seen;
    longint base;
    $display("cycle %0d: two decrements of zero counts in consecutive cycles on one word of each bank", cycle);
    reg_write(REG_IDLE_TIMEOUT, 32'd16);
    for (int bank = 0; bank < 2; bank++) begin
      for (int field = 0; field < 4; field++) begin
        seen = bogus_seen;
        bogus_allowed = 1;
        for (int s = 0; s < 8; s++) begin
          shader.inject_bogus(s, quad_index(word_quad(s, bank_word(bank, 0), field, 4'hF)), 4'hF, 1'b1);
          shader.inject_bogus(s, quad_index(word_quad(s, bank_word(bank, 0), field, 4'hF)), 4'hF, 1'b1);
        end
        while (bogus_seen < seen + 16) begin
          @(posedge clk);
        end
        bogus_allowed = 0;
      end
    end
    cycles(8);
    reg_expect(REG_ERROR, 32'hFF);

    // Take every pixel of both words again
    base = delivered;
    for (int s = 0; s < 8; s++) begin
      send_bank_quads(s, 0, 0, 4);
      send_bank_quads(s, 1, 0, 4);
    end
    wait_delivered(base + 64, 600, "quads on counts that two decrements of zero met in consecutive cycles");
    drain();

    // Reset the core, since the bin accounting is undefined after an underflow
    core_reset(CORE_RESET_CYCLES, 0.5);
    cycles(CLEAR_CYCLES + 8);
  endtask

  // Completions that reach the pins during the scoreboard clear are dropped, so they neither lower a count nor
  // enter the completion buffer. Each slice gets one completion on every count of one word of each bank at four
  // points of the clear, and ERROR must read 0 after it. In the middle of the clear both scoreboard write gates of
  // every slice are open in every cycle and every read gate is shut, and after it every gate is shut again.
  task automatic clear_completion_step();
    int seen;
    longint release_cycle;
    longint read_start;
    longint write_start;
    longint read_end;
    longint write_end;
    longint base;
    int offsets [4] = '{0, 18, 36, 54};
    $display("cycle %0d: completions during the scoreboard clear", cycle);
    core_reset(CORE_RESET_CYCLES, 0.5);
    release_cycle = cycle;
    seen = bogus_seen;
    bogus_allowed = 1;
    fork
      begin
        for (int step = 0; step < 4; step++) begin
          while (cycle < release_cycle + offsets[step]) begin
            @(posedge clk);
          end
          for (int s = 0; s < 8; s++) begin
            shader.inject_bogus(s, quad_index(word_quad(s, bank_word(step % 2, 0), step, 4'hF)), 4'hF, 1'(step / 2));
          end
        end
      end
      begin
        // Count port edges over cycles r+8 to r+55, all inside the clear of cycles r+2 to r+65
        while (cycle < release_cycle + 7) begin
          @(posedge clk);
        end
        port_edges(read_start, write_start);
        repeat (48) @(posedge clk);
        port_edges(read_end, write_end);
      end
    join
    while (bogus_seen < seen + 32) begin
      @(posedge clk);
      if (cycle > release_cycle + CLEAR_CYCLES) begin
        fail($sformatf("%0d of 32 completions reached the pins by cycle r+%0d, the end of the clear's input window",
                       bogus_seen - seen, CLEAR_CYCLES));
        break;
      end
    end
    bogus_allowed = 0;
    if (read_end != read_start || write_end - write_start != 48 * 16) begin
      fail($sformatf("scoreboard clear, cycles r+8 to r+55: %0d read and %0d write port edges, expected 0 and %0d",
                     read_end - read_start, write_end - write_start, 48 * 16));
    end
    cycles(CLEAR_CYCLES + 8);
    reg_expect(REG_ERROR, 32'h0);

    // Take every pixel of both words
    base = delivered;
    for (int s = 0; s < 8; s++) begin
      send_bank_quads(s, 0, 0, 4);
      send_bank_quads(s, 1, 0, 4);
    end
    wait_delivered(base + 64, 600, "quads on counts that completions during the clear met");
  endtask

  //--------------------------------------------------------------------------
  // Scoreboard banks, completion buffer and merged updates

  // Word n of a scoreboard bank. The bank is word bit 0 XOR word bit 2 (quad x[4] XOR y[1]), and every other pair
  // of words has bit 2 set, so that the steps use both kinds of word.
  function automatic int bank_word(int bank, int n);
    int high;
    high = (n >> 1) & 1;
    return ((n >> 2) << 3) | (high << 2) | ((n & 1) << 1) | (bank ^ high);
  endfunction

  // Quad in field f of scoreboard word w of a slice
  function automatic logic [31:0] word_quad(int slice, int word, int field, logic [3:0] mask);
    return slice_quad(slice, 4 * word + field, mask);
  endfunction

  function automatic logic [8:0] quad_index(logic [31:0] quad);
    return index_of({1'b0, quad});
  endfunction

  // Wait until a number of quads has been delivered, or fail
  task automatic wait_delivered(longint count, int limit, string what);
    longint start;
    start = cycle;
    while (delivered < count && cycle - start < limit) begin
      @(posedge clk);
    end
    if (delivered < count) begin
      fail($sformatf("%s: %0d quads not delivered within %0d cycles", what, count - delivered, limit));
    end
  endtask

  // Wait until a slice has sent a number of requests, or fail
  task automatic wait_requests(int slice, int count, int limit, string what);
    longint start;
    start = cycle;
    while (slice_requests[slice] < count && cycle - start < limit) begin
      @(posedge clk);
    end
    if (slice_requests[slice] < count) begin
      fail($sformatf("%s: slice %0d sent no request within %0d cycles", what, slice, limit));
    end
  endtask

  // Send quads n to m - 1 of a bank in pairs, quad n in field n % 4 of word n / 4
  task automatic send_bank_quads(int slice, int bank, int first, int last, logic [3:0] mask = 4'hF);
    for (int n = first; n < last; n += 2) begin
      send(0, 2'b11, word_quad(slice, bank_word(bank, n / 4), n % 4, mask),
           word_quad(slice, bank_word(bank, (n + 1) / 4), (n + 1) % 4, mask));
    end
  endtask

  // Completions of one bank return one per cycle while the queue head increments the same bank, so the
  // completion buffer fills. Every count must still come back to zero. With alternate set, the stream takes the
  // two banks in turn, so a head of the full bank can follow a quad of the other bank in the check. The first
  // batch then covers fields 0 and 1 of its words and the stream fields 2 and 3 of other words, so an increment
  // written to the word of a buffered decrement finds zero counts there and shows as a lost count.
  task automatic buffer_full_step(int slice, int bank, bit alternate = 0);
    longint base;
    longint released;
    longint last_request;
    int requests;
    int pause;
    $display("cycle %0d: slice %0d bank %0d, a burst of completions against a stream of increments%s", cycle, slice,
             bank, alternate ? " of both banks in turn" : "");

    // Deliver 24 quads of words 0 to 5 with their writes held
    shader_hold = 1;
    base = delivered;
    if (alternate) begin
      for (int n = 0; n < 24; n += 2) begin
        send(0, 2'b11, word_quad(slice, bank_word(bank, n / 2), 0, 4'hF), word_quad(slice, bank_word(bank, n / 2), 1, 4'hF));
      end
    end else begin
      send_bank_quads(slice, bank, 0, 24);
    end
    wait_delivered(base + 24, 600, "first batch of the completion burst");

    // Stream 40 quads of words 6 to 15 and release the held writes once they increment
    requests = slice_requests[slice];
    if (alternate) begin
      for (int n = 0; n < 40; n++) begin
        send(0, 2'b11, word_quad(slice, bank_word(bank, 12 + n / 2), 2 + n % 2, 4'hF),
             word_quad(slice, bank_word(1 - bank, n / 4), n % 4, 4'hF));
      end
    end else begin
      send_bank_quads(slice, bank, 24, 64);
    end
    wait_requests(slice, requests + 1, 100, "stream of increments");
    shader_hold = 0;
    released = cycle;
    last_request = cycle;
    requests = slice_requests[slice];
    pause = 0;
    while (cycle - released < 80) begin
      @(posedge clk);
      if (slice_requests[slice] != requests) begin
        requests = slice_requests[slice];
        if (cycle - last_request - 1 > pause) begin
          pause = int'(cycle - last_request - 1);
        end
        last_request = cycle;
      end
    end
    $display("cycle %0d: longest pause in the requests of slice %0d during the burst: %0d cycles", cycle, slice, pause);
    if (!alternate && pause < 10) begin
      fail($sformatf("slice %0d requests paused at most %0d cycles in a burst of 24 completions on its bank, a full buffer of 6 must hold the increments back",
                     slice, pause));
    end
    drain();

    // Take the first batch's pixels again, which a lost decrement would block, and with alternate set every pixel
    // of its words
    base = delivered;
    send_bank_quads(slice, bank, 0, alternate ? 48 : 24);
    wait_delivered(base + (alternate ? 48 : 24), 600, "first batch's pixels again after the burst, a decrement lost or applied to the other bank");
    drain();
    reg_expect(REG_ERROR, 32'h0);
  endtask

  // Five completions of one bank return while the head streams increments of that bank. The part of the buffer
  // never fills and no buffered decrement covers the held quad, so every increment must go without a pause.
  task automatic buffer_partial_step(int slice, int bank);
    longint base;
    longint last_request;
    int requests;
    int last_count;
    int pause;
    shader_hold = 1;
    base = delivered;
    send_bank_quads(slice, bank, 0, 4);
    send(0, 2'b01, word_quad(slice, bank_word(bank, 1), 0, 4'hF), 32'h0);
    wait_delivered(base + 5, 600, "quads of the partial burst");
    cycles(48);

    // Stream 36 increments of words 2 to 10 and release the five writes alone as the stream starts. The 41
    // completions of a round move the buffer's pointers back by one place, so six rounds start at every place.
    requests = slice_requests[slice];
    send_bank_quads(slice, bank, 8, 44);
    wait_requests(slice, requests + 1, 100, "stream against a partial burst");
    for (int n = 0; n < 4; n++) begin
      void'(shader.release_write(slice, quad_index(word_quad(slice, bank_word(bank, 0), n, 4'hF))));
    end
    void'(shader.release_write(slice, quad_index(word_quad(slice, bank_word(bank, 1), 0, 4'hF))));
    last_request = cycle;
    last_count = slice_requests[slice];
    pause = 0;
    while (slice_requests[slice] < requests + 36 && cycle - last_request < 100) begin
      @(posedge clk);
      if (slice_requests[slice] != last_count) begin
        last_count = slice_requests[slice];
        if (cycle - last_request - 1 > pause) begin
          pause = int'(cycle - last_request - 1);
        end
        last_request = cycle;
      end
    end
    if (pause != 0) begin
      fail($sformatf("slice %0d bank %0d: requests paused %0d cycles with five completions buffered, below a full part of 6",
                     slice, bank, pause));
    end
    shader_hold = 0;
    drain();
  endtask

  // The head is blocked on a count that a buffered decrement will lower, behind older decrements of other words of
  // the same bank that lower none of its counts. The decrements must go ahead of the head's re-reads.
  task automatic blocked_head_step(int slice, int bank, int older, bit fill = 0);
    logic [31:0] first;
    logic [8:0] index;
    longint base;
    longint start;
    int requests;
    int completions;
    $display("cycle %0d: slice %0d bank %0d, head blocked behind %0d older decrements", cycle, slice, bank, older);
    shader_latency_min = 8;
    shader_latency_max = 8;

    // Deliver the older quads and then A, all with their writes held
    shader_hold = 1;
    base = delivered;
    for (int k = 0; k < older; k++) begin
      send(0, 2'b01, word_quad(slice, bank_word(bank, 1 + k), 0, 4'hF), 32'h0);
      flush_driver();
      cycles(2);
    end
    first = word_quad(slice, bank_word(bank, 0), 2, 4'hF);
    index = quad_index(first);
    send(0, 2'b01, first, 32'h0);
    wait_delivered(base + older + 1, 600, "quads ahead of the blocked head");

    // B on two of A's pixels waits at the head, with a quad of the same word behind it
    requests = request_count[slice][index];
    completions = completion_count[slice][index];
    send(0, 2'b01, word_quad(slice, bank_word(bank, 0), 2, 4'b0110), 32'h0);
    send(0, 2'b01, word_quad(slice, bank_word(bank, 0), 3, 4'hF), 32'h0);
    cycles(40);
    if (request_count[slice][index] != requests) begin
      fail($sformatf("slice %0d quad %0d requested while an earlier quad on its pixels has its write held", slice, index));
    end

    // With fill set, the older completions return first while A's write stays held, and fill the bank's part of
    // the buffer while B reads again in every cycle
    if (fill) begin
      for (int k = 0; k < older; k++) begin
        void'(shader.release_write(slice, quad_index(word_quad(slice, bank_word(bank, 1 + k), 0, 4'hF))));
      end
      cycles(older + 40);
      if (request_count[slice][index] != requests) begin
        fail($sformatf("slice %0d quad %0d requested while A's write is held, behind %0d completions of its bank", slice,
                       index, older));
      end
    end

    // Release every write: A's completion comes last and must let B issue
    shader_hold = 0;
    start = cycle;
    while (completion_count[slice][index] == completions && cycle - start < 200) begin
      @(posedge clk);
    end
    start = cycle;
    while (request_count[slice][index] == requests && cycle - start < 64) begin
      @(posedge clk);
    end
    if (request_count[slice][index] == requests) begin
      fail($sformatf("head blocked on slice %0d quad %0d not requested within 64 cycles of the completion that lowers its count",
                     slice, index));
    end else begin
      $display("cycle %0d: blocked head requested %0d cycles after its completion", cycle, cycle - start);
    end
    drain();
    shader_latency_min = 8;
    shader_latency_max = 40;
  endtask

  // Quad A on one set of pixels of quad position q, its completion buffered while a train of increments holds the
  // bank, then quad B on the other pixels of q, whose increment meets A's decrement in one word. Both changes must
  // survive: a quad on A's pixels issues while B's write is held, and a quad on B's pixels waits for it.
  task automatic merge_step(int slice, int bank, int field_a, logic [3:0] mask_a, int field_b, logic [3:0] mask_b,
                            int offset, bit behind = 0);
    longint train_start;
    logic [31:0] quad_a;
    logic [31:0] quad_b;
    logic [8:0] index_a;
    logic [8:0] index_b;
    longint base;
    int requests;
    int word;
    word = bank_word(bank, 0);
    quad_a = word_quad(slice, word, field_a, mask_a);
    quad_b = word_quad(slice, word, field_b, mask_b);
    index_a = quad_index(quad_a);
    index_b = quad_index(quad_b);

    // Deliver A with its write held
    shader_hold = 1;
    base = delivered;
    send(0, 2'b01, quad_a, 32'h0);
    wait_delivered(base + 1, 400, "quad A of the merge");
    cycles(48);

    // Sixteen increments of other words of the bank, then B, with A's write released during the train
    base = delivered;
    send_bank_quads(slice, bank, 4, 20);
    if (behind) begin
      requests = request_count[slice][index_b];
      send(0, 2'b11, quad_b, word_quad(slice, word, field_b, mask_b & -mask_b));
    end else begin
      send(0, 2'b01, quad_b, 32'h0);
    end
    wait_requests(slice, slice_requests[slice] + 1, 100, "train before the merge");
    train_start = cycle;
    cycles(offset);
    if (shader.release_write(slice, index_a) != 1) begin
      fail($sformatf("slice %0d quad %0d: no held write of quad A to release", slice, index_a));
    end
    wait_delivered(base + 17, 600, "train and quad B");

    // A's completion reached the pins during the train, at least five cycles before B's request, so the bank
    // held its decrement until B's read
    if (completion_cycle[slice][index_a] > train_start && completion_cycle[slice][index_a] + 5 <= request_cycle[slice][index_b]) begin
      merges_set_up++;
    end

    // With behind set, a quad on one of B's pixels was read in the cycle of the merged write and must wait
    if (behind) begin
      cycles(60);
      if (request_count[slice][index_b] != requests + 1) begin
        fail($sformatf("slice %0d quad %0d: the quad behind B on one of its pixels was requested while B's write is held",
                       slice, index_b));
      end
      shader_hold = 0;
      drain();
      return;
    end

    // A's pixels again, with B's write still held
    base = delivered;
    send(0, 2'b01, word_quad(slice, word, field_a, mask_a), 32'h0);
    wait_delivered(base + 1, 200, "quad on A's pixels while B's write is held, A's decrement lost in the merge");

    // B's pixels again, which must wait for B's write
    cycles(4);
    requests = request_count[slice][index_b];
    send(0, 2'b01, word_quad(slice, word, field_b, mask_b), 32'h0);
    cycles(60);
    if (request_count[slice][index_b] != requests) begin
      fail($sformatf("slice %0d quad %0d mask %b requested while B's write is held, B's increment lost in the merge",
                     slice, index_b, mask_b));
    end
    shader_hold = 0;
    drain();
  endtask

  // Quad A of bin N with its write held, then bin N+1 with a train on the bank and B on A's pixels, and bin N+2 with
  // C on A's pixels. B must wait for A's completion, buffered behind the train, and C must read A's write. A negative
  // offset releases A's write only once B has waited at the head.
  task automatic bin_boundary_step(int slice, int bank, int offset);
    logic [31:0] quad_a;
    logic [8:0] index;
    longint base;
    longint start;
    int requests;
    int completions;
    quad_a = word_quad(slice, bank_word(bank, 0), 1, 4'hF);
    index = quad_index(quad_a);
    $display("cycle %0d: slice %0d bank %0d, quads on one pixel in bins %0d to %0d", cycle, slice, bank, bin_now,
             bin_now + 2);

    // Bin N: A alone, with its write held
    shader_hold = 1;
    base = delivered;
    send(0, 2'b01, quad_a, 32'h0, 1'b1);
    wait_delivered(base + 1, 400, "quad A of bin N");
    cycles(48);

    // Bin N+1: eight increments of other words of the bank, then B on A's pixels
    requests = request_count[slice][index];
    completions = completion_count[slice][index];
    start = slice_requests[slice];
    send_bank_quads(slice, bank, 4, 12);
    send(0, 2'b01, word_quad(slice, bank_word(bank, 0), 1, 4'b1001), 32'h0, 1'b1);
    wait_requests(slice, int'(start) + 1, 100, "train of bin N+1");
    if (offset < 0) begin
      wait_requests(slice, int'(start) + 8, 100, "train of bin N+1");
      cycles(30);
    end else begin
      cycles(offset);
    end
    if (request_count[slice][index] != requests) begin
      fail($sformatf("slice %0d quad %0d of bin %0d requested while bin %0d's write on its pixels is held", slice,
                     index, bin_now - 1, bin_now - 2));
    end
    void'(shader.release_write(slice, index));
    start = cycle;
    while (completion_count[slice][index] == completions && cycle - start < 200) begin
      @(posedge clk);
    end
    if (request_count[slice][index] != requests) begin
      fail($sformatf("slice %0d quad %0d of bin N+1 requested before bin N's completion on its pixels", slice, index));
    end
    start = cycle;
    while (request_count[slice][index] == requests && cycle - start < 64) begin
      @(posedge clk);
    end
    if (request_count[slice][index] == requests) begin
      fail($sformatf("slice %0d quad %0d of bin N+1 not requested within 64 cycles of bin N's completion", slice, index));
    end

    // Bin N+2: C on A's pixels reads A's write
    send(0, 2'b01, word_quad(slice, bank_word(bank, 0), 1, 4'hF), 32'h0, 1'b1);
    shader_hold = 0;
    drain();
  endtask

  // A core reset while decrements wait in the completion buffer. None of them may lower a count after the reset.
  task automatic reset_buffered_step(int slice, int bank, int delay);
    longint base;
    int requests;
    $display("cycle %0d: slice %0d bank %0d, core reset %0d cycles into a completion burst", cycle, slice, bank, delay);

    // Deliver 16 quads of words 0 to 3 with their writes held, stream 32 more and release the writes
    shader_hold = 1;
    base = delivered;
    send_bank_quads(slice, bank, 0, 16);
    wait_delivered(base + 16, 600, "first batch before the core reset");
    requests = slice_requests[slice];
    send_bank_quads(slice, bank, 16, 48);
    wait_requests(slice, requests + 1, 100, "stream of increments before the core reset");
    shader_hold = 0;
    cycles(delay);
    core_reset(CORE_RESET_CYCLES, 0.5);
    cycles(CLEAR_CYCLES + 8);
    flush_driver();
    drain();

    // The first batch's pixels again with their writes held, then a second quad on each
    shader_hold = 1;
    base = delivered;
    send_bank_quads(slice, bank, 0, 16);
    wait_delivered(base + 16, 600, "quads after the core reset on pixels whose completions were buffered");
    requests = slice_requests[slice];
    send_bank_quads(slice, bank, 0, 16, 4'b1010);
    cycles(80);
    if (slice_requests[slice] != requests) begin
      fail($sformatf("slice %0d sent %0d requests on pixels whose writes are held after the core reset, a decrement buffered before the reset lowered a count",
                     slice, slice_requests[slice] - requests));
    end
    reg_expect(REG_ERROR, 32'h0);
    shader_hold = 0;
    drain();
  endtask

  int merges_set_up;

  task automatic test_scoreboard();
    merges_set_up = 0;
    reg_write(REG_IDLE_TIMEOUT, 32'd16);
    for (int s = 0; s < 8; s++) begin
      buffer_full_step(s, s % 2);
      buffer_full_step(s, 1 - s % 2, 1);
      for (int round = 0; round < 6; round++) begin
        buffer_partial_step(s, 0);
        buffer_partial_step(s, 1);
      end
    end
    for (int older = 0; older < 4; older++) begin
      blocked_head_step(2, older % 2, older);
    end
    blocked_head_step(2, 0, 7, 1);
    blocked_head_step(2, 1, 9, 1);

    $display("cycle %0d: merged increment and decrement of one word", cycle);
    for (int offset = 0; offset < 12; offset++) begin
      merge_step(3, 0, 1, 4'b1100, 1, 4'b0011, offset);
    end
    for (int offset = 0; offset < 12; offset += 3) begin
      merge_step(4, 1, 2, 4'b0011, 2, 4'b1100, offset);
      merge_step(5, 0, 0, 4'b1111, 3, 4'b0101, offset);
      merge_step(3, 1, 1, 4'b1100, 1, 4'b0011, offset, 1);
    end

    $display("cycle %0d: %0d of 24 merge steps had A's completion buffered when B was read", cycle, merges_set_up);
    if (merges_set_up < 12) begin
      fail($sformatf("only %0d merge steps had A's completion buffered when B was read", merges_set_up));
    end

    for (int offset = -2; offset < 8; offset += 2) begin
      bin_boundary_step(6, (offset + 2) / 2 % 2, offset);
    end
    for (int delay = 1; delay < 12; delay += 4) begin
      reset_buffered_step(7, delay / 4 % 2, delay);
    end
    final_registers();
  endtask

  //--------------------------------------------------------------------------
  // Sequencer

  initial begin
    longint seed_value;
    errors = 0;
    primitive_tag = 0;
    error_expected = 0;
    rst_n = 0;
    rst_axil_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    default_settings();
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    seed = 64'(seed_value);
    random_state = mix64(seed ^ 64'h7465_7374);
    $display("test %s, seed %0d, period %.3f ns", test, seed_value, period_ns);

    power_up();
    case (test)
      "workload": test_workload();
      "hazards": test_hazards();
      "narrow": test_narrow();
      "backpressure": test_backpressure();
      "bins": test_bins();
      "axi": test_axi();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_joint": test_reset_joint();
      "count_error": test_count_error();
      "scoreboard": test_scoreboard();
      "fill": begin
        test_fill();
        test_slots();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // Report and end the run
  task automatic finish_run();
    int total;
    total = errors + check_errors + axil_errors;
    for (int s = 0; s < 8; s++) begin
      total += bank_errors[s];
    end
    $display("quads accepted %0d, delivered %0d, completed %0d, warps %0d", accepted, delivered, completed, warps);
    $display("latency checked on %0d quads, worst %0d cycles (limit %0d)", latency_measured, latency_worst, LATENCY_LIMIT);
    if (latency_measured == 0 && test != "workload" && test != "narrow") begin
      $display("ERROR cycle %0d: the latency assertion never found a quad to measure", cycle);
      total++;
    end
    $display("cycles %0d, errors %0d", cycle, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("max_cycles=%d", limit)) begin
      limit = 200000;
    end
    wait (cycle >= limit);
    $display("ERROR cycle %0d: watchdog, the run did not finish", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

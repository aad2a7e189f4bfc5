// Pixel wave packer top

module pwp_top
  import pwp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_axil_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,

  // Rasterizer
  input  logic [1:0]   rast_valid,
  input  logic [31:0]  rast_quad0,
  input  logic [31:0]  rast_quad1,
  input  logic         rast_eob,
  output logic         rast_ready,

  // Tile buffer
  output logic [7:0]   tbuf_req_valid,
  output logic [71:0]  tbuf_req_quad,
  output logic [47:0]  tbuf_req_tag,
  output logic [7:0]   tbuf_req_parity,
  input  logic [7:0]   tbuf_req_credit,
  input  logic [7:0]   tbuf_rsp_valid,
  input  logic [47:0]  tbuf_rsp_tag,
  input  logic [2047:0] tbuf_rsp_data,
  input  logic [7:0]   tbuf_cpl_valid,
  input  logic [71:0]  tbuf_cpl_quad,
  input  logic [31:0]  tbuf_cpl_mask,
  input  logic [7:0]   tbuf_cpl_parity,

  // Lane port
  output logic         lane_valid,
  input  logic         lane_ready,
  output logic [511:0] lane_data,
  output logic [32:0]  lane_quad0,
  output logic [32:0]  lane_quad1,
  output logic [1:0]   lane_quad_valid,
  output logic         lane_last,

  // Configuration
  output logic         clk_axil_out,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [7:0]   axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp
);

  logic                        core_reset_n;
  logic                        check_enable;
  logic                        axil_reset_core_n;
  logic                        axil_reset_n;
  logic                        clk_axil;

  logic                        ready_next;
  logic                        accept;
  logic [1:0]                  in_valid;
  logic [32:0]                 in_quad0;
  logic [32:0]                 in_quad1;
  logic                        in_eob;
  logic                        in_parity;

  logic [2*NUM_SLICES-1:0]     quad_valid;
  logic [33*NUM_SLICES-1:0]    quad_word0;
  logic [33*NUM_SLICES-1:0]    quad_word1;
  logic [NUM_SLICES-1:0]       quad_eob;
  logic [NUM_SLICES-1:0]       quad_eob_parity;
  logic [NUM_SLICES-1:0]       lane0_hit;
  logic [NUM_SLICES-1:0]       lane1_hit;
  logic                        credit_ok;

  logic [NUM_SLICES-1:0]       quad_credit;
  logic [NUM_SLICES-1:0]       pack_ready;
  logic [NUM_SLICES-1:0]       pack_ready_parity;
  logic [NUM_SLICES-1:0]       pack_eob;
  logic [NUM_SLICES-1:0]       pack_eob_parity;
  logic [NUM_SLICES-1:0]       pack_blocked;
  logic [NUM_SLICES-1:0]       pack_req;
  logic [NUM_SLICES-1:0]       pack_req_parity;
  logic [NUM_SLICES-1:0]       pack_rsp_valid;
  logic [33*NUM_SLICES-1:0]    pack_rsp_quad;
  logic [256*NUM_SLICES-1:0]   pack_rsp_data;
  logic [NUM_SLICES-1:0]       pack_cpl;
  logic [NUM_SLICES-1:0]       pack_cpl_parity;
  logic [NUM_SLICES-1:0]       pack_err_underflow;
  logic [NUM_SLICES-1:0]       pack_clearing;

  logic [NUM_SLICES-1:0]       credit_reg;
  logic [NUM_SLICES-1:0]       ready_reg;
  logic [NUM_SLICES-1:0]       ready_parity_reg;
  logic [NUM_SLICES-1:0]       eob_reg;
  logic [NUM_SLICES-1:0]       eob_parity_reg;
  logic [NUM_SLICES-1:0]       blocked_reg;
  logic [NUM_SLICES-1:0]       cpl_reg;
  logic [NUM_SLICES-1:0]       cpl_parity_reg;
  logic [NUM_SLICES-1:0]       underflow_reg;
  logic                        clearing_reg;

  logic                        beat_slot_free;
  logic                        beat_reserve;
  logic                        beat_write;
  logic [32:0]                 beat_quad0;
  logic [32:0]                 beat_quad1;
  logic [255:0]                beat_data0;
  logic [255:0]                beat_data1;
  logic                        beat_valid1;
  logic                        beat_last;
  logic [1:0]                  taken_count;
  logic                        taken_parity;
  logic                        bin_closed;
  logic                        bin_closed_parity;
  logic                        warp_issued;
  logic [1:0]                  open_bins;
  logic                        oldest_parity;

  logic [15:0]                 idle_timeout;
  logic [3:0]                  tbuf_credits;
  logic [3:0]                  tbuf_credits_used;
  logic                        clear_toggle;
  logic [7:0]                  clear_mask;
  logic [7:0]                  error;
  logic [11:0]                 status;
  logic [31:0]                 quad_count;
  logic [31:0]                 warp_count;

  // Synchronize the resets
  pwp_reset_sync u_reset_sync_core (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  // Enable the internal checks only once the core reset has reached every flop
  // The raw port covers the synchronizer's first cycles, whose output starts unknown.
  assign check_enable = rst_n && core_reset_n;

  pwp_reset_sync u_reset_sync_divider (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_axil_n),
    .reset_out_n (axil_reset_core_n)
  );

  pwp_reset_sync u_reset_sync_axil (
    .clk         (clk_axil),
    .test_mode   (test_mode),
    .reset_in_n  (rst_axil_n),
    .reset_out_n (axil_reset_n)
  );

  // Divide the clock for the AXI domain
  pwp_clock_divider u_clock_divider (
    .clk          (clk),
    .test_mode    (test_mode),
    .core_reset_n (core_reset_n),
    .axil_reset_n (axil_reset_core_n),
    .clk_axil     (clk_axil)
  );

  assign clk_axil_out = clk_axil;

  // Take rasterizer transfers
  pwp_top_input u_input (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .rast_valid (rast_valid),
    .rast_quad0 (rast_quad0),
    .rast_quad1 (rast_quad1),
    .rast_eob   (rast_eob),
    .rast_ready (rast_ready),
    .ready_next (ready_next),
    .accept     (accept),
    .in_valid   (in_valid),
    .in_quad0   (in_quad0),
    .in_quad1   (in_quad1),
    .in_eob     (in_eob),
    .in_parity  (in_parity),
    .lane0_hit  (lane0_hit),
    .lane1_hit  (lane1_hit)
  );

  // Route quads and tokens to the slices
  pwp_top_distributor u_distributor (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .check_enable      (check_enable),
    .rast_valid        (rast_valid),
    .rast_eob          (rast_eob),
    .accept            (accept),
    .ready_next        (ready_next),
    .in_valid          (in_valid),
    .in_quad0          (in_quad0),
    .in_quad1          (in_quad1),
    .in_eob            (in_eob),
    .in_parity         (in_parity),
    .quad_valid        (quad_valid),
    .quad_word0        (quad_word0),
    .quad_word1        (quad_word1),
    .quad_eob          (quad_eob),
    .quad_eob_parity   (quad_eob_parity),
    .lane0_hit         (lane0_hit),
    .lane1_hit         (lane1_hit),
    .credit_ok         (credit_ok),
    .clearing          (clearing_reg),
    .taken_count       (taken_count),
    .taken_parity      (taken_parity),
    .bin_closed        (bin_closed),
    .bin_closed_parity (bin_closed_parity),
    .cpl               (cpl_reg),
    .cpl_parity        (cpl_parity_reg),
    .open_bins         (open_bins),
    .oldest_parity     (oldest_parity)
  );

  // Count queue credits
  pwp_top_credits u_credits (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .check_enable (check_enable),
    .lane0_hit   (lane0_hit),
    .lane1_hit   (lane1_hit),
    .in_eob      (in_eob),
    .quad_credit (credit_reg),
    .credit_ok   (credit_ok)
  );

  // Register the slice reports
  pwp_top_capture u_capture (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .quad_credit        (quad_credit),
    .pack_ready         (pack_ready),
    .pack_ready_parity  (pack_ready_parity),
    .pack_eob           (pack_eob),
    .pack_eob_parity    (pack_eob_parity),
    .pack_blocked       (pack_blocked),
    .pack_cpl           (pack_cpl),
    .pack_cpl_parity    (pack_cpl_parity),
    .pack_err_underflow (pack_err_underflow),
    .pack_clearing      (pack_clearing),
    .credit_reg         (credit_reg),
    .ready_reg          (ready_reg),
    .ready_parity_reg   (ready_parity_reg),
    .eob_reg            (eob_reg),
    .eob_parity_reg     (eob_parity_reg),
    .blocked_reg        (blocked_reg),
    .cpl_reg            (cpl_reg),
    .cpl_parity_reg     (cpl_parity_reg),
    .underflow_reg      (underflow_reg),
    .clearing_reg       (clearing_reg)
  );

  // Pack ready quads into warps
  pwp_top_packer u_packer (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .check_enable      (check_enable),
    .ready_reg         (ready_reg),
    .ready_parity_reg  (ready_parity_reg),
    .eob_reg           (eob_reg),
    .eob_parity_reg    (eob_parity_reg),
    .blocked_reg       (blocked_reg),
    .quad_arrived      (|in_valid),
    .idle_timeout      (idle_timeout),
    .pack_req          (pack_req),
    .pack_req_parity   (pack_req_parity),
    .pack_rsp_valid    (pack_rsp_valid),
    .pack_rsp_quad     (pack_rsp_quad),
    .pack_rsp_data     (pack_rsp_data),
    .beat_slot_free    (beat_slot_free),
    .beat_reserve      (beat_reserve),
    .beat_write        (beat_write),
    .beat_quad0        (beat_quad0),
    .beat_quad1        (beat_quad1),
    .beat_data0        (beat_data0),
    .beat_data1        (beat_data1),
    .beat_valid1       (beat_valid1),
    .beat_last         (beat_last),
    .taken_count       (taken_count),
    .taken_parity      (taken_parity),
    .bin_closed        (bin_closed),
    .bin_closed_parity (bin_closed_parity)
  );

  // Drive the lane port
  pwp_top_lane u_lane (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .check_enable    (check_enable),
    .beat_reserve    (beat_reserve),
    .beat_slot_free  (beat_slot_free),
    .beat_write      (beat_write),
    .beat_quad0      (beat_quad0),
    .beat_quad1      (beat_quad1),
    .beat_data0      (beat_data0),
    .beat_data1      (beat_data1),
    .beat_valid1     (beat_valid1),
    .beat_last       (beat_last),
    .lane_valid      (lane_valid),
    .lane_ready      (lane_ready),
    .lane_data       (lane_data),
    .lane_quad0      (lane_quad0),
    .lane_quad1      (lane_quad1),
    .lane_quad_valid (lane_quad_valid),
    .lane_last       (lane_last),
    .warp_issued     (warp_issued)
  );

  // Keep errors, status and counters
  pwp_top_status u_status (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .underflow     (underflow_reg),
    .blocked       (blocked_reg),
    .clearing      (clearing_reg),
    .oldest_parity (oldest_parity),
    .open_bins     (open_bins),
    .in_valid      (in_valid),
    .warp_issued   (warp_issued),
    .clear_toggle  (clear_toggle),
    .clear_mask    (clear_mask),
    .error         (error),
    .status        (status),
    .quad_count    (quad_count),
    .warp_count    (warp_count)
  );

  // Serve the registers
  pwp_top_axil u_axil (
    .clk_axil     (clk_axil),
    .reset_n      (axil_reset_n),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .error        (error),
    .status       (status),
    .quad_count   (quad_count),
    .warp_count   (warp_count),
    .idle_timeout (idle_timeout),
    .tbuf_credits (tbuf_credits),
    .clear_toggle (clear_toggle),
    .clear_mask   (clear_mask)
  );

  // Give the slices at least one request credit
  assign tbuf_credits_used = (tbuf_credits == 4'd0) ? 4'd1 : tbuf_credits;

  // Slices
  pwp_slice_east u_slice0 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .scan_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .quad_valid         (quad_valid[1:0]),
    .quad_word0         (quad_word0[32:0]),
    .quad_word1         (quad_word1[32:0]),
    .quad_eob           (quad_eob[0]),
    .quad_eob_parity    (quad_eob_parity[0]),
    .quad_credit        (quad_credit[0]),
    .pack_ready         (pack_ready[0]),
    .pack_ready_parity  (pack_ready_parity[0]),
    .pack_eob           (pack_eob[0]),
    .pack_eob_parity    (pack_eob_parity[0]),
    .pack_blocked       (pack_blocked[0]),
    .pack_req           (pack_req[0]),
    .pack_req_parity    (pack_req_parity[0]),
    .pack_rsp_valid     (pack_rsp_valid[0]),
    .pack_rsp_quad      (pack_rsp_quad[32:0]),
    .pack_rsp_data      (pack_rsp_data[255:0]),
    .pack_cpl           (pack_cpl[0]),
    .pack_cpl_parity    (pack_cpl_parity[0]),
    .pack_err_underflow (pack_err_underflow[0]),
    .pack_clearing      (pack_clearing[0]),
    .cfg_tbuf_credits   (tbuf_credits_used),
    .tbuf_req_valid     (tbuf_req_valid[0]),
    .tbuf_req_quad      (tbuf_req_quad[8:0]),
    .tbuf_req_tag       (tbuf_req_tag[5:0]),
    .tbuf_req_parity    (tbuf_req_parity[0]),
    .tbuf_req_credit    (tbuf_req_credit[0]),
    .tbuf_rsp_valid     (tbuf_rsp_valid[0]),
    .tbuf_rsp_tag       (tbuf_rsp_tag[5:0]),
    .tbuf_rsp_data      (tbuf_rsp_data[255:0]),
    .tbuf_cpl_valid     (tbuf_cpl_valid[0]),
    .tbuf_cpl_quad      (tbuf_cpl_quad[8:0]),
    .tbuf_cpl_mask      (tbuf_cpl_mask[3:0]),
    .tbuf_cpl_parity    (tbuf_cpl_parity[0])
  );

  pwp_slice_east u_slice1 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .scan_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .quad_valid         (quad_valid[3:2]),
    .quad_word0         (quad_word0[65:33]),
    .quad_word1         (quad_word1[65:33]),
    .quad_eob           (quad_eob[1]),
    .quad_eob_parity    (quad_eob_parity[1]),
    .quad_credit        (quad_credit[1]),
    .pack_ready         (pack_ready[1]),
    .pack_ready_parity  (pack_ready_parity[1]),
    .pack_eob           (pack_eob[1]),
    .pack_eob_parity    (pack_eob_parity[1]),
    .pack_blocked       (pack_blocked[1]),
    .pack_req           (pack_req[1]),
    .pack_req_parity    (pack_req_parity[1]),
    .pack_rsp_valid     (pack_rsp_valid[1]),
    .pack_rsp_quad      (pack_rsp_quad[65:33]),
    .pack_rsp_data      (pack_rsp_data[511:256]),
    .pack_cpl           (pack_cpl[1]),
    .pack_cpl_parity    (pack_cpl_parity[1]),
    .pack_err_underflow (pack_err_underflow[1]),
    .pack_clearing      (pack_clearing[1]),
    .cfg_tbuf_credits   (tbuf_credits_used),
    .tbuf_req_valid     (tbuf_req_valid[1]),
    .tbuf_req_quad      (tbuf_req_quad[17:9]),
    .tbuf_req_tag       (tbuf_req_tag[11:6]),
    .tbuf_req_parity    (tbuf_req_parity[1]),
    .tbuf_req_credit    (tbuf_req_credit[1]),
    .tbuf_rsp_valid     (tbuf_rsp_valid[1]),
    .tbuf_rsp_tag       (tbuf_rsp_tag[11:6]),
    .tbuf_rsp_data      (tbuf_rsp_data[511:256]),
    .tbuf_cpl_valid     (tbuf_cpl_valid[1]),
    .tbuf_cpl_quad      (tbuf_cpl_quad[17:9]),
    .tbuf_cpl_mask      (tbuf_cpl_mask[7:4]),
    .tbuf_cpl_parity    (tbuf_cpl_parity[1])
  );

  pwp_slice_east u_slice2 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .scan_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .quad_valid         (quad_valid[5:4]),
    .quad_word0         (quad_word0[98:66]),
    .quad_word1         (quad_word1[98:66]),
    .quad_eob           (quad_eob[2]),
    .quad_eob_parity    (quad_eob_parity[2]),
    .quad_credit        (quad_credit[2]),
    .pack_ready         (pack_ready[2]),
    .pack_ready_parity  (pack_ready_parity[2]),
    .pack_eob           (pack_eob[2]),
    .pack_eob_parity    (pack_eob_parity[2]),
    .pack_blocked       (pack_blocked[2]),
    .pack_req           (pack_req[2]),
    .pack_req_parity    (pack_req_parity[2]),
    .pack_rsp_valid     (pack_rsp_valid[2]),
    .pack_rsp_quad      (pack_rsp_quad[98:66]),
    .pack_rsp_data      (pack_rsp_data[767:512]),
    .pack_cpl           (pack_cpl[2]),
    .pack_cpl_parity    (pack_cpl_parity[2]),
    .pack_err_underflow (pack_err_underflow[2]),
    .pack_clearing      (pack_clearing[2]),
    .cfg_tbuf_credits   (tbuf_credits_used),
    .tbuf_req_valid     (tbuf_req_valid[2]),
    .tbuf_req_quad      (tbuf_req_quad[26:18]),
    .tbuf_req_tag       (tbuf_req_tag[17:12]),
    .tbuf_req_parity    (tbuf_req_parity[2]),
    .tbuf_req_credit    (tbuf_req_credit[2]),
    .tbuf_rsp_valid     (tbuf_rsp_valid[2]),
    .tbuf_rsp_tag       (tbuf_rsp_tag[17:12]),
    .tbuf_rsp_data      (tbuf_rsp_data[767:512]),
    .tbuf_cpl_valid     (tbuf_cpl_valid[2]),
    .tbuf_cpl_quad      (tbuf_cpl_quad[26:18]),
    .tbuf_cpl_mask      (tbuf_cpl_mask[11:8]),
    .tbuf_cpl_parity    (tbuf_cpl_parity[2])
  );

  pwp_slice_east u_slice3 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .scan_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .quad_valid         (quad_valid[7:6]),
    .quad_word0         (quad_word0[131:99]),
    .quad_word1         (quad_word1[131:99]),
    .quad_eob           (quad_eob[3]),
    .quad_eob_parity    (quad_eob_parity[3]),
    .quad_credit        (quad_credit[3]),
    .pack_ready         (pack_ready[3]),
    .pack_ready_parity  (pack_ready_parity[3]),
    .pack_eob           (pack_eob[3]),
    .pack_eob_parity    (pack_eob_parity[3]),
    .pack_blocked       (pack_blocked[3]),
    .pack_req           (pack_req[3]),
    .pack_req_parity    (pack_req_parity[3]),
    .pack_rsp_valid     (pack_rsp_valid[3]),
    .pack_rsp_quad      (pack_rsp_quad[131:99]),
    .pack_rsp_data      (pack_rsp_data[1023:768]),
    .pack_cpl           (pack_cpl[3]),
    .pack_cpl_parity    (pack_cpl_parity[3]),
    .pack_err_underflow (pack_err_underflow[3]),
    .pack_clearing      (pack_clearing[3]),
    .cfg_tbuf_credits   (tbuf_credits_used),
    .tbuf_req_valid     (tbuf_req_valid[3]),
    .tbuf_req_quad      (tbuf_req_quad[35:27]),
    .tbuf_req_tag       (tbuf_req_tag[23:18]),
    .tbuf_req_parity    (tbuf_req_parity[3]),
    .tbuf_req_credit    (tbuf_req_credit[3]),
    .tbuf_rsp_valid     (tbuf_rsp_valid[3]),
    .tbuf_rsp_tag       (tbuf_rsp_tag[23:18]),
    .tbuf_rsp_data      (tbuf_rsp_data[1023:768]),
    .tbuf_cpl_valid     (tbuf_cpl_valid[3]),
    .tbuf_cpl_quad      (tbuf_cpl_quad[35:27]),
    .tbuf_cpl_mask      (tbuf_cpl_mask[15:12]),
    .tbuf_cpl_parity    (tbuf_cpl_parity[3])
  );

  pwp_slice u_slice4 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .scan_mode          (test_mode),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16]),
    .quad_valid         (quad_valid[9:8]),
    .quad_word0         (quad_word0[164:132]),
    .quad_word1         (quad_word1[164:132]),
    .quad_eob           (quad_eob[4]),
    .quad_eob_parity    (quad_eob_parity[4]),
    .quad_credit        (quad_credit[4]),
    .pack_ready         (pack_ready[4]),
    .pack_ready_parity  (pack_ready_parity[4]),
    .pack_eob           (pack_eob[4]),
    .pack_eob_parity    (pack_eob_parity[4]),
    .pack_blocked       (pack_blocked[4]),
    .pack_req           (pack_req[4]),
    .pack_req_parity    (pack_req_parity[4]),
    .pack_rsp_valid     (pack_rsp_valid[4]),
    .pack_rsp_quad      (pack_rsp_quad[164:132]),
    .pack_rsp_data      (pack_rsp_data[1279:1024]),
    .pack_cpl           (pack_cpl[4]),
    .pack_cpl_parity    (pack_cpl_parity[4]),
    .pack_err_underflow (pack_err_underflow[4]),
    .pack_clearing      (pack_clearing[4]),
    .cfg_tbuf_credits   (tbuf_credits_used),
    .tbuf_req_valid     (tbuf_req_valid[4]),
    .tbuf_req_quad      (tbuf_req_quad[44:36]),
    .tbuf_req_tag       (tbuf_req_tag[29:24]),
    .tbuf_req_parity    (tbuf_req_parity[4]),
    .tbuf_req_credit    (tbuf_req_credit[4]),
    .tbuf_rsp_valid     (tbuf_rsp_valid[4]),
    .tbuf_rsp_tag       (tbuf_rsp_tag[29:24]),
    .tbuf_rsp_data      (tbuf_rsp_data[1279:1024]),
    .tbuf_cpl_valid     (tbuf_cpl_valid[4]),
    .tbuf_cpl_quad      (tbuf_cpl_quad[44:36]),
    .tbuf_cpl_mask      (tbuf_cpl_mask[19:16]),
    .tbuf_cpl_parity    (tbuf_cpl_parity[4])
  );

  pwp_slice u_slice5 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .scan_mode          (test_mode),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20]),
    .quad_valid         (quad_valid[11:10]),
    .quad_word0         (quad_word0[197:165]),
    .quad_word1         (quad_word1[197:165]),
    .quad_eob           (quad_eob[5]),
    .quad_eob_parity    (quad_eob_parity[5]),
    .quad_credit        (quad_credit[5]),
    .pack_ready         (pack_ready[5]),
    .pack_ready_parity  (pack_ready_parity[5]),
    .pack_eob           (pack_eob[5]),
    .pack_eob_parity    (pack_eob_parity[5]),
    .pack_blocked       (pack_blocked[5]),
    .pack_req           (pack_req[5]),
    .pack_req_parity    (pack_req_parity[5]),
    .pack_rsp_valid     (pack_rsp_valid[5]),
    .pack_rsp_quad      (pack_rsp_quad[197:165]),
    .pack_rsp_data      (pack_rsp_data[1535:1280]),
    .pack_cpl           (pack_cpl[5]),
    .pack_cpl_parity    (pack_cpl_parity[5]),
    .pack_err_underflow (pack_err_underflow[5]),
    .pack_clearing      (pack_clearing[5]),
    .cfg_tbuf_credits   (tbuf_credits_used),
    .tbuf_req_valid     (tbuf_req_valid[5]),
    .tbuf_req_quad      (tbuf_req_quad[53:45]),
    .tbuf_req_tag       (tbuf_req_tag[35:30]),
    .tbuf_req_parity    (tbuf_req_parity[5]),
    .tbuf_req_credit    (tbuf_req_credit[5]),
    .tbuf_rsp_valid     (tbuf_rsp_valid[5]),
    .tbuf_rsp_tag       (tbuf_rsp_tag[35:30]),
    .tbuf_rsp_data      (tbuf_rsp_data[1535:1280]),
    .tbuf_cpl_valid     (tbuf_cpl_valid[5]),
    .tbuf_cpl_quad      (tbuf_cpl_quad[53:45]),
    .tbuf_cpl_mask      (tbuf_cpl_mask[23:20]),
    .tbuf_cpl_parity    (tbuf_cpl_parity[5])
  );

  pwp_slice u_slice6 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .scan_mode          (test_mode),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24]),
    .quad_valid         (quad_valid[13:12]),
    .quad_word0         (quad_word0[230:198]),
    .quad_word1         (quad_word1[230:198]),
    .quad_eob           (quad_eob[6]),
    .quad_eob_parity    (quad_eob_parity[6]),
    .quad_credit        (quad_credit[6]),
    .pack_ready         (pack_ready[6]),
    .pack_ready_parity  (pack_ready_parity[6]),
    .pack_eob           (pack_eob[6]),
    .pack_eob_parity    (pack_eob_parity[6]),
    .pack_blocked       (pack_blocked[6]),
    .pack_req           (pack_req[6]),
    .pack_req_parity    (pack_req_parity[6]),
    .pack_rsp_valid     (pack_rsp_valid[6]),
    .pack_rsp_quad      (pack_rsp_quad[230:198]),
    .pack_rsp_data      (pack_rsp_data[1791:1536]),
    .pack_cpl           (pack_cpl[6]),
    .pack_cpl_parity    (pack_cpl_parity[6]),
    .pack_err_underflow (pack_err_underflow[6]),
    .pack_clearing      (pack_clearing[6]),
    .cfg_tbuf_credits   (tbuf_credits_used),
    .tbuf_req_valid     (tbuf_req_valid[6]),
    .tbuf_req_quad      (tbuf_req_quad[62:54]),
    .tbuf_req_tag       (tbuf_req_tag[41:36]),
    .tbuf_req_parity    (tbuf_req_parity[6]),
    .tbuf_req_credit    (tbuf_req_credit[6]),
    .tbuf_rsp_valid     (tbuf_rsp_valid[6]),
    .tbuf_rsp_tag       (tbuf_rsp_tag[41:36]),
    .tbuf_rsp_data      (tbuf_rsp_data[1791:1536]),
    .tbuf_cpl_valid     (tbuf_cpl_valid[6]),
    .tbuf_cpl_quad      (tbuf_cpl_quad[62:54]),
    .tbuf_cpl_mask      (tbuf_cpl_mask[27:24]),
    .tbuf_cpl_parity    (tbuf_cpl_parity[6])
  );

  pwp_slice u_slice7 (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .scan_mode          (test_mode),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28]),
    .quad_valid         (quad_valid[15:14]),
    .quad_word0         (quad_word0[263:231]),
    .quad_word1         (quad_word1[263:231]),
    .quad_eob           (quad_eob[7]),
    .quad_eob_parity    (quad_eob_parity[7]),
    .quad_credit        (quad_credit[7]),
    .pack_ready         (pack_ready[7]),
    .pack_ready_parity  (pack_ready_parity[7]),
    .pack_eob           (pack_eob[7]),
    .pack_eob_parity    (pack_eob_parity[7]),
    .pack_blocked       (pack_blocked[7]),
    .pack_req           (pack_req[7]),
    .pack_req_parity    (pack_req_parity[7]),
    .pack_rsp_valid     (pack_rsp_valid[7]),
    .pack_rsp_quad      (pack_rsp_quad[263:231]),
    .pack_rsp_data      (pack_rsp_data[2047:1792]),
    .pack_cpl           (pack_cpl[7]),
    .pack_cpl_parity    (pack_cpl_parity[7]),
    .pack_err_underflow (pack_err_underflow[7]),
    .pack_clearing      (pack_clearing[7]),
    .cfg_tbuf_credits   (tbuf_credits_used),
    .tbuf_req_valid     (tbuf_req_valid[7]),
    .tbuf_req_quad      (tbuf_req_quad[71:63]),
    .tbuf_req_tag       (tbuf_req_tag[47:42]),
    .tbuf_req_parity    (tbuf_req_parity[7]),
    .tbuf_req_credit    (tbuf_req_credit[7]),
    .tbuf_rsp_valid     (tbuf_rsp_valid[7]),
    .tbuf_rsp_tag       (tbuf_rsp_tag[47:42]),
    .tbuf_rsp_data      (tbuf_rsp_data[2047:1792]),
    .tbuf_cpl_valid     (tbuf_cpl_valid[7]),
    .tbuf_cpl_quad      (tbuf_cpl_quad[71:63]),
    .tbuf_cpl_mask      (tbuf_cpl_mask[31:28]),
    .tbuf_cpl_parity    (tbuf_cpl_parity[7])
  );

  // Leave the top chains to the scan flow
  assign scan_out[35:32] = 4'b0000;

endmodule

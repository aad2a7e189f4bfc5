// Packer slice, eastern arm layout

module pwp_slice_east
  import pwp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // Quads from the top
  input  logic [1:0]   quad_valid,
  input  logic [32:0]  quad_word0,
  input  logic [32:0]  quad_word1,
  input  logic         quad_eob,
  input  logic         quad_eob_parity,
  output logic         quad_credit,

  // Packer
  output logic         pack_ready,
  output logic         pack_ready_parity,
  output logic         pack_eob,
  output logic         pack_eob_parity,
  output logic         pack_blocked,
  input  logic         pack_req,
  input  logic         pack_req_parity,
  output logic         pack_rsp_valid,
  output logic [32:0]  pack_rsp_quad,
  output logic [255:0] pack_rsp_data,
  output logic         pack_cpl,
  output logic         pack_cpl_parity,
  output logic         pack_err_underflow,
  output logic         pack_clearing,

  // Configuration
  input  logic [3:0]   cfg_tbuf_credits,

  // Tile-buffer bank
  output logic         tbuf_req_valid,
  output logic [8:0]   tbuf_req_quad,
  output logic [5:0]   tbuf_req_tag,
  output logic         tbuf_req_parity,
  input  logic         tbuf_req_credit,
  input  logic         tbuf_rsp_valid,
  input  logic [5:0]   tbuf_rsp_tag,
  input  logic [255:0] tbuf_rsp_data,
  input  logic         tbuf_cpl_valid,
  input  logic [8:0]   tbuf_cpl_quad,
  input  logic [3:0]   tbuf_cpl_mask,
  input  logic         tbuf_cpl_parity
);

  // Hardened a second time in the transposed outline, because the kit allows no rotated cell
  pwp_slice u_slice (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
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

endmodule

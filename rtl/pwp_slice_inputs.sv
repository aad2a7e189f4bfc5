// Slice input registers

module pwp_slice_inputs (
  input  logic         clk,

  input  logic [1:0]   quad_valid,
  input  logic [32:0]  quad_word0,
  input  logic [32:0]  quad_word1,
  input  logic         quad_eob,
  input  logic         quad_eob_parity,
  input  logic         pack_req,
  input  logic         pack_req_parity,
  input  logic [3:0]   cfg_tbuf_credits,
  input  logic         tbuf_req_credit,
  input  logic         tbuf_rsp_valid,
  input  logic [5:0]   tbuf_rsp_tag,
  input  logic [255:0] tbuf_rsp_data,
  input  logic         tbuf_cpl_valid,
  input  logic [8:0]   tbuf_cpl_quad,
  input  logic [3:0]   tbuf_cpl_mask,
  input  logic         tbuf_cpl_parity,

  output logic [1:0]   quad_valid_q,
  output logic [32:0]  quad_word0_q,
  output logic [32:0]  quad_word1_q,
  output logic         quad_eob_q,
  output logic         quad_eob_parity_q,
  output logic         pack_req_q,
  output logic         pack_req_parity_q,
  output logic [3:0]   cfg_tbuf_credits_q,
  output logic         tbuf_req_credit_q,
  output logic         tbuf_rsp_valid_q,
  output logic [5:0]   tbuf_rsp_tag_q,
  output logic [255:0] tbuf_rsp_data_q,
  output logic         tbuf_cpl_valid_q,
  output logic [8:0]   tbuf_cpl_quad_q,
  output logic [3:0]   tbuf_cpl_mask_q,
  output logic         tbuf_cpl_parity_q
);

  // Capture every port without reset or enable, so that nothing but a buffer sits before the flops.
  // The units behind drop the captured valids while the slice is in reset or clearing.
  always_ff @(posedge clk) begin
    quad_valid_q <= quad_valid;
    quad_word0_q <= quad_word0;
    quad_word1_q <= quad_word1;
    quad_eob_q <= quad_eob;
    quad_eob_parity_q <= quad_eob_parity;
    pack_req_q <= pack_req;
    pack_req_parity_q <= pack_req_parity;
    cfg_tbuf_credits_q <= cfg_tbuf_credits;
    tbuf_req_credit_q <= tbuf_req_credit;
    tbuf_rsp_valid_q <= tbuf_rsp_valid;
    tbuf_rsp_tag_q <= tbuf_rsp_tag;
    tbuf_rsp_data_q <= tbuf_rsp_data;
    tbuf_cpl_valid_q <= tbuf_cpl_valid;
    tbuf_cpl_quad_q <= tbuf_cpl_quad;
    tbuf_cpl_mask_q <= tbuf_cpl_mask;
    tbuf_cpl_parity_q <= tbuf_cpl_parity;
  end

endmodule

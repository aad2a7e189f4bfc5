// Rasterizer driver

`timescale 1ns/1ps

module pwp_tb_raster (
  input  logic        clk,
  input  logic        rast_ready,
  output logic [1:0]  rast_valid,
  output logic [31:0] rast_quad0,
  output logic [31:0] rast_quad1,
  output logic        rast_eob
);

  typedef struct {
    int          gap;
    logic [1:0]  valid;
    logic [31:0] quad0;
    logic [31:0] quad1;
    logic        eob;
  } transfer_t;

  transfer_t transfers [$];
  int idle_left;
  bit presenting;

  initial begin
    rast_valid = 0;
    rast_quad0 = 0;
    rast_quad1 = 0;
    rast_eob = 0;
    idle_left = 0;
    presenting = 0;
  end

  // Queue one transfer after a number of idle cycles
  function automatic void push(int gap, logic [1:0] valid, logic [31:0] quad0, logic [31:0] quad1, logic eob);
    transfer_t transfer;
    transfer.gap = gap;
    transfer.valid = valid;
    transfer.quad0 = quad0;
    transfer.quad1 = quad1;
    transfer.eob = eob;
    transfers.push_back(transfer);
  endfunction

  // Transfers not yet taken, counted now rather than at the last edge
  function automatic int waiting();
    return transfers.size() + (presenting ? 1 : 0);
  endfunction

  // Present transfers in order and hold each until taken
  always @(posedge clk) begin
    bit taken;
    taken = presenting && rast_ready === 1'b1;
    if (taken || !presenting) begin
      presenting = 0;
      if (idle_left > 0) begin
        idle_left--;
      end else if (transfers.size() > 0 && transfers[0].gap > 0) begin
        idle_left = transfers[0].gap - 1;
        transfers[0].gap = 0;
      end else if (transfers.size() > 0) begin
        presenting = 1;
      end
      if (presenting) begin
        rast_valid <= transfers[0].valid;
        rast_quad0 <= transfers[0].quad0;
        rast_quad1 <= transfers[0].quad1;
        rast_eob <= transfers[0].eob;
        void'(transfers.pop_front());
      end else begin
        rast_valid <= 0;
        rast_eob <= 0;
      end
    end
  end

endmodule

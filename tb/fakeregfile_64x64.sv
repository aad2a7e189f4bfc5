// Register-file macro model

// Port clock edges of every register file, which the testbench compares with the port gate rules
package fakeregfile_activity;
  longint read_edges = 0;
  longint write_edges = 0;
endpackage

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:63];

  // Read port, registered output held while idle
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Write port with bit mask; a read of the same word in the same cycle sees the old word
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Count the port clock edges
  always @(posedge rclk) begin
    fakeregfile_activity::read_edges++;
  end

  always @(posedge wclk) begin
    fakeregfile_activity::write_edges++;
  end

endmodule

// SRAM wrapper, 64 words of 64 bits

module pwp_sram_64x64 (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        read_clock_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_clock_enable,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // Gate each port's clock
  // The register file's view charges every clock edge, enabled or not. Each gate takes a registered enable that
  // covers the port's own enable, so the macro sees no edge in a cycle where nothing is read or written.
  pwp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  pwp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // Check that no enable meets an edge that its gate holds back
  // Unknown values before reset pass, so the check fires only on a known enable at a known closed gate.
  always_ff @(posedge clk) begin
    read_gate_covers_enable: assert ((read_enable && !read_clock_enable && !scan_enable) !== 1'b1);
    write_gate_covers_enable: assert ((write_enable && !write_clock_enable && !scan_enable) !== 1'b1);
  end

endmodule

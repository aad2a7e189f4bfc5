// Scan shift testbench

`timescale 1ns/1ps

module pwp_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  localparam int SEED = 7;

  logic                clk = 1'b0;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;
  int                  longest;
  int                  cycles;
  int                  errors;
  int                  compared [CHAINS];
  int                  wrong [CHAINS];
  logic                pattern [CHAINS][];

  always #(PERIOD / 2) clk = !clk;

`ifdef SCAN_TOP
  pwp_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .rst_axil_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`elsif SCAN_SLICE_EAST
  pwp_slice_east dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  pwp_slice dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Shift a random pattern through every chain and compare each bit that comes out
  initial begin
    void'($urandom(SEED));
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
    end
    cycles = 2 * longest + 4;
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[cycles];
      for (int k = 0; k < cycles; k++) begin
        pattern[c][k] = 1'($urandom);
      end
      compared[c] = 0;
      wrong[c] = 0;
    end
    errors = 0;
    $display("scan shift: %0d chains of up to %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][k];
      end
      @(posedge clk);
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        check_bit(c, k);
      end
      if (k % 500 == 499) begin
        $display("scan shift: %0d of %0d cycles, %0d wrong bits so far", k + 1, cycles, errors);
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("scan shift: chain %0d, %0d flops, %0d bits compared, %0d wrong", c, CHAIN_LENGTH[c], compared[c], wrong[c]);
    end
    if (errors != 0) begin
      $error("scan shift: FAIL, %0d wrong bits", errors);
    end else begin
      $display("scan shift: pass, every bit of %0d chains", CHAINS);
    end
    $finish;
  end

  // After shift k, the output carries the bit that went in length - 1 shifts before, inverted once per stage;
  // one shift earlier it still shows the unknown start state, which confirms the length
  task automatic check_bit(int c, int k);
    int length;
    logic expected;
    length = CHAIN_LENGTH[c];
    if (k == length - 2 && !$isunknown(scan_out[c])) begin
      errors++;
      wrong[c]++;
      $error("scan shift: chain %0d gives a known bit after %0d shifts, so it is shorter than %0d flops", c, k + 1, length);
    end
    if (k < length - 1) begin
      return;
    end
    expected = pattern[c][k - length + 1] ^ 1'(length % 2);
    compared[c]++;
    if (scan_out[c] !== expected) begin
      errors++;
      wrong[c]++;
      if (wrong[c] <= 3) begin
        $error("scan shift: chain %0d bit %0d is %b, expected %b", c, k - length + 1, scan_out[c], expected);
      end
    end
  endtask

endmodule

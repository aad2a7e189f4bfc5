// Unknown-state testbench of the control outputs

`timescale 1ns/1ps

module pwp_xcheck_tb;

  localparam real PERIOD = 1.176;
  localparam int CORE_RESET_CYCLES = 128;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int ACT_CYCLES = 4;
  localparam int TRAFFIC_CYCLES = 200;

  logic          clk = 1'b0;
  logic          rst_n;
  logic          rst_axil_n;
  logic          test_mode;
  logic          scan_en;
  logic [35:0]   scan_in;
  logic [35:0]   scan_out;
  logic [1:0]    rast_valid;
  logic [31:0]   rast_quad0;
  logic [31:0]   rast_quad1;
  logic          rast_eob;
  logic          rast_ready;
  logic [7:0]    tbuf_req_valid;
  logic [71:0]   tbuf_req_quad;
  logic [47:0]   tbuf_req_tag;
  logic [7:0]    tbuf_req_parity;
  logic [7:0]    tbuf_req_credit;
  logic [7:0]    tbuf_rsp_valid;
  logic [47:0]   tbuf_rsp_tag;
  logic [2047:0] tbuf_rsp_data;
  logic [7:0]    tbuf_cpl_valid;
  logic [71:0]   tbuf_cpl_quad;
  logic [31:0]   tbuf_cpl_mask;
  logic [7:0]    tbuf_cpl_parity;
  logic          lane_valid;
  logic          lane_ready;
  logic [511:0]  lane_data;
  logic [32:0]   lane_quad0;
  logic [32:0]   lane_quad1;
  logic [1:0]    lane_quad_valid;
  logic          lane_last;
  logic          clk_axil_out;
  logic          axil_awvalid;
  logic          axil_awready;
  logic [7:0]    axil_awaddr;
  logic          axil_wvalid;
  logic          axil_wready;
  logic [31:0]   axil_wdata;
  logic [3:0]    axil_wstrb;
  logic          axil_bvalid;
  logic          axil_bready;
  logic [1:0]    axil_bresp;
  logic          axil_arvalid;
  logic          axil_arready;
  logic [7:0]    axil_araddr;
  logic          axil_rvalid;
  logic          axil_rready;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;

  int            core_cycle = 0;
  int            axil_cycle = 0;
  int            core_checks = 0;
  int            axil_checks = 0;
  int            errors = 0;
  int            unknown_cycles [string];
  int            first_unknown [string];
  int            last_unknown [string];
  logic          core_checking = 1'b0;
  logic          axil_checking = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  pwp_top dut (.*);

  // Count cycles of both clocks; the AXI clock counts from its first known rising edge
  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_axil_out) begin
    if (!$isunknown(clk_axil_out)) begin
      axil_cycle <= axil_cycle + 1;
    end
  end

  // Check the core-domain control outputs in the middle of every cycle once the reset has acted
  always @(negedge clk) begin
    if (core_checking) begin
      core_checks++;
      check_known("rast_ready", rast_ready);
      check_known("tbuf_req_valid", tbuf_req_valid);
      check_known("lane_valid", lane_valid);
      check_known("lane_quad_valid", lane_quad_valid);
      check_known("lane_last", lane_last);
    end
    if (axil_checking) begin
      axil_checks++;
      check_known("axil_awready", axil_awready);
      check_known("axil_wready", axil_wready);
      check_known("axil_bvalid", axil_bvalid);
      check_known("axil_bresp", axil_bresp);
      check_known("axil_arready", axil_arready);
      check_known("axil_rvalid", axil_rvalid);
      check_known("axil_rresp", axil_rresp);
    end
  end

  // Check the forwarded clock while the core clock is high, where a gate with an unknown enable shows
  always @(posedge clk) begin
    #(PERIOD / 4);
    if (core_checking) begin
      check_known("clk_axil_out", clk_axil_out);
    end
  end

  task automatic check_known(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = core_cycle;
        $error("xcheck: %s is %b in core cycle %0d", name, value, core_cycle);
      end
      unknown_cycles[name]++;
      last_unknown[name] = core_cycle;
    end
  endtask

  // Start from the unknown state: no register is set, data inputs stay unknown while their valid is low
  initial begin
    rst_n = 1'b0;
    rst_axil_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    rast_valid = '0;
    rast_quad0 = 'x;
    rast_quad1 = 'x;
    rast_eob = 1'b0;
    tbuf_req_credit = '0;
    tbuf_rsp_valid = '0;
    tbuf_rsp_tag = 'x;
    tbuf_rsp_data = 'x;
    tbuf_cpl_valid = '0;
    tbuf_cpl_quad = 'x;
    tbuf_cpl_mask = 'x;
    tbuf_cpl_parity = 'x;
    lane_ready = 1'b1;
    axil_awvalid = 1'b0;
    axil_awaddr = 'x;
    axil_wvalid = 1'b0;
    axil_wdata = 'x;
    axil_wstrb = 'x;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr = 'x;
    axil_rready = 1'b1;
    $display("xcheck: both resets asserted from the unknown state");

    // Check from the cycle in which each reset has passed its synchronizer and the output registers
    fork
      begin
        repeat (ACT_CYCLES) @(posedge clk);
        core_checking = 1'b1;
        $display("xcheck: core reset has acted, checking the core outputs from cycle %0d", core_cycle);
      end
      begin
        wait (axil_cycle == ACT_CYCLES || core_cycle == CORE_RESET_CYCLES / 2);
        if (axil_cycle != ACT_CYCLES) begin
          $fatal(1, "xcheck: FAIL, clk_axil_out has no known rising edge after %0d core cycles", core_cycle);
        end
        axil_checking = 1'b1;
        $display("xcheck: AXI reset has acted, checking the AXI outputs from core cycle %0d", core_cycle);
      end
      begin
        wait (axil_cycle == AXIL_RESET_CYCLES);
        @(negedge clk);
        rst_axil_n = 1'b1;
        $display("xcheck: AXI reset released after %0d AXI cycles, core cycle %0d", AXIL_RESET_CYCLES, core_cycle);
      end
      begin
        wait (core_cycle == CORE_RESET_CYCLES);
        @(negedge clk);
        rst_n = 1'b1;
        $display("xcheck: core reset released after %0d cycles", CORE_RESET_CYCLES);
      end
    join

    // Send a few quads and one write and read of a register
    traffic();
    $display("xcheck: %0d core and %0d AXI output checks, %0d unknown", core_checks, axil_checks, errors);
    foreach (unknown_cycles[name]) begin
      $display("xcheck: %s unknown in %0d checks, core cycles %0d to %0d", name, unknown_cycles[name],
               first_unknown[name], last_unknown[name]);
    end
    if (errors != 0 || core_checks == 0 || axil_checks == 0) begin
      $error("xcheck: FAIL");
    end else begin
      $display("xcheck: pass");
    end
    $finish;
  end

  task automatic traffic();
    int sent = 0;
    repeat (80) @(posedge clk);
    $display("xcheck: traffic from core cycle %0d", core_cycle);
    for (int k = 0; k < TRAFFIC_CYCLES; k++) begin
      @(negedge clk);
      rast_valid = '0;
      rast_quad0 = 'x;
      rast_quad1 = 'x;
      tbuf_req_credit = tbuf_req_valid;
      if (sent < 8 && k % 4 == 0) begin
        rast_valid = 2'b11;
        rast_quad0 = {16'(k), 4'b1111, 6'(sent), 6'(2 * sent)};
        rast_quad1 = {16'(k), 4'b0101, 6'(sent + 8), 6'(2 * sent + 1)};
      end
      @(posedge clk);
      if (rast_ready && rast_valid != 0) begin
        sent++;
      end
    end
    @(negedge clk);
    rast_valid = '0;
    axil_write(8'h04, 32'h0000_0040);
    axil_read(8'h00);
    repeat (20) @(posedge clk);
    $display("xcheck: %0d quad pairs sent", sent);
  endtask

  // Drop each valid after the rising edge at which its ready was high, as an AXI master does
  task automatic axil_write(logic [7:0] address, logic [31:0] data);
    logic address_taken;
    logic data_taken;
    @(negedge clk_axil_out);
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    do begin
      @(negedge clk_axil_out);
      address_taken = axil_awvalid && axil_awready;
      data_taken = axil_wvalid && axil_wready;
      @(posedge clk_axil_out);
      #(PERIOD / 4);
      if (address_taken) begin
        axil_awvalid = 1'b0;
        axil_awaddr = 'x;
      end
      if (data_taken) begin
        axil_wvalid = 1'b0;
        axil_wdata = 'x;
        axil_wstrb = 'x;
      end
    end while (axil_awvalid || axil_wvalid);
    wait (axil_bvalid);
    @(posedge clk_axil_out);
  endtask

  task automatic axil_read(logic [7:0] address);
    logic taken;
    @(negedge clk_axil_out);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    do begin
      @(negedge clk_axil_out);
      taken = axil_arready;
      @(posedge clk_axil_out);
      #(PERIOD / 4);
    end while (!taken);
    axil_arvalid = 1'b0;
    axil_araddr = 'x;
    wait (axil_rvalid);
    #(PERIOD / 4);
    $display("xcheck: register 0x%02h reads 0x%08h", address, axil_rdata);
    @(posedge clk_axil_out);
  endtask

  // Stop a run that hangs
  initial begin
    #(PERIOD * 5000);
    $fatal(1, "xcheck: FAIL, time-out");
  end

endmodule

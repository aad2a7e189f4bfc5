// AXI4-Lite master model

`timescale 1ns/1ps

module pwp_tb_axil
  import pwp_tb_pkg::*;
(
  input  logic        aclk,
  input  logic        rst_n,
  input  int          ready_percent,
  input  logic [63:0] seed,

  output logic        awvalid,
  input  logic        awready,
  output logic [7:0]  awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [7:0]  araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,

  output int          errors
);

  localparam int TIMEOUT = 400;

  logic [63:0] random_state;
  bit seeded;
  int edges_in_reset;
  int writes_open;
  int reads_open;
  bit last_bvalid_stall;
  bit last_rvalid_stall;
  bit last_bvalid_low;
  bit last_rvalid_low;
  logic [1:0] last_bresp;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;
  longint edge_count;

  initial begin
    awvalid = 0;
    awaddr = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    rready = 0;
    errors = 0;
    edges_in_reset = 0;
    writes_open = 0;
    reads_open = 0;
    last_bvalid_stall = 0;
    last_rvalid_stall = 0;
    last_bvalid_low = 0;
    last_rvalid_low = 0;
    edge_count = 0;
    seeded = 0;
  end

  // Private random stream
  function automatic logic [31:0] next_random();
    if (!seeded) begin
      random_state = seed ^ 64'h6178_696C_0000_0000;
      seeded = 1;
    end
    random_state = mix64(random_state);
    return random_state[63:32];
  endfunction

  function automatic int random_between(int low, int high);
    logic [31:0] value;
    value = next_random();
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    logic [31:0] value;
    value = next_random();
    return int'(value % 100) < percent;
  endfunction

  task automatic fail(string text);
    $display("ERROR axil edge %0d t=%0t: %s", edge_count, $realtime, text);
    errors++;
  endtask

  // Check the slave side between edges, where both sides are settled
  always @(negedge aclk) begin
    edge_count <= edge_count + 1;
    if (!rst_n) begin
      edges_in_reset <= edges_in_reset + 1;
      writes_open <= 0;
      reads_open <= 0;
      last_bvalid_stall <= 0;
      last_rvalid_stall <= 0;
      last_bvalid_low <= 0;
      last_rvalid_low <= 0;
    end else begin
      edges_in_reset <= 0;
    end

    // Hold every ready and valid low once the reset has reached the slave
    if (!rst_n && edges_in_reset >= 3) begin
      if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0) begin
        fail($sformatf("slave output not low in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       awready, wready, arready, bvalid, rvalid));
      end
    end

    // Hold responses until taken, and answer only what was asked
    if (rst_n && edges_in_reset == 0) begin
      if (last_bvalid_stall && (bvalid !== 1'b1 || bresp !== last_bresp)) begin
        fail("write response changed before bready");
      end
      if (last_rvalid_stall && (rvalid !== 1'b1 || rresp !== last_rresp || rdata !== last_rdata)) begin
        fail("read response changed before rready");
      end
      // Keep the last response between responses
      if (last_bvalid_low && bvalid !== 1'b1 && bresp !== last_bresp) begin
        fail("write response changed while no response was valid");
      end
      if (last_rvalid_low && rvalid !== 1'b1 && (rresp !== last_rresp || rdata !== last_rdata)) begin
        fail("read response changed while no response was valid");
      end
      if (bvalid === 1'b1 && writes_open == 0) begin
        fail("write response with no write address taken");
      end
      if (rvalid === 1'b1 && reads_open == 0) begin
        fail("read response with no read address taken");
      end
      writes_open <= writes_open + (awvalid && awready === 1'b1) - (bvalid === 1'b1 && bready);
      reads_open <= reads_open + (arvalid && arready === 1'b1) - (rvalid === 1'b1 && rready);
      last_bvalid_stall <= bvalid === 1'b1 && !bready;
      last_rvalid_stall <= rvalid === 1'b1 && !rready;
      last_bvalid_low <= bvalid !== 1'b1;
      last_rvalid_low <= rvalid !== 1'b1;
    end
    last_bresp <= bresp;
    last_rresp <= rresp;
    last_rdata <= rdata;
  end

  // Drop requests in reset
  always @(negedge rst_n) begin
    awvalid <= 0;
    wvalid <= 0;
    arvalid <= 0;
    bready <= 0;
    rready <= 0;
  end

  // Write one register; order 0 sends address and data together, 1 data first, 2 address first
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, output logic [1:0] response, output bit done);
    int waited;
    bit address_done;
    bit data_done;

    done = 0;
    response = 2'bxx;
    if (!rst_n) begin
      return;
    end
    @(posedge aclk);
    awaddr <= address;
    wdata <= data;
    wstrb <= strobe;
    awvalid <= (order != 1);
    wvalid <= (order != 2);
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      if (!rst_n) begin
        return;
      end
      if (awvalid && awready) begin
        address_done = 1;
        awvalid <= 0;
      end
      if (wvalid && wready) begin
        data_done = 1;
        wvalid <= 0;
      end
      // Raise the second valid two edges after the first, without waiting for a ready
      if (order == 1 && waited == 1 && !address_done) begin
        awvalid <= 1;
      end
      if (order == 2 && waited == 1 && !data_done) begin
        wvalid <= 1;
      end
      if (address_done) begin
        awvalid <= 0;
      end
      if (data_done) begin
        wvalid <= 0;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("write to 0x%02h not accepted", address));
        awvalid <= 0;
        wvalid <= 0;
        return;
      end
    end
    wait_response(1, response, data, done);
  endtask

  // Read one register
  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit done);
    int waited;

    done = 0;
    data = 'x;
    response = 2'bxx;
    if (!rst_n) begin
      return;
    end
    @(posedge aclk);
    araddr <= address;
    arvalid <= 1;
    waited = 0;
    do begin
      @(posedge aclk);
      if (!rst_n) begin
        return;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("read of 0x%02h not accepted", address));
        arvalid <= 0;
        return;
      end
    end while (!arready);
    arvalid <= 0;
    wait_response(0, response, data, done);
  endtask

  // Send a write and a read of one register in the same cycle
  task automatic write_and_read(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [31:0] read_data, output logic [1:0] read_response,
                                output logic [1:0] write_response, output bit done);
    int waited;
    bit address_done;
    bit data_done;
    bit read_done;
    bit write_seen;
    bit read_seen;
    logic [31:0] unused;

    done = 0;
    if (!rst_n) begin
      return;
    end
    @(posedge aclk);
    awaddr <= address;
    wdata <= data;
    wstrb <= strobe;
    araddr <= address;
    awvalid <= 1;
    wvalid <= 1;
    arvalid <= 1;
    address_done = 0;
    data_done = 0;
    read_done = 0;
    write_seen = 0;
    read_seen = 0;
    waited = 0;
    bready <= 1;
    rready <= 1;
    while (!(write_seen && read_seen)) begin
      @(posedge aclk);
      if (!rst_n) begin
        return;
      end
      if (awvalid && awready) begin
        address_done = 1;
        awvalid <= 0;
      end
      if (wvalid && wready) begin
        data_done = 1;
        wvalid <= 0;
      end
      if (arvalid && arready) begin
        read_done = 1;
        arvalid <= 0;
      end
      if (bvalid && bready) begin
        write_seen = 1;
        write_response = bresp;
        bready <= 0;
      end
      if (rvalid && rready) begin
        read_seen = 1;
        read_data = rdata;
        read_response = rresp;
        rready <= 0;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("write and read of 0x%02h not finished", address));
        awvalid <= 0;
        wvalid <= 0;
        arvalid <= 0;
        return;
      end
    end
    bready <= 0;
    rready <= 0;
    done = 1;
  endtask

  // Take a response with random back-pressure
  task automatic wait_response(input bit is_write, output logic [1:0] response, inout logic [31:0] data,
                               output bit done);
    int waited;
    bit taken;

    done = 0;
    taken = 0;
    waited = 0;
    while (!taken) begin
      if (is_write) begin
        bready <= random_chance(ready_percent);
      end else begin
        rready <= random_chance(ready_percent);
      end
      @(posedge aclk);
      if (!rst_n) begin
        return;
      end
      if (is_write && bvalid && bready) begin
        response = bresp;
        taken = 1;
      end
      if (!is_write && rvalid && rready) begin
        response = rresp;
        data = rdata;
        taken = 1;
      end
      if (++waited > TIMEOUT) begin
        fail(is_write ? "no write response" : "no read response");
        bready <= 0;
        rready <= 0;
        return;
      end
    end
    bready <= 0;
    rready <= 0;
    done = 1;
  endtask

endmodule

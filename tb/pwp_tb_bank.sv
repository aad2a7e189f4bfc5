// Tile-buffer bank model

`timescale 1ns/1ps

module pwp_tb_bank
  import pwp_tb_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // Configuration
  input  int           capacity,
  input  int           dequeue_percent,
  input  int           latency_min,
  input  int           latency_max,
  input  logic [63:0]  hold_tags,
  input  logic [63:0]  seed,

  // Read port
  input  logic         req_valid,
  input  logic [8:0]   req_quad,
  input  logic [5:0]   req_tag,
  input  logic         req_parity,
  output logic         req_credit,
  output logic         rsp_valid,
  output logic [5:0]   rsp_tag,
  output logic [255:0] rsp_data,

  // Shader writes and their completions
  input  logic         write_valid,
  input  logic [8:0]   write_quad,
  input  logic [3:0]   write_mask,
  input  logic [3:0]   write_enable,
  input  logic         write_parity,
  input  logic [255:0] write_data,
  output logic         cpl_valid,
  output logic [8:0]   cpl_quad,
  output logic [3:0]   cpl_mask,
  output logic         cpl_parity,

  output int           errors,
  output int           occupancy_peak
);

  typedef struct {
    logic [8:0] quad;
    logic [5:0] tag;
    logic       parity;
  } request_t;

  typedef struct {
    longint     due;
    logic [5:0] tag;
    logic [255:0] data;
  } response_t;

  logic [63:0] memory [0:1][0:511][0:3];
  request_t requests [$];
  response_t responses [$];
  logic [63:0] random_state;
  longint cycle;
  bit seeded;

  // Private random stream
  function automatic logic [31:0] next_random();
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

  // Fill the array
  initial begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int index = 0; index < 512; index++) begin
        for (int p = 0; p < 4; p++) begin
          memory[parity][index][p] = initial_color(parity, SLICE, index, p);
        end
      end
    end
    errors = 0;
    occupancy_peak = 0;
    cycle = 0;
    seeded = 0;
    req_credit = 0;
    rsp_valid = 0;
    rsp_tag = 0;
    rsp_data = 0;
    cpl_valid = 0;
    cpl_quad = 0;
    cpl_mask = 0;
    cpl_parity = 0;
  end

  always @(posedge clk) begin
    int chosen;
    bit dequeue;
    request_t request;
    response_t response;

    if (!seeded) begin
      random_state = seed ^ (64'(SLICE) << 56);
      seeded = 1;
    end
    cycle <= cycle + 1;
    req_credit <= 0;
    rsp_valid <= 0;
    cpl_valid <= 0;

    // Return reads already inside the array, also during reset, but none of a held tag
    chosen = -1;
    for (int i = 0; i < responses.size(); i++) begin
      if (responses[i].due <= cycle && !hold_tags[responses[i].tag]
          && (chosen < 0 || responses[i].due < responses[chosen].due)) begin
        chosen = i;
      end
    end
    if (chosen >= 0) begin
      rsp_valid <= 1;
      rsp_tag <= responses[chosen].tag;
      rsp_data <= responses[chosen].data;
      responses.delete(chosen);
    end

    if (!rst_n) begin
      requests.delete();
      occupancy_peak <= 0;
    end else begin
      // Apply a shader write and complete it
      if (write_valid) begin
        for (int p = 0; p < 4; p++) begin
          if (write_enable[p]) begin
            memory[write_parity][write_quad][p] = write_data[64*p +: 64];
          end
        end
        cpl_valid <= 1;
        cpl_quad <= write_quad;
        cpl_mask <= write_mask;
        cpl_parity <= write_parity;
      end

      // Queue a request
      if (req_valid) begin
        if (requests.size() >= capacity) begin
          $display("ERROR cycle %0d: slice %0d bank got a request without a credit (%0d queued, capacity %0d)",
                   cycle, SLICE, requests.size(), capacity);
          errors <= errors + 1;
        end
        request.quad = req_quad;
        request.tag = req_tag;
        request.parity = req_parity;
        requests.push_back(request);
        if (requests.size() > occupancy_peak) begin
          occupancy_peak <= requests.size();
        end
      end

      // Dequeue one request, read the array and return the credit
      dequeue = random_chance(dequeue_percent);
      if (requests.size() > 0 && dequeue) begin
        request = requests.pop_front();
        req_credit <= 1;
        response.due = cycle + longint'(random_between(latency_min, latency_max));
        response.tag = request.tag;
        for (int p = 0; p < 4; p++) begin
          response.data[64*p +: 64] = memory[request.parity][request.quad][p];
        end
        responses.push_back(response);
      end
    end
  end

endmodule

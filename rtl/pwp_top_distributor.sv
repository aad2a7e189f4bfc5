// Quad distributor and open-bin limit

module pwp_top_distributor
  import pwp_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          check_enable,

  // Rasterizer side
  input  logic [1:0]                    rast_valid,
  input  logic                          rast_eob,
  input  logic                          accept,
  output logic                          ready_next,

  // Registered transfer
  input  logic [1:0]                    in_valid,
  input  logic [32:0]                   in_quad0,
  input  logic [32:0]                   in_quad1,
  input  logic                          in_eob,
  input  logic                          in_parity,

  // Slice quad ports
  output logic [2*NUM_SLICES-1:0]       quad_valid,
  output logic [33*NUM_SLICES-1:0]      quad_word0,
  output logic [33*NUM_SLICES-1:0]      quad_word1,
  output logic [NUM_SLICES-1:0]         quad_eob,
  output logic [NUM_SLICES-1:0]         quad_eob_parity,

  // Slices hit by each lane of the registered transfer
  input  logic [NUM_SLICES-1:0]         lane0_hit,
  input  logic [NUM_SLICES-1:0]         lane1_hit,

  // Credits and state
  input  logic                          credit_ok,
  input  logic                          clearing,

  // Bin progress from the packer and the slices
  input  logic [1:0]                    taken_count,
  input  logic                          taken_parity,
  input  logic                          bin_closed,
  input  logic                          bin_closed_parity,
  input  logic [NUM_SLICES-1:0]         cpl,
  input  logic [NUM_SLICES-1:0]         cpl_parity,

  // Status
  output logic [1:0]                    open_bins,
  output logic                          oldest_parity
);

  localparam int OUTSTANDING_BITS = 16;

  logic                        token_pending;
  logic                        token_now;
  logic [1:0]                  ended_bins;
  logic [1:0]                  ended_bins_next;
  logic                        bin_started;
  logic [1:0]                  closed;
  logic                        retire;
  logic [OUTSTANDING_BITS-1:0] outstanding [2];
  logic [2:0]                  slice0;
  logic [NUM_SLICES-1:0]       word0_lane0;
  logic [3:0]                  returned [2];
  logic [3:0]                  returned_reg [2];
  logic [9:0]                  low_sum [2];

  // Send the token after the quads of the same transfer
  assign token_now = (in_eob && !(|in_valid)) || token_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      token_pending <= 1'b0;
    end else begin
      token_pending <= in_eob && (|in_valid);
    end
  end

  // Decode lane 0's slice again for the word select, which keeps the registered hits off its fanout
  assign slice0 = {in_quad0[QUAD_Y_LSB], in_quad0[QUAD_X_LSB+1:QUAD_X_LSB]};

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      word0_lane0[s] = in_valid[0] && (slice0 == 3'(s));
    end
  end

  // Register the slice ports, lane 0 first when only one quad goes to a slice
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quad_valid <= '0;
      quad_eob <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        quad_valid[2*s +: 2] <= {lane0_hit[s] && lane1_hit[s], lane0_hit[s] || lane1_hit[s]};
        quad_eob[s] <= token_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      quad_word0[33*s +: 33] <= word0_lane0[s] ? in_quad0 : in_quad1;
      quad_word1[33*s +: 33] <= in_quad1;
      quad_eob_parity[s] <= in_parity;
    end
  end

  // Count returned completions per parity
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      returned[p] = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        returned[p] = returned[p] + 4'(cpl[s] && (cpl_parity[s] == 1'(p)));
      end
    end
  end

  // Track quads taken by the packer and not yet completed
  // The completions of the last cycle wait in a register and come off the count one cycle late,
  // so the count of a cycle is the register minus them, and the retire check compares the two.
  // The low byte is added first, and its carry or borrow chooses the upper byte.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      low_sum[p] = 10'(outstanding[p][7:0]) + 10'((taken_parity == 1'(p)) ? taken_count : 2'd0) - 10'(returned_reg[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!reset_n) begin
        outstanding[p] <= '0;
        returned_reg[p] <= '0;
      end else begin
        if (low_sum[p][9]) begin
          outstanding[p] <= {outstanding[p][OUTSTANDING_BITS-1:8] - 8'd1, low_sum[p][7:0]};
        end else if (low_sum[p][8]) begin
          outstanding[p] <= {outstanding[p][OUTSTANDING_BITS-1:8] + 8'd1, low_sum[p][7:0]};
        end else begin
          outstanding[p] <= {outstanding[p][OUTSTANDING_BITS-1:8], low_sum[p][7:0]};
        end
        returned_reg[p] <= returned[p];
      end
    end
  end

  // Retire the oldest bin once closed and fully completed
  assign retire = closed[oldest_parity] && (outstanding[oldest_parity] == OUTSTANDING_BITS'(returned_reg[oldest_parity]));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      closed <= 2'b00;
      oldest_parity <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (bin_closed && (bin_closed_parity == 1'(p))) begin
          closed[p] <= 1'b1;
        end else if (retire && (oldest_parity == 1'(p))) begin
          closed[p] <= 1'b0;
        end
      end
      if (retire) begin
        oldest_parity <= !oldest_parity;
      end
    end
  end

  // Count bins ended at the input and not yet retired
  assign ended_bins_next = ended_bins + 2'(accept && rast_eob) - 2'(retire);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ended_bins <= 2'd0;
      bin_started <= 1'b0;
    end else begin
      ended_bins <= ended_bins_next;
      if (accept) begin
        bin_started <= !rast_eob && (|rast_valid);
      end
    end
  end

  assign open_bins = ended_bins + 2'(bin_started);

  // Hold the rasterizer while a bin N+2 would open, while a token waits, or without credits
  assign ready_next = credit_ok
                      && !clearing
                      && (ended_bins_next < 2'd2)
                      && !(accept && rast_eob && (|rast_valid));

  // Check the open-bin and token rules
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(token_pending && (|in_valid || in_eob)));
      assert (ended_bins <= 2'd2);
      assert (!(retire && ended_bins == 2'd0));
    end
  end

endmodule

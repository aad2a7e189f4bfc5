// Scoreboard bank with read-modify-write

module pwp_slice_scoreboard_bank (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_enable,
  input  logic       clearing,
  input  logic [5:0] clear_address,

  // Read stage
  input  logic       read_clock_enable,
  input  logic       read_enable,
  input  logic [5:0] read_address,
  input  logic       read_hit,
  output logic [5:0] modify_address,
  input  logic       decrement_read,
  input  logic [1:0] decrement_field,
  input  logic [3:0] decrement_mask,

  // Modify stage
  input  logic       increment_valid,
  input  logic [1:0] increment_field,
  input  logic [3:0] increment_mask,
  input  logic       increment_commit,
  output logic       hazard,
  output logic       underflow
);

  logic        decrement_valid_q;
  logic [1:0]  decrement_field_q;
  logic [3:0]  decrement_mask_q;
  logic [5:0]  address_q;
  logic        bypass_hit_q;
  logic [63:0] last_data_q;
  logic [15:0] last_mask_q;

  logic [63:0] read_data;
  logic [63:0] counts;
  logic [15:0] nonzero;
  logic [15:0] increment_fields;
  logic [15:0] decrement_fields;
  logic [15:0] write_fields;
  logic [63:0] update_data;
  logic        write_clock_enable;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // Register the compare with the word written this cycle, so that the next modify stage can take its counts. The
  // compare is made outside, on each read address before the commit decision selects one.
  assign modify_address = address_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      decrement_valid_q <= 1'b0;
      bypass_hit_q <= 1'b0;
    end else begin
      decrement_valid_q <= decrement_read;
      bypass_hit_q <= read_enable && read_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      address_q <= read_address;
      decrement_field_q <= decrement_field;
      decrement_mask_q <= decrement_mask;
    end
  end

  // Take every field of the last write on a word match
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      if (bypass_hit_q && last_mask_q[n]) begin
        counts[4*n +: 4] = last_data_q[4*n +: 4];
      end else begin
        counts[4*n +: 4] = read_data[4*n +: 4];
      end
      nonzero[n] = |counts[4*n +: 4];
    end
  end

  // Select the pixels of each update
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      increment_fields[n] = increment_valid && increment_field == 2'(n / 4) && increment_mask[n % 4];
      decrement_fields[n] = decrement_valid_q && decrement_field_q == 2'(n / 4) && decrement_mask_q[n % 4];
    end
  end

  // Check and flag
  assign hazard = |(increment_fields & nonzero);
  assign underflow = |(decrement_fields & ~nonzero);

  // Form the new counts. An increment commits only on zero counts, so it writes one. A decrement of
  // zero writes zero back, and a merged increment of the same pixel then wins.
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      if (increment_commit && increment_fields[n]) begin
        update_data[4*n +: 4] = 4'd1;
      end else begin
        update_data[4*n +: 4] = counts[4*n +: 4] - 4'(nonzero[n]);
      end
    end
  end

  assign write_fields = decrement_fields | (increment_commit ? increment_fields : 16'd0);

  // Write the update, or zero while clearing
  always_comb begin
    write_enable = clearing || |write_fields;
    write_address = clearing ? clear_address : address_q;
    write_data = clearing ? 64'd0 : update_data;
    for (int n = 0; n < 16; n++) begin
      write_mask[4*n +: 4] = {4{clearing || write_fields[n]}};
    end
  end

  // Open the write clock for the clear, a registered decrement or a check on this bank
  // The exact enable follows the read data and the commit too late for the gate, so the gate takes every cycle that
  // can write.
  assign write_clock_enable = clearing || decrement_valid_q || increment_valid;

  // Keep the last write for the bypass
  always_ff @(posedge clk) begin
    if (reset) begin
      last_mask_q <= '0;
    end else begin
      last_mask_q <= clearing ? 16'd0 : write_fields;
    end
  end

  always_ff @(posedge clk) begin
    last_data_q <= update_data;
  end

  pwp_sram_64x64 u_sram (
    .clk                (clk),
    .scan_enable        (scan_enable),
    .read_clock_enable  (read_clock_enable),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data),
    .write_clock_enable (write_clock_enable),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_mask         (write_mask)
  );

endmodule

// AXI4-Lite slave and registers

module pwp_top_axil
  import pwp_pkg::*;
(
  input  logic        clk_axil,
  input  logic        reset_n,

  // Write address and data
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [7:0]  axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,

  // Write response
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,

  // Read
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [7:0]  axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // Core values
  input  logic [7:0]  error,
  input  logic [11:0] status,
  input  logic [31:0] quad_count,
  input  logic [31:0] warp_count,

  // Configuration and error clear
  output logic [15:0] idle_timeout,
  output logic [3:0]  tbuf_credits,
  output logic        clear_toggle,
  output logic [7:0]  clear_mask
);

  localparam logic [31:0] ID_VALUE = 32'h5057_0100;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    READ_ACCEPT,
    READ_RESPONSE,
    WRITE_ACCEPT,
    WRITE_RESPONSE
  } state_t;

  state_t      state;
  logic [5:0]  read_word;
  logic [5:0]  write_word;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        write_mapped;

  // Serve one transaction at a time, a read ahead of a write
  always_ff @(posedge clk_axil) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (axil_arvalid) begin
            state <= READ_ACCEPT;
          end else if (axil_awvalid && axil_wvalid) begin
            state <= WRITE_ACCEPT;
          end
        end
        READ_ACCEPT: state <= READ_RESPONSE;
        READ_RESPONSE: begin
          if (axil_rready) begin
            state <= IDLE;
          end
        end
        WRITE_ACCEPT: state <= WRITE_RESPONSE;
        WRITE_RESPONSE: begin
          if (axil_bready) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Drive readies and valids from the state, dropped by the synchronized reset
  assign axil_arready = (state == READ_ACCEPT) && reset_n;
  assign axil_rvalid = (state == READ_RESPONSE) && reset_n;
  assign axil_awready = (state == WRITE_ACCEPT) && reset_n;
  assign axil_wready = (state == WRITE_ACCEPT) && reset_n;
  assign axil_bvalid = (state == WRITE_RESPONSE) && reset_n;

  // Decode the read
  assign read_word = axil_araddr[7:2];

  always_comb begin
    read_mapped = 1'b1;
    case (read_word)
      6'h00: read_value = ID_VALUE;
      6'h01: read_value = {16'h0000, idle_timeout};
      6'h02: read_value = {28'h0000000, tbuf_credits};
      6'h03: read_value = {24'h000000, error};
      6'h04: read_value = {20'h00000, status};
      6'h05: read_value = quad_count;
      6'h06: read_value = warp_count;
      default: begin
        read_value = '0;
        read_mapped = 1'b0;
      end
    endcase
  end

  // Capture the read data, core values included
  always_ff @(posedge clk_axil) begin
    if (state == READ_ACCEPT) begin
      axil_rdata <= read_value;
    end
  end

  always_ff @(posedge clk_axil) begin
    if (!reset_n) begin
      axil_rresp <= RESP_OKAY;
    end else if (state == READ_ACCEPT) begin
      axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Decode the write
  assign write_word = axil_awaddr[7:2];
  assign write_mapped = write_word <= 6'h06;

  always_ff @(posedge clk_axil) begin
    if (!reset_n) begin
      axil_bresp <= RESP_OKAY;
    end else if (state == WRITE_ACCEPT) begin
      axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Write the configuration registers
  always_ff @(posedge clk_axil) begin
    if (!reset_n) begin
      idle_timeout <= IDLE_TIMEOUT_RESET;
      tbuf_credits <= TBUF_CREDITS_RESET;
    end else if (state == WRITE_ACCEPT) begin
      if (write_word == 6'h01) begin
        if (axil_wstrb[0]) begin
          idle_timeout[7:0] <= axil_wdata[7:0];
        end
        if (axil_wstrb[1]) begin
          idle_timeout[15:8] <= axil_wdata[15:8];
        end
      end
      if (write_word == 6'h02 && axil_wstrb[0]) begin
        tbuf_credits <= axil_wdata[3:0];
      end
    end
  end

  // Send an error clear as a toggle with its mask
  always_ff @(posedge clk_axil) begin
    if (!reset_n) begin
      clear_toggle <= 1'b0;
      clear_mask <= '0;
    end else if (state == WRITE_ACCEPT && write_word == 6'h03) begin
      clear_toggle <= !clear_toggle;
      clear_mask <= axil_wdata[7:0] & {8{axil_wstrb[0]}};
    end
  end

endmodule

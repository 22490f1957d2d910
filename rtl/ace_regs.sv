// AXI4-Lite register file in the axil_clk domain. Writes and reads are taken
// one at a time and answered in the next cycle. The settings are plain
// registers that the core copies at a symbol's last cell, and the core's
// events arrive as two-core-cycle pulses, so each is seen here on exactly one
// edge.
module ace_regs #(
  parameter int CLIP_LANES = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [7:2]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [15:0] s_axil_wdata,
  input  logic [1:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:2]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic [1:0]  iterations,
  output logic [14:0] clip_level,
  output logic [12:0] ext_limit,
  output logic [15:0] step_cap,

  input  logic        framing_event,
  input  logic        late_event,
  input  logic        symbol_event,
  input  logic        step_event,
  input  logic [15:0] step_value
);

  localparam logic [2:0] ADDR_CONTROL    = 3'd0;
  localparam logic [2:0] ADDR_CLIP_LEVEL = 3'd1;
  localparam logic [2:0] ADDR_EXT_LIMIT  = 3'd2;
  localparam logic [2:0] ADDR_STEP_CAP   = 3'd3;
  localparam logic [2:0] ADDR_STATUS     = 3'd4;
  localparam logic [2:0] ADDR_SYMBOLS    = 3'd5;
  localparam logic [2:0] ADDR_LAST_STEP  = 3'd6;
  localparam logic [2:0] ADDR_INFO       = 3'd7;

  logic        active;
  logic        write_ready;
  logic        read_ready;
  logic        write_take;
  logic        read_take;
  logic        write_mapped;
  logic        read_mapped;
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [15:0] write_mask;
  logic [15:0] masked_data;
  logic [1:0]  status;
  logic [31:0] symbols;
  logic [15:0] last_step;
  logic [31:0] read_value;

  // Handshakes stay low until the second edge after reset release
  always_ff @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else
      active <= 1'b1;
  end

  // The readies are registered because the port budgets leave no time for
  // a path from a valid input to a ready output within one cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= active & s_axil_awvalid & s_axil_wvalid & ~s_axil_bvalid & ~write_take;
      read_ready  <= active & s_axil_arvalid & ~s_axil_rvalid & ~read_take;
    end
  end

  // write channel
  assign write_take     = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign s_axil_bresp   = 2'b00;

  assign write_index  = s_axil_awaddr[4:2];
  assign write_mapped = s_axil_awaddr[7:5] == 3'd0;

  always_comb begin
    for (int i = 0; i < 2; i++)
      write_mask[8*i +: 8] = {8{s_axil_wstrb[i]}};
  end

  assign masked_data = s_axil_wdata & write_mask;

  always_ff @(posedge clk) begin
    if (rst)
      s_axil_bvalid <= 1'b0;
    else if (write_take)
      s_axil_bvalid <= 1'b1;
    else if (s_axil_bready)
      s_axil_bvalid <= 1'b0;
  end

  // settings
  always_ff @(posedge clk) begin
    if (rst) begin
      iterations <= 2'd3;
      clip_level <= 15'd7400;
      ext_limit  <= 13'd5734;
      step_cap   <= 16'd16384;
    end else if (write_take && write_mapped) begin
      case (write_index)
        ADDR_CONTROL:
          iterations <= (iterations & ~write_mask[1:0]) | masked_data[1:0];
        ADDR_CLIP_LEVEL:
          clip_level <= (clip_level & ~write_mask[14:0]) | masked_data[14:0];
        ADDR_EXT_LIMIT:
          ext_limit <= (ext_limit & ~write_mask[12:0]) | masked_data[12:0];
        ADDR_STEP_CAP:
          step_cap <= (step_cap & ~write_mask[15:0]) | masked_data[15:0];
        default: ;
      endcase
    end
  end

  // A flag raised in the cycle of its clear stays set
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 2'b00;
    end else begin
      if (write_take && write_mapped && write_index == ADDR_STATUS)
        status <= (status & ~masked_data[1:0]) | {late_event, framing_event};
      else
        status <= status | {late_event, framing_event};
    end
  end

  // core counters
  always_ff @(posedge clk) begin
    if (rst) begin
      symbols   <= 32'd0;
      last_step <= 16'd0;
    end else begin
      if (symbol_event)
        symbols <= symbols + 32'd1;
      if (step_event)
        last_step <= step_value;
    end
  end

  // read channel
  assign read_take      = read_ready & s_axil_arvalid;
  assign s_axil_arready = read_ready;
  assign s_axil_rresp   = 2'b00;

  assign read_index  = s_axil_araddr[4:2];
  assign read_mapped = s_axil_araddr[7:5] == 3'd0;

  always_comb begin
    read_value = 32'd0;
    case (read_index)
      ADDR_CONTROL:    read_value[1:0]  = iterations;
      ADDR_CLIP_LEVEL: read_value[14:0] = clip_level;
      ADDR_EXT_LIMIT:  read_value[12:0] = ext_limit;
      ADDR_STEP_CAP:   read_value[15:0] = step_cap;
      ADDR_STATUS:     read_value[1:0]  = status;
      ADDR_SYMBOLS:    read_value       = symbols;
      ADDR_LAST_STEP:  read_value[15:0] = last_step;
      ADDR_INFO:       read_value[3:0]  = 4'(CLIP_LANES);
      default:         read_value       = 32'd0;
    endcase
    if (!read_mapped)
      read_value = 32'd0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      s_axil_rvalid <= 1'b0;
    else if (read_take)
      s_axil_rvalid <= 1'b1;
    else if (s_axil_rready)
      s_axil_rvalid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (read_take)
      s_axil_rdata <= read_value;
  end

endmodule

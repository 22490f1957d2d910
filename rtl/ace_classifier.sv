// Input side of the symbol store. Each cell taken from the stream is classified,
// packed with its cell code and written to the free half one cycle later,
// into the bank that the input stream was allowed to use in the cycle it was
// taken. The unit keeps the framing, the half pointer and the free flags, and
// discards cells up to a tlast after a core reset or a framing error.
module ace_classifier (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic [27:0] s_axis_cell,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic [3:0]  bank_busy,
  output logic [3:0]  st_wr_en,
  output logic [8:0]  st_wr_addr,
  output logic [31:0] st_wr_data,

  input  logic [1:0]  half_release,
  input  logic        engine_busy,
  output logic        symbol_accept,
  output logic        symbol_half,
  output logic        framing_error
);

  localparam logic [9:0] FIRST_BIN = 10'd598;
  localparam logic [9:0] LAST_BIN  = 10'd426;

  localparam logic signed [13:0] THRESHOLD_16QAM  = 14'sd2591;
  localparam logic signed [13:0] THRESHOLD_64QAM  = 14'sd3792;
  localparam logic signed [13:0] THRESHOLD_256QAM = 14'sd4398;

  logic              active;
  logic              discard;
  logic [9:0]        bin;
  logic              write_half;
  logic [1:0]        free;
  logic              first_cell;
  logic              last_cell;
  logic              position_ok;
  logic              take;
  logic              write_take;
  logic              framing_bad;
  logic              gated_clk;
  logic signed [13:0] cell_i;
  logic signed [13:0] cell_q;
  logic signed [13:0] threshold;
  logic              outer_i;
  logic              outer_q;
  logic [1:0]        cell_type;
  logic [1:0]        constellation;
  logic [3:0]        code;

  // Handshake stays low until the second edge after reset release
  always_ff @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else
      active <= 1'b1;
  end

  // input handshake
  assign first_cell = bin == FIRST_BIN;
  assign last_cell  = bin == LAST_BIN;

  assign position_ok = (~first_cell | free[write_half])
                     & (~last_cell | ~engine_busy)
                     & ~bank_busy[bin[9:8]];

  assign s_axis_tready = active & (discard | position_ok);
  assign take          = s_axis_tvalid & s_axis_tready;
  assign write_take    = take & ~discard;

  assign symbol_accept = write_take & last_cell & s_axis_tlast;
  assign symbol_half   = write_half;
  assign framing_bad   = write_take & (last_cell ^ s_axis_tlast);

  // framing and halves
  always_ff @(posedge clk) begin
    if (rst) begin
      discard       <= 1'b1;
      bin           <= FIRST_BIN;
      write_half    <= 1'b0;
      free          <= 2'b11;
      framing_error <= 1'b0;
    end else begin
      framing_error <= framing_bad;
      free          <= free | half_release;

      if (take && discard) begin
        if (s_axis_tlast)
          discard <= 1'b0;
      end

      if (write_take) begin
        bin <= bin + 10'd1;
        if (first_cell)
          free[write_half] <= 1'b0;
        if (symbol_accept) begin
          bin        <= FIRST_BIN;
          write_half <= ~write_half;
        end
        // An early tlast ends the bad symbol itself, so only a missing tlast
        // leaves the input discarding.
        if (framing_bad) begin
          bin              <= FIRST_BIN;
          free[write_half] <= 1'b1;
          discard          <= ~s_axis_tlast;
        end
      end
    end
  end

  // cell classification
  assign cell_i        = s_axis_cell[13:0];
  assign cell_q        = s_axis_cell[27:14];
  assign cell_type     = s_axis_tuser[1:0];
  assign constellation = s_axis_tuser[3:2];

  always_comb begin
    case (constellation)
      2'd1:    threshold = THRESHOLD_16QAM;
      2'd2:    threshold = THRESHOLD_64QAM;
      default: threshold = THRESHOLD_256QAM;
    endcase
  end

  assign outer_i = (cell_i >= threshold) | (cell_i <= -threshold);
  assign outer_q = (cell_q >= threshold) | (cell_q <= -threshold);

  always_comb begin
    if (cell_type != 2'd0)
      code = 4'd12 + {2'd0, cell_type};
    else if (constellation == 2'd0)
      code = 4'd12;
    else
      code = {constellation - 2'd1, outer_q, outer_i};
  end

  // store write, one cycle after the take
  ace_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write_take),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    st_wr_addr <= {write_half, bin[7:0]};
    st_wr_data <= {code, cell_q, cell_i};
  end

  always_ff @(posedge clk) begin
    if (rst)
      st_wr_en <= 4'd0;
    else
      st_wr_en <= {4{write_take}} & (4'd1 << bin[9:8]);
  end

endmodule

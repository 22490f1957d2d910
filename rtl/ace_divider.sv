// Step divider, min(max(floor(N * 256 / D), 0), cap), 0 for D <= 0.
// We run a restoring division over 17 compares, each split into a low, a
// middle and a high third cycle so that no carry chain is longer than 16 bits.
// The first
// compare tests floor(N / 256) >= D, which means a quotient of 2^16 or more,
// so the step is the cap. The other 16 bring in N[7:0] and eight zeros and
// give the quotient bits. The result lands 53 cycles after start.
module ace_divider (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [47:0] num,
  input  logic signed [47:0] den,
  input  logic [15:0]        cap,
  output logic               done,
  output logic [15:0]        step
);

  typedef enum logic [2:0] {
    IDLE,
    LOW,
    MID,
    HIGH,
    FINISH
  } state_t;

  state_t      state;
  logic [4:0]  count;
  logic        zero;
  logic        overflow;

  logic [47:0] partial;
  logic [46:0] divisor;
  logic [7:0]  dividend_bits;
  logic [15:0] low_difference;
  logic        low_borrow;
  logic [15:0] mid_difference;
  logic        mid_borrow;
  logic [15:0] quotient;

  logic [16:0] low_sum;
  logic [16:0] mid_sum;
  logic [16:0] high_sum;
  logic        fits;
  // The remainder stays below the divisor, so its top bit is never used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] remainder;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] result;

  // Split compare
  assign low_sum = {1'b0, partial[15:0]} - {1'b0, divisor[15:0]};
  assign mid_sum = {1'b0, partial[31:16]} - {1'b0, divisor[31:16]} - {16'b0, low_borrow};
  assign high_sum = {1'b0, partial[47:32]} - {2'b0, divisor[46:32]} - {16'b0, mid_borrow};
  assign fits = ~high_sum[16];
  assign remainder = fits ? {high_sum[15:0], mid_difference, low_difference} : partial;

  // Cap and sign cases
  always_comb begin
    if (zero) begin
      result = 16'd0;
    end else if (overflow || quotient > cap) begin
      result = cap;
    end else begin
      result = quotient;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      count <= 5'd0;
      done <= 1'b0;
      step <= 16'd0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOW;
            count <= 5'd0;
          end
        end
        LOW: begin
          state <= MID;
        end
        MID: begin
          state <= HIGH;
        end
        HIGH: begin
          count <= count + 5'd1;
          if (count == 5'd16) begin
            state <= FINISH;
          end else begin
            state <= LOW;
          end
        end
        default: begin
          state <= IDLE;
          done <= 1'b1;
          step <= result;
        end
      endcase
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      zero <= (den <= 48'sd0) || (num < 48'sd0);
      overflow <= 1'b0;
      partial <= {8'b0, num[47:8]};
      divisor <= den[46:0];
      dividend_bits <= num[7:0];
    end

    if (state == LOW) begin
      low_difference <= low_sum[15:0];
      low_borrow <= low_sum[16];
    end

    if (state == MID) begin
      mid_difference <= mid_sum[15:0];
      mid_borrow <= mid_sum[16];
    end

    if (state == HIGH) begin
      partial <= {remainder[46:0], dividend_bits[7]};
      dividend_bits <= {dividend_bits[6:0], 1'b0};
      if (count == 5'd0) begin
        overflow <= fits;
      end else begin
        quotient <= {quotient[14:0], fits};
      end
    end
  end

endmodule

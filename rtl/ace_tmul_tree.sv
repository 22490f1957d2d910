// Kept partial-product rows of the truncated product, reduced to carry-save form.
// Columns below K are never formed. The sum and carry rows cover columns K up to
// S+WR-1, so bits S-K and up of their sum are the low WR bits of tmul(a, b, S)
// plus BIAS.
module ace_tmul_tree #(
  parameter int WA = 16,
  parameter int WB = 16,
  parameter int S = 14,
  parameter int WR = 18,
  parameter int BIAS = 0,
  localparam int K = (S >= 5) ? S - $clog2(S - 2) : 0,
  localparam int N = S + WR - K
) (
  input  logic signed [WA-1:0] a,
  input  logic signed [WB-1:0] b,
  output logic [N-1:0]         sum,
  output logic [N-1:0]         carry
);

  // rows: WB-1 plain rows, the negated sign row, its +1 bit, the constant
  localparam int ROWS = WB + 2;

  function automatic int row_shift(int j);
    return (j < K) ? K - j : 0;
  endfunction

  function automatic int row_offset(int j);
    return (j < K) ? 0 : j - K;
  endfunction

  function automatic int row_width(int j);
    int width;
    width = (j == WB - 1) ? WA : WA - row_shift(j);
    return (width < 1) ? 1 : width;
  endfunction

  // Sign constants of the rows, the column mean, the rounding and the bias
  function automatic logic [N-1:0] constant_row();
    logic [63:0] constant_total;
    logic [63:0] mean;
    logic [63:0] round;
    constant_total = 64'd0;
    for (int j = 0; j < WB; j++) begin
      if (row_offset(j) + row_width(j) - 1 < N) begin
        constant_total = constant_total - (64'd1 << (row_offset(j) + row_width(j) - 1));
      end
    end
    mean = (K >= 2) ? 64'(K - 1) << (K - 2) : 64'd0;
    round = (S >= 1) ? 64'd1 << (S - 1) : 64'd0;
    constant_total = constant_total + ((mean + round) >> K) + (64'(BIAS) << (S - K));
    return constant_total[N-1:0];
  endfunction

  if (K > WB - 1 || K > WA - 1) begin : g_bad_k
    $fatal(1, "ace_tmul_tree: operands narrower than K + 1");
  end

  logic [ROWS-1:0][N-1:0] rows;

  // Plain rows, floor(a * 2^j / 2^K) where b[j] is set, MSB inverted
  for (genvar j = 0; j < WB - 1; j++) begin : g_row
    localparam int OFF = row_offset(j);
    localparam int SH = row_shift(j);
    localparam int W = row_width(j);
    for (genvar c = 0; c < N; c++) begin : g_col
      if (c < OFF || c >= OFF + W) begin : g_zero
        assign rows[j][c] = 1'b0;
      end else if (c == OFF + W - 1) begin : g_sign
        assign rows[j][c] = ~(b[j] & a[WA-1]);
      end else begin : g_bit
        assign rows[j][c] = b[j] & a[c - OFF + SH];
      end
    end
  end

  // Sign row, -a * 2^(WB-1) where b is negative, as ~a plus one
  for (genvar c = 0; c < N; c++) begin : g_neg
    localparam int OFF = row_offset(WB - 1);
    if (c < OFF || c >= OFF + WA) begin : g_zero
      assign rows[WB-1][c] = 1'b0;
      assign rows[WB][c] = 1'b0;
    end else if (c == OFF + WA - 1) begin : g_sign
      assign rows[WB-1][c] = ~(b[WB-1] & ~a[WA-1]);
      assign rows[WB][c] = 1'b0;
    end else begin : g_bit
      assign rows[WB-1][c] = b[WB-1] & ~a[c - OFF];
      if (c == OFF) begin : g_one
        assign rows[WB][c] = b[WB-1];
      end else begin : g_none
        assign rows[WB][c] = 1'b0;
      end
    end
  end

  assign rows[WB+1] = constant_row();

  ace_csa_tree #(
    .N    (N),
    .ROWS (ROWS)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule

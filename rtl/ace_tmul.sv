// Truncated signed product with rounding correction, floor-shifted by S.
// The kept rows go through a carry-save tree, registered when LATENCY is 2 or
// more, and one carry-propagate adder gives the result. With LATENCY 3 or more
// that adder is split in two halves, with the carry out of the lower half
// registered alongside the upper halves. Further latency is added as output
// registers.
module ace_tmul #(
  parameter int WA = 16,
  parameter int WB = 16,
  parameter int S = 14,
  parameter int WR = 18,
  parameter int LATENCY = 2
) (
  input  logic                 clk,
  input  logic signed [WA-1:0] a,
  input  logic signed [WB-1:0] b,
  output logic signed [WR-1:0] p
);

  localparam int K = (S >= 5) ? S - $clog2(S - 2) : 0;
  localparam int N = S + WR - K;
  localparam int OUTPUTS = (LATENCY >= 3) ? LATENCY - 2 : 1;
  localparam int HALF = N / 2;

  if (LATENCY < 1) begin : g_bad_latency
    $fatal(1, "ace_tmul: LATENCY must be at least 1");
  end

  logic [N-1:0] tree_sum;
  logic [N-1:0] tree_carry;
  logic [N-1:0] sum_row;
  logic [N-1:0] carry_row;
  logic [N-1:0] total;
  logic [WR-1:0] stage [OUTPUTS];

  ace_tmul_tree #(
    .WA (WA),
    .WB (WB),
    .S  (S),
    .WR (WR)
  ) u_tree (
    .a     (a),
    .b     (b),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  if (LATENCY >= 2) begin : g_split
    always_ff @(posedge clk) begin
      sum_row <= tree_sum;
      carry_row <= tree_carry;
    end
  end else begin : g_whole
    assign sum_row = tree_sum;
    assign carry_row = tree_carry;
  end

  if (LATENCY >= 3) begin : g_halves
    logic [HALF:0]     low;
    logic [HALF-1:0]   low_q;
    logic              low_carry_q;
    logic [N-HALF-1:0] high_sum_q;
    logic [N-HALF-1:0] high_carry_q;

    assign low = (HALF+1)'(sum_row[HALF-1:0]) + (HALF+1)'(carry_row[HALF-1:0]);

    always_ff @(posedge clk) begin
      low_q <= low[HALF-1:0];
      low_carry_q <= low[HALF];
      high_sum_q <= sum_row[N-1:HALF];
      high_carry_q <= carry_row[N-1:HALF];
    end

    assign total = {high_sum_q + high_carry_q + (N-HALF)'(low_carry_q), low_q};
  end else begin : g_single
    assign total = sum_row + carry_row;
  end

  always_ff @(posedge clk) begin
    stage[0] <= WR'(total >> (S - K));
    for (int i = 1; i < OUTPUTS; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign p = stage[OUTPUTS-1];

endmodule

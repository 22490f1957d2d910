// Truncated signed product with rounding correction, floor-shifted by S.
// The kept rows go through a carry-save tree, registered when LATENCY is 2 or
// more, and one carry-propagate adder gives the result. Further latency is
// added as output registers.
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
  localparam int OUTPUTS = (LATENCY >= 2) ? LATENCY - 1 : 1;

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

  assign total = sum_row + carry_row;

  always_ff @(posedge clk) begin
    stage[0] <= WR'(total >> (S - K));
    for (int i = 1; i < OUTPUTS; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign p = stage[OUTPUTS-1];

endmodule

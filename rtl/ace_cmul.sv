// Complex truncated product, (tmul(ar,wr) - tmul(ai,wi), tmul(ar,wi) + tmul(ai,wr)),
// each part saturated to 16 bits, four registers deep. The four trees are
// registered in carry-save form, the second cycle compresses each part with the
// low carries to one carry-save pair, the third adds the lower half of it with
// the carry out registered, and the fourth adds the upper half and saturates.
module ace_cmul #(
  parameter int WA = 16,
  parameter int WB = 16,
  parameter int S = 14
) (
  input  logic                 clk,
  input  logic signed [WA-1:0] ar,
  input  logic signed [WA-1:0] ai,
  input  logic signed [WB-1:0] wr,
  input  logic signed [WB-1:0] wi,
  output logic signed [15:0]   yr,
  output logic signed [15:0]   yi
);

  localparam int K = (S >= 5) ? S - $clog2(S - 2) : 0;
  localparam int WR = WA + WB - S + 1;
  localparam int N = S + WR - K;
  localparam int LOW = S - K;

  logic [3:0][N-1:0] tree_sum;
  logic [3:0][N-1:0] tree_carry;

  // The first tree carries a bias of one, which stands in for the +1 of the
  // two's complement negations of the second product.
  ace_tmul_tree #(.WA(WA), .WB(WB), .S(S), .WR(WR), .BIAS(1)) u_tree_0 (
    .a (ar), .b (wr), .sum (tree_sum[0]), .carry (tree_carry[0])
  );
  ace_tmul_tree #(.WA(WA), .WB(WB), .S(S), .WR(WR)) u_tree_1 (
    .a (ai), .b (wi), .sum (tree_sum[1]), .carry (tree_carry[1])
  );
  ace_tmul_tree #(.WA(WA), .WB(WB), .S(S), .WR(WR)) u_tree_2 (
    .a (ar), .b (wi), .sum (tree_sum[2]), .carry (tree_carry[2])
  );
  ace_tmul_tree #(.WA(WA), .WB(WB), .S(S), .WR(WR)) u_tree_3 (
    .a (ai), .b (wr), .sum (tree_sum[3]), .carry (tree_carry[3])
  );

  logic [3:0][N-1:0] sum_q;
  logic [3:0][N-1:0] carry_q;

  always_ff @(posedge clk) begin
    sum_q <= tree_sum;
    carry_q <= tree_carry;
  end

  // high parts and the carries out of the low columns
  logic [3:0][WR-1:0] high_sum;
  logic [3:0][WR-1:0] high_carry;
  logic [3:0]         low_carry;

  for (genvar t = 0; t < 4; t++) begin : g_part
    logic [LOW:0] low;
    assign high_sum[t] = sum_q[t][N-1:LOW];
    assign high_carry[t] = carry_q[t][N-1:LOW];
    assign low = (LOW+1)'(sum_q[t][LOW-1:0]) + (LOW+1)'(carry_q[t][LOW-1:0]);
    assign low_carry[t] = low[LOW];
  end

  // real part, T0 - T1 as T0 + 1 + ~sum1 + ~carry1 + ~low1
  logic [WR-1:0] real_c;
  logic [WR-1:0] real_d;
  logic          real_bit;
  logic [WR-1:0] real_s1;
  logic [WR-1:0] real_c1;
  logic [WR-1:0] real_s2;
  logic [WR-1:0] real_c2;
  logic [WR-1:0] real_total;

  assign real_c = ~high_sum[1];
  assign real_d = ~high_carry[1];
  assign real_bit = ~low_carry[1];
  assign real_s1 = high_sum[0] ^ high_carry[0] ^ real_c;
  assign real_c1 = {(high_sum[0][WR-2:0] & high_carry[0][WR-2:0])
                    | (high_sum[0][WR-2:0] & real_c[WR-2:0])
                    | (high_carry[0][WR-2:0] & real_c[WR-2:0]), low_carry[0]};
  assign real_s2 = real_s1 ^ real_c1 ^ real_d;
  assign real_c2 = {(real_s1[WR-2:0] & real_c1[WR-2:0])
                    | (real_s1[WR-2:0] & real_d[WR-2:0])
                    | (real_c1[WR-2:0] & real_d[WR-2:0]), real_bit};

  // imaginary part, T2 + T3
  logic [WR-1:0] imag_c;
  logic [WR-1:0] imag_d;
  logic          imag_bit;
  logic [WR-1:0] imag_s1;
  logic [WR-1:0] imag_c1;
  logic [WR-1:0] imag_s2;
  logic [WR-1:0] imag_c2;
  logic [WR-1:0] imag_total;

  assign imag_c = high_sum[3];
  assign imag_d = high_carry[3];
  assign imag_bit = low_carry[3];
  assign imag_s1 = high_sum[2] ^ high_carry[2] ^ imag_c;
  assign imag_c1 = {(high_sum[2][WR-2:0] & high_carry[2][WR-2:0])
                    | (high_sum[2][WR-2:0] & imag_c[WR-2:0])
                    | (high_carry[2][WR-2:0] & imag_c[WR-2:0]), low_carry[2]};
  assign imag_s2 = imag_s1 ^ imag_c1 ^ imag_d;
  assign imag_c2 = {(imag_s1[WR-2:0] & imag_c1[WR-2:0])
                    | (imag_s1[WR-2:0] & imag_d[WR-2:0])
                    | (imag_c1[WR-2:0] & imag_d[WR-2:0]), imag_bit};

  // Compressed parts, registered in carry-save form
  logic [WR-1:0] real_s2_q;
  logic [WR-1:0] real_c2_q;
  logic [WR-1:0] imag_s2_q;
  logic [WR-1:0] imag_c2_q;

  always_ff @(posedge clk) begin
    real_s2_q <= real_s2;
    real_c2_q <= real_c2;
    imag_s2_q <= imag_s2;
    imag_c2_q <= imag_c2;
  end

  // Lower half added, the carry out of it registered with the upper halves
  localparam int HALF = WR / 2;

  logic [HALF:0]      real_low;
  logic [HALF:0]      imag_low;
  logic [HALF-1:0]    real_low_q;
  logic [HALF-1:0]    imag_low_q;
  logic               real_carry_q;
  logic               imag_carry_q;
  logic [WR-HALF-1:0] real_high_s_q;
  logic [WR-HALF-1:0] real_high_c_q;
  logic [WR-HALF-1:0] imag_high_s_q;
  logic [WR-HALF-1:0] imag_high_c_q;

  assign real_low = (HALF+1)'(real_s2_q[HALF-1:0]) + (HALF+1)'(real_c2_q[HALF-1:0]);
  assign imag_low = (HALF+1)'(imag_s2_q[HALF-1:0]) + (HALF+1)'(imag_c2_q[HALF-1:0]);

  always_ff @(posedge clk) begin
    real_low_q <= real_low[HALF-1:0];
    imag_low_q <= imag_low[HALF-1:0];
    real_carry_q <= real_low[HALF];
    imag_carry_q <= imag_low[HALF];
    real_high_s_q <= real_s2_q[WR-1:HALF];
    real_high_c_q <= real_c2_q[WR-1:HALF];
    imag_high_s_q <= imag_s2_q[WR-1:HALF];
    imag_high_c_q <= imag_c2_q[WR-1:HALF];
  end

  assign real_total = {real_high_s_q + real_high_c_q + (WR-HALF)'(real_carry_q), real_low_q};
  assign imag_total = {imag_high_s_q + imag_high_c_q + (WR-HALF)'(imag_carry_q), imag_low_q};

  function automatic logic signed [15:0] saturate(logic [WR-1:0] value);
    logic signed [WR-1:0] signed_value;
    signed_value = signed'(value);
    if (signed_value > WR'(32767)) begin
      return 16'sd32767;
    end else if (signed_value < -WR'(32768)) begin
      return -16'sd32768;
    end
    return 16'(signed_value);
  endfunction

  always_ff @(posedge clk) begin
    yr <= saturate(real_total);
    yi <= saturate(imag_total);
  end

endmodule

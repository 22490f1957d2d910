// Clipping factor d = G - 32768 of each lane's sample, zero where |x| is within
// the clip level. The power I*I + Q*Q is summed in one carry-save tree of folded
// squares, normalised by an even shift, and its leading bits pick RS(i) from
// the table. The product A * RS(i) is shifted back by the normalisation and
// limited, and the factor is registered. Both wide sums are added in two halves, the carry out of the lower
// half registered with the upper halves. The noise products themselves are formed by the engine's output
// multipliers, which are idle during the clip pass.
module ace_clipper #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   load_level,
  input  logic [14:0]            level,
  input  logic [LANES-1:0][31:0] sample,
  output logic [LANES-1:0][16:0] factor
);

  // Lane 0's factor multiplier forms A * A in the first cycles of the pass,
  // before the first sample reaches it, so we need no multiplier of our own
  // for the clip threshold.
  logic [3:0]  load_delay;
  logic [29:0] level_square;
  logic [16:0] level_triple;

  always_ff @(posedge clk) begin
    load_delay <= {load_delay[2:0], load_level};
    level_triple <= 17'(level) + {1'b0, level, 1'b0};
  end

  // Rows of x*x for a 16-bit signed x. Row i of the folded square is
  // x[i] at column 2i and x[i]&x[j] at column i+j+1 for j > i; rows i and i+8
  // do not overlap, so they share a row. The sign bit adds x[15] at column 30
  // and -x[15]*x[14:0] at column 16, taken as inverted bits plus a constant.
  function automatic logic [8:0][31:0] square_rows(logic [15:0] x);
    logic [8:0][31:0] square;
    square = '0;
    for (int i = 0; i < 15; i++) begin
      int r;
      r = (i < 8) ? i : i - 8;
      if (i == 7) begin
        r = 7;
      end
      square[r][2*i] = x[i];
      for (int j = i + 1; j < 15; j++) begin
        square[r][i+j+1] = x[i] & x[j];
      end
    end
    square[6][30] = x[15];
    for (int c = 16; c < 31; c++) begin
      square[8][c] = ~(x[15] & x[c-16]);
    end
    return square;
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [18:0][31:0] rows;
    logic [31:0]       tree_sum;
    logic [31:0]       tree_carry;

    // power, with the constant 2 * (2^16 - 2^31) of the two sign rows
    assign rows[8:0] = square_rows(sample[l][15:0]);
    assign rows[17:9] = square_rows(sample[l][31:16]);
    assign rows[18] = 32'h0002_0000;

    ace_csa_tree #(
      .N    (32),
      .ROWS (19)
    ) u_power_tree (
      .rows  (rows),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    logic [31:0] power_sum;
    logic [31:0] power_carry;
    logic [16:0] power_low;
    logic [15:0] power_low_q;
    logic        power_low_carry_q;
    logic [15:0] power_high_sum;
    logic [15:0] power_high_carry;
    logic [31:0] power;

    assign power_low = 17'(power_sum[15:0]) + 17'(power_carry[15:0]);

    always_ff @(posedge clk) begin
      power_sum <= tree_sum;
      power_carry <= tree_carry;
      power_low_q <= power_low[15:0];
      power_low_carry_q <= power_low[16];
      power_high_sum <= power_sum[31:16];
      power_high_carry <= power_carry[31:16];
      power <= {power_high_sum + power_high_carry + 16'(power_low_carry_q), power_low_q};
    end

    // normalise: shift counts the leading zero bit pairs, so t = shift - 1
    logic [3:0]  shift;
    logic [36:0] padded;
    logic        over;
    logic [3:0]  shift_q;
    logic [6:0]  index_q;
    logic        over_q;

    always_comb begin
      shift = 4'd15;
      for (int k = 0; k < 16; k++) begin
        if (power[2*k+1 -: 2] != 2'b00) begin
          shift = 4'(15 - k);
        end
      end
    end

    // The shift count and the clip test are registered with the power before
    // the table index is picked by the shift.
    logic [31:0] power_q;
    logic [3:0]  shift_a;
    logic        over_a;

    assign over = power > {2'b00, level_square};

    always_ff @(posedge clk) begin
      power_q <= power;
      shift_a <= shift;
      over_a <= over;
    end

    assign padded = {power_q, 5'd0};

    always_ff @(posedge clk) begin
      shift_q <= shift_a;
      index_q <= padded[36 - 2*shift_a -: 7];
      over_q <= over_a;
    end

    // table
    logic [14:0] table_value;
    logic [14:0] rsqrt_q;
    logic [3:0]  shift_qq;
    logic        over_qq;

    ace_rsqrt_rom u_rom (
      .index (index_q),
      .value (table_value)
    );

    if (l == 0) begin : g_square
      always_ff @(posedge clk) begin
        rsqrt_q <= load_level ? level : table_value;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        rsqrt_q <= table_value;
      end
    end

    always_ff @(posedge clk) begin
      shift_qq <= shift_q;
      over_qq <= over_q;
    end

    // A * RS(i), exact, as eight radix-4 digits of RS picking 0, A, 2A or 3A
    logic [7:0][29:0] digit_rows;
    logic [29:0]      product_tree_sum;
    logic [29:0]      product_tree_carry;
    logic [29:0]      product_sum;
    logic [29:0]      product_carry;
    logic [15:0]      product_low;
    logic [14:0]      product_low_q;
    logic             product_low_carry_q;
    logic [14:0]      product_high_sum;
    logic [14:0]      product_high_carry;
    logic [29:0]      product;
    logic [3:0]       shift_3q;
    logic [3:0]       shift_4q;
    logic [3:0]       shift_5q;
    logic             over_3q;
    logic             over_4q;
    logic             over_5q;

    always_comb begin
      for (int d = 0; d < 8; d++) begin
        logic [1:0]  digit;
        logic [16:0] multiple;
        digit = (d == 7) ? {1'b0, rsqrt_q[14]} : rsqrt_q[2*d +: 2];
        case (digit)
          2'd0: multiple = 17'd0;
          2'd1: multiple = {2'b00, level};
          2'd2: multiple = {1'b0, level, 1'b0};
          default: multiple = level_triple;
        endcase
        digit_rows[d] = 30'(multiple) << (2 * d);
      end
    end

    assign product_low = 16'(product_sum[14:0]) + 16'(product_carry[14:0]);

    ace_csa_tree #(
      .N    (30),
      .ROWS (8)
    ) u_product_tree (
      .rows  (digit_rows),
      .sum   (product_tree_sum),
      .carry (product_tree_carry)
    );

    always_ff @(posedge clk) begin
      product_sum <= product_tree_sum;
      product_carry <= product_tree_carry;
      product_low_q <= product_low[14:0];
      product_low_carry_q <= product_low[15];
      product_high_sum <= product_sum[29:15];
      product_high_carry <= product_carry[29:15];
      product <= {product_high_sum + product_high_carry + 15'(product_low_carry_q), product_low_q};
      shift_3q <= shift_qq;
      shift_4q <= shift_3q;
      shift_5q <= shift_4q;
      over_3q <= over_qq;
      over_4q <= over_3q;
      over_5q <= over_4q;
    end

    // G = floor(A * RS / 2^(15 - shift)), limited to 32,767
    logic [29:0] scaled;
    logic [14:0] gain;

    assign scaled = product >> (4'd15 - shift_5q);
    assign gain = (scaled[29:15] != 15'd0) ? 15'h7FFF : scaled[14:0];
    always_ff @(posedge clk) begin
      factor[l] <= over_5q ? {2'b11, gain} : 17'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_delay[3]) begin
      level_square <= g_lane[0].product;
    end
  end

endmodule

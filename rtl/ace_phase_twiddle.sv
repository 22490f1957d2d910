// Pre-rotation twiddles tw(k * p) of the four bins j + 256m, two registers deep.
// The four indices differ by multiples of 256 * p, so within their quadrant they
// sit at r, r + 256, r + 512 and r + 768 for one r < 256. Folded into the first
// octant these read four quarter tables at r, 256 + r, 512 - r and 256 - r,
// which together cost about half of four full table reads.
module ace_phase_twiddle (
  input  logic                    clk,
  input  logic [7:0]              position,
  input  logic [1:0]              phase,
  output logic [3:0][15:0]        cosine,
  output logic [3:0][15:0]        sine
);

  // indices and octants per bin, unused bins 427 to 597 give zero
  logic [3:0][11:0] index;
  logic [3:0]       zero;

  always_comb begin
    logic [9:0]  bin;
    logic [11:0] signed_bin;
    bin = 10'd0;
    signed_bin = 12'd0;
    for (int m = 0; m < 4; m++) begin
      bin = {2'(m), position};
      signed_bin = {{2{bin[9]}}, bin};
      index[m] = (phase[0] ? signed_bin : 12'd0) + (phase[1] ? {signed_bin[10:0], 1'b0} : 12'd0);
      zero[m] = bin >= 10'd427 && bin <= 10'd597;
    end
  end

  logic [7:0]       offset_q;
  logic [3:0][1:0]  quarter_q;
  logic [3:0]       swap_q;
  logic [3:0]       negate_cosine_q;
  logic [3:0]       negate_sine_q;
  logic [3:0]       zero_q;

  always_ff @(posedge clk) begin
    offset_q <= index[0][7:0];
    for (int m = 0; m < 4; m++) begin
      quarter_q[m] <= index[m][9:8];
      swap_q[m] <= index[m][9] ^ index[m][10];
      negate_cosine_q[m] <= index[m][11] ^ index[m][10];
      negate_sine_q[m] <= index[m][11];
      zero_q[m] <= zero[m];
    end
  end

  // four quarter tables
  logic [3:0][9:0]  address;
  logic [3:0][14:0] table_cosine;
  logic [3:0][13:0] table_sine;

  assign address[0] = {2'b00, offset_q};
  assign address[1] = {2'b01, offset_q};
  assign address[2] = 10'd512 - 10'(offset_q);
  assign address[3] = 10'd256 - 10'(offset_q);

  for (genvar t = 0; t < 4; t++) begin : g_table
    ace_twiddle_rom u_rom (
      .address (address[t]),
      .cosine  (table_cosine[t]),
      .sine    (table_sine[t])
    );
  end

  logic [3:0][14:0] cosine_q;
  logic [3:0][13:0] sine_q;
  logic [3:0]       swap_qq;
  logic [3:0]       negate_cosine_qq;
  logic [3:0]       negate_sine_qq;
  logic [3:0]       zero_qq;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      cosine_q[m] <= table_cosine[quarter_q[m]];
      sine_q[m] <= table_sine[quarter_q[m]];
    end
    swap_qq <= swap_q;
    negate_cosine_qq <= negate_cosine_q;
    negate_sine_qq <= negate_sine_q;
    zero_qq <= zero_q;
  end

  // unfold
  always_comb begin
    logic signed [15:0] x;
    logic signed [15:0] y;
    x = 16'sd0;
    y = 16'sd0;
    for (int m = 0; m < 4; m++) begin
      x = swap_qq[m] ? 16'(sine_q[m]) : 16'(cosine_q[m]);
      y = swap_qq[m] ? 16'(cosine_q[m]) : 16'(sine_q[m]);
      cosine[m] = zero_qq[m] ? 16'd0 : (negate_cosine_qq[m] ? -x : x);
      sine[m] = zero_qq[m] ? 16'd0 : (negate_sine_qq[m] ? -y : y);
    end
  end

endmodule

// Twiddle lookup tw(index) from the first-octant table, two registers deep.
// The index is folded into the first octant, the table is read, and the
// octant's swap and signs are applied on the way out. The coarse version takes
// index / 4 and serves the transforms' 1,024-point twiddles.
module ace_twiddle #(
  parameter bit COARSE = 1'b0,
  localparam int IW = COARSE ? 10 : 12
) (
  input  logic              clk,
  input  logic [IW-1:0]     index,
  input  logic              conjugate,
  input  logic              zero,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  localparam int PW = IW - 3;

  logic [2:0]    octant;
  logic [PW-1:0] position;
  logic [PW:0]   folded;

  // fold into the first octant
  assign octant = index[IW-1:IW-3];
  assign position = index[PW-1:0];
  assign folded = octant[0] ? (PW+1)'(1 << PW) - (PW+1)'(position) : (PW+1)'(position);

  logic [PW:0] address_q;
  logic        swap_q;
  logic        negate_cosine_q;
  logic        negate_sine_q;
  logic        zero_q;

  always_ff @(posedge clk) begin
    address_q <= folded;
    swap_q <= octant[0] ^ octant[1];
    negate_cosine_q <= octant[2] ^ octant[1];
    negate_sine_q <= octant[2] ^ conjugate;
    zero_q <= zero;
  end

  // table read
  logic [9:0]  address;
  logic [14:0] table_cosine;
  logic [13:0] table_sine;

  if (COARSE) begin : g_coarse
    assign address = {address_q, 2'b00};
  end else begin : g_fine
    assign address = address_q;
  end

  ace_twiddle_rom u_rom (
    .address (address),
    .cosine  (table_cosine),
    .sine    (table_sine)
  );

  logic [14:0] cosine_q;
  logic [13:0] sine_q;
  logic        swap_qq;
  logic        negate_cosine_qq;
  logic        negate_sine_qq;
  logic        zero_qq;

  always_ff @(posedge clk) begin
    cosine_q <= table_cosine;
    sine_q <= table_sine;
    swap_qq <= swap_q;
    negate_cosine_qq <= negate_cosine_q;
    negate_sine_qq <= negate_sine_q;
    zero_qq <= zero_q;
  end

  // unfold
  logic signed [15:0] x;
  logic signed [15:0] y;

  assign x = swap_qq ? 16'(sine_q) : 16'(cosine_q);
  assign y = swap_qq ? 16'(cosine_q) : 16'(sine_q);
  assign cosine = zero_qq ? 16'sd0 : (negate_cosine_qq ? -x : x);
  assign sine = zero_qq ? 16'sd0 : (negate_sine_qq ? -y : y);

endmodule

// Grid bank, 256 x 32, registered at both sides
module ace_sram_256x32 (
  input  logic        clk,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        p0_en_q;
  logic        p0_we_q;
  logic [7:0]  p0_addr_q;
  logic [31:0] p0_wdata_q;
  logic        p1_en_q;
  logic [7:0]  p1_addr_q;
  logic [31:0] p0_dout;
  logic [31:0] p1_dout;

  // launch registers
  always_ff @(posedge clk) begin
    p0_en_q    <= p0_en;
    p0_we_q    <= p0_we;
    p0_addr_q  <= p0_addr;
    p0_wdata_q <= p0_wdata;
    p1_en_q    <= p1_en;
    p1_addr_q  <= p1_addr;
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_en_q),
    .web0   (~p0_we_q),
    .wmask0 (4'b1111),
    .addr0  (p0_addr_q),
    .din0   (p0_wdata_q),
    .dout0  (p0_dout),
    .clk1   (clk),
    .csb1   (~p1_en_q),
    .addr1  (p1_addr_q),
    .dout1  (p1_dout)
  );

  // capture registers
  always_ff @(posedge clk) begin
    p0_rdata <= p0_dout;
    p1_rdata <= p1_dout;
  end

endmodule

`timescale 1ns / 1ps
// Four-state reset check of a gate-level ace
module xcheck_tb;
  localparam int SIGNALS = 16;
  localparam int CHECK_CYCLES = 64;
  localparam int HANDSHAKE_LIMIT = 16;
  localparam logic [7:0] STATUS = 8'h10;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [7:0] araddr = '0;
  logic arvalid = 1'b0;

  wire s_axis_tready;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire s_axil_awready;
  wire s_axil_wready;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire s_axil_rvalid;
  wire [31:0] s_axil_rdata;
  wire [7:0] scan_out;

  // axil_clk is clk divided by 2 with rising edges aligned
  always #6.297 begin
    clk = ~clk;
    if (clk) begin
      axil_clk = ~axil_clk;
    end
  end

  ace dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_axis_tdata(32'd0),
    .s_axis_tuser(4'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(),
    .m_axis_tuser(),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .s_axil_awaddr(8'd0),
    .s_axil_awprot(3'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(araddr),
    .s_axil_arprot(3'd0),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // checked outputs, the first three in the core domain
  wire [SIGNALS-1:0] observed = {
    scan_out,
    s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
    m_axis_tlast, m_axis_tvalid, s_axis_tready
  };

  function automatic string signal_name(int index);
    case (index)
      0: return "s_axis_tready";
      1: return "m_axis_tvalid";
      2: return "m_axis_tlast";
      3: return "s_axil_awready";
      4: return "s_axil_wready";
      5: return "s_axil_bvalid";
      6: return "s_axil_arready";
      7: return "s_axil_rvalid";
      default: return $sformatf("scan_out[%0d]", index - 8);
    endcase
  endfunction

  int reset_cycles;
  int checked [SIGNALS];
  int unknown [SIGNALS];
  realtime first_unknown [SIGNALS];
  int waited;
  logic [31:0] status_data;
  bit status_read;

  // Each output is sampled at every falling edge of clk once its own domain is out of reset.
  always @(negedge clk) begin
    for (int index = 0; index < SIGNALS; index++) begin
      if (index < 3 ? rst_n : axil_rst_n) begin
        checked[index]++;
        if ($isunknown(observed[index])) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown[index]++;
        end
      end
    end
  end

  initial begin
    $timeformat(-9, 3, "ns", 0);
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 4;
    end

    // resets from power-up, each counted in its own clock
    fork
      begin
        repeat (reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (reset_cycles) @(posedge axil_clk);
        @(negedge axil_clk);
        axil_rst_n = 1'b1;
      end
    join
    repeat (CHECK_CYCLES) @(negedge clk);

    // one read of STATUS
    @(negedge axil_clk);
    araddr = STATUS;
    arvalid = 1'b1;
    waited = 0;
    while (s_axil_arready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge axil_clk);
      waited++;
    end
    @(negedge axil_clk);
    arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge axil_clk);
      waited++;
    end
    status_read = s_axil_rvalid === 1'b1;
    status_data = s_axil_rdata;
    repeat (4) @(negedge clk);

    $display("reset %0d cycles", reset_cycles);
    for (int index = 0; index < SIGNALS; index++) begin
      $display("signal %s checked %0d unknown %0d first %0t now %b",
               signal_name(index), checked[index], unknown[index],
               unknown[index] ? first_unknown[index] : 0, observed[index]);
    end
    $display("status handshake %s rdata %h", status_read ? "done" : "timed_out", status_data);
    $finish;
  end
endmodule

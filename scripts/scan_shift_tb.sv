`timescale 1ns / 1ps
// Scan shift testbench for a stitched ace netlist
module scan_shift_tb;
  localparam int CHAINS = 8;

  logic clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // both clock ports in phase at the 50 ns shift period
  always #25 clock = ~clock;

  ace dut (
    .clk(clock),
    .rst_n(1'b1),
    .axil_clk(clock),
    .axil_rst_n(1'b1),
    .s_axis_tdata(32'd0),
    .s_axis_tuser(4'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tuser(),
    .m_axis_tlast(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b1),
    .s_axil_awaddr(8'd0),
    .s_axil_awprot(3'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_araddr(8'd0),
    .s_axil_arprot(3'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit parity [CHAINS];
  logic [15:0] pattern [CHAINS];
  logic [15:0] echo [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int cycles;
  int value;
  bit expected;

  // 16-bit maximal LFSR, x^16 + x^14 + x^13 + x^11 + 1
  function automatic logic [15:0] advance(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Each chain gets its own sequence, and a second copy of the LFSR that
  // starts once the chain is full gives the expected output. A chain with no
  // length given is not compared.
  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        length[chain] = value;
      end
      parity[chain] = 1'b0;
      if ($value$plusargs($sformatf("parity%0d=%%d", chain), value)) begin
        parity[chain] = value[0];
      end
      if (2 * length[chain] + 64 > cycles) begin
        cycles = 2 * length[chain] + 64;
      end
      pattern[chain] = 16'hace0 + 16'(chain) * 16'h1357;
      echo[chain] = pattern[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      pattern[chain] = advance(pattern[chain]);
      scan_in[chain] = pattern[chain][0];
    end

    // After n rising edges the last flop of a chain of length L holds bit n - L.
    for (int edges = 1; edges <= cycles; edges++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] >= 0 && edges >= length[chain]) begin
          echo[chain] = advance(echo[chain]);
          expected = echo[chain][0] ^ parity[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = edges;
            end
          end
        end
        pattern[chain] = advance(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d compared %0d mismatches %0d first %0d",
               chain, length[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
    end
    $display("shift cycles %0d", cycles);
    $finish;
  end
endmodule

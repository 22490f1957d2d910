// Bosna-ACE top level
module ace #(
  parameter int CLIP_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic [7:0]  s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst;
  logic axil_rst;

  // settings and events
  logic [1:0]  iterations_setting;
  logic [14:0] clip_level_setting;
  logic [12:0] ext_limit_setting;
  logic [15:0] step_cap_setting;
  logic        framing_event;
  logic        late_event;
  logic        symbol_event;
  logic        step_event;
  logic [15:0] step_value;

  // classifier
  logic [3:0]  bank_busy;
  logic [3:0]  input_wr_en;
  logic [8:0]  input_wr_addr;
  logic [31:0] input_wr_data;
  logic        symbol_accept;
  logic        symbol_half;
  logic        framing_error;

  // sequencer
  logic        engine_busy;
  logic        process_half;
  logic [1:0]  due;
  logic [1:0]  deadline;
  logic        engine_start;
  logic [1:0]  engine_pass;
  logic [1:0]  phase;
  logic [14:0] clip_level;
  logic        projector_start;
  logic [12:0] ext_limit;

  // engine and projector
  logic              engine_done;
  logic [3:0]        engine_rd_en;
  logic [3:0][7:0]   engine_rd_addr;
  logic              fwd_valid;
  logic [8:0]        fwd_bin;
  logic [1:0][31:0]  fwd_data;
  logic              projector_done;
  logic [3:0]        projector_rd_en;
  logic [3:0][7:0]   projector_rd_addr;
  logic signed [47:0] sum_n;
  logic signed [47:0] sum_d;

  // update
  logic              acc_rd_en;
  logic [8:0]        acc_rd_addr;
  logic [1:0][31:0]  acc_rd_data;
  logic [3:0]        update_rd_en;
  logic [3:0][7:0]   update_rd_addr;
  logic [3:0]        update_wr_req;
  logic [3:0][7:0]   update_wr_addr;
  logic [3:0][31:0]  update_wr_data;
  logic [3:0]        update_wr_gnt;

  // output
  logic        output_rd_en;
  logic [1:0]  output_rd_bank;
  logic [8:0]  output_rd_addr;
  logic [31:0] output_rd_data;
  logic [1:0]  half_release;
  logic        late;

  // store ports
  logic [3:0]        store_p0_en;
  logic [3:0]        store_p0_we;
  logic [3:0][8:0]   store_p0_addr;
  logic [3:0][31:0]  store_p0_wdata;
  logic [3:0][31:0]  store_p0_rdata;
  logic [3:0]        store_p1_en;
  logic [3:0][8:0]   store_p1_addr;
  logic [3:0][31:0]  store_p1_rdata;

  // port 0 hops
  logic [3:0]        output_request;
  logic [3:0]        output_hop_en;
  logic [8:0]        output_hop_addr;
  logic [1:0]        output_hop_bank;
  logic [2:0][1:0]   output_return_bank;
  logic [3:0]        update_take;
  logic              update_hop_clk;
  logic [3:0]        update_hop_en;
  logic [3:0][7:0]   update_hop_addr;
  logic [3:0][31:0]  update_hop_data;

  assign scan_out = 8'd0;

  // Scan and the ignored AXI bits are read by no logic until scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = &{scan_en, scan_in, s_axil_awaddr[1:0], s_axil_araddr[1:0],
                           s_axil_awprot, s_axil_arprot, s_axil_wdata[31:16],
                           s_axil_wstrb[3:2], s_axis_tdata[31:30], s_axis_tdata[15:14]};
  /* verilator lint_on UNUSEDSIGNAL */

  // resets
  ace_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  ace_reset_sync u_axil_reset_sync (
    .clk       (axil_clk),
    .reset_n   (axil_rst_n),
    .test_mode (test_mode),
    .rst       (axil_rst)
  );

  // registers
  ace_regs #(
    .CLIP_LANES (CLIP_LANES)
  ) u_regs (
    .clk            (axil_clk),
    .rst            (axil_rst),
    .s_axil_awaddr  (s_axil_awaddr[7:2]),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata[15:0]),
    .s_axil_wstrb   (s_axil_wstrb[1:0]),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr[7:2]),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .iterations     (iterations_setting),
    .clip_level     (clip_level_setting),
    .ext_limit      (ext_limit_setting),
    .step_cap       (step_cap_setting),
    .framing_event  (framing_event),
    .late_event     (late_event),
    .symbol_event   (symbol_event),
    .step_event     (step_event),
    .step_value     (step_value)
  );

  // input
  ace_classifier u_classifier (
    .clk           (clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
    .s_axis_cell   ({s_axis_tdata[29:16], s_axis_tdata[13:0]}),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .bank_busy     (bank_busy),
    .st_wr_en      (input_wr_en),
    .st_wr_addr    (input_wr_addr),
    .st_wr_data    (input_wr_data),
    .half_release  (half_release),
    .engine_busy   (engine_busy),
    .symbol_accept (symbol_accept),
    .symbol_half   (symbol_half),
    .framing_error (framing_error)
  );

  // control
  ace_sequencer u_sequencer (
    .clk                (clk),
    .rst                (core_rst),
    .test_mode          (test_mode),
    .iterations_setting (iterations_setting),
    .clip_level_setting (clip_level_setting),
    .ext_limit_setting  (ext_limit_setting),
    .step_cap_setting   (step_cap_setting),
    .symbol_accept      (symbol_accept),
    .symbol_half        (symbol_half),
    .framing_error      (framing_error),
    .engine_busy        (engine_busy),
    .process_half       (process_half),
    .due                (due),
    .deadline           (deadline),
    .late               (late),
    .engine_start       (engine_start),
    .engine_pass        (engine_pass),
    .phase              (phase),
    .clip_level         (clip_level),
    .engine_done        (engine_done),
    .projector_start    (projector_start),
    .ext_limit          (ext_limit),
    .projector_done     (projector_done),
    .sum_n              (sum_n),
    .sum_d              (sum_d),
    .acc_rd_en          (acc_rd_en),
    .acc_rd_addr        (acc_rd_addr),
    .acc_rd_data        (acc_rd_data),
    .st_rd_en           (update_rd_en),
    .st_rd_addr         (update_rd_addr),
    .st_rd_data         (store_p1_rdata),
    .st_wr_req          (update_wr_req),
    .st_wr_addr         (update_wr_addr),
    .st_wr_data         (update_wr_data),
    .st_wr_gnt          (update_wr_gnt),
    .framing_event      (framing_event),
    .late_event         (late_event),
    .symbol_event       (symbol_event),
    .step_event         (step_event),
    .step_value         (step_value)
  );

  // transforms and clipper
  ace_engine #(
    .CLIP_LANES (CLIP_LANES)
  ) u_engine (
    .clk        (clk),
    .rst        (core_rst),
    .test_mode  (test_mode),
    .start      (engine_start),
    .pass       (engine_pass),
    .phase      (phase),
    .clip_level (clip_level),
    .done       (engine_done),
    .st_rd_en   (engine_rd_en),
    .st_rd_addr (engine_rd_addr),
    .st_rd_data (store_p1_rdata),
    .fwd_valid  (fwd_valid),
    .fwd_bin    (fwd_bin),
    .fwd_data   (fwd_data)
  );

  // correction accumulator
  ace_projector u_projector (
    .clk         (clk),
    .rst         (core_rst),
    .test_mode   (test_mode),
    .start       (projector_start),
    .phase       (phase),
    .ext_limit   (ext_limit),
    .fwd_valid   (fwd_valid),
    .fwd_bin     (fwd_bin),
    .fwd_data    (fwd_data),
    .st_rd_en    (projector_rd_en),
    .st_rd_addr  (projector_rd_addr),
    .st_rd_data  (store_p1_rdata),
    .done        (projector_done),
    .sum_n       (sum_n),
    .sum_d       (sum_d),
    .upd_rd_en   (acc_rd_en),
    .upd_rd_addr (acc_rd_addr),
    .upd_rd_data (acc_rd_data)
  );

  // output
  ace_output u_output (
    .clk           (clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
    .due           (due),
    .deadline      (deadline),
    .st_rd_en      (output_rd_en),
    .st_rd_bank    (output_rd_bank),
    .st_rd_addr    (output_rd_addr),
    .st_rd_data    (output_rd_data),
    .half_release  (half_release),
    .late          (late),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Store port 1 users never overlap, so an AND-OR mux is enough
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      store_p1_en[k]   = engine_rd_en[k] | projector_rd_en[k] | update_rd_en[k];
      store_p1_addr[k] = {process_half,
                          ({8{engine_rd_en[k]}} & engine_rd_addr[k])
                        | ({8{projector_rd_en[k]}} & projector_rd_addr[k])
                        | ({8{update_rd_en[k]}} & update_rd_addr[k])};
    end
  end

  // store port 0 priority
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      output_request[k] = output_rd_en & (output_rd_bank == 2'(k));
      update_wr_gnt[k]  = ~output_request[k];
      update_take[k]    = update_wr_req[k] & update_wr_gnt[k];
      bank_busy[k]      = output_request[k] | update_wr_req[k];
    end
  end

  // The output and update reach the store through one register stage each
  always_ff @(posedge clk) begin
    if (core_rst) begin
      output_hop_en <= 4'd0;
      update_hop_en <= 4'd0;
    end else begin
      output_hop_en <= output_request;
      update_hop_en <= update_take;
    end
  end

  always_ff @(posedge clk) begin
    output_hop_addr    <= output_rd_addr;
    output_hop_bank    <= output_rd_bank;
    output_return_bank <= {output_return_bank[1:0], output_hop_bank};
    output_rd_data     <= store_p0_rdata[output_return_bank[2]];
  end

  ace_clock_gate u_update_hop_gate (
    .clk         (clk),
    .enable      (|update_take),
    .test_enable (test_mode),
    .gated_clk   (update_hop_clk)
  );

  always_ff @(posedge update_hop_clk) begin
    update_hop_addr <= update_wr_addr;
    update_hop_data <= update_wr_data;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      store_p0_en[k] = output_hop_en[k] | update_hop_en[k] | input_wr_en[k];
      store_p0_we[k] = ~output_hop_en[k];
      if (output_hop_en[k]) begin
        store_p0_addr[k]  = output_hop_addr;
        store_p0_wdata[k] = input_wr_data;
      end else if (update_hop_en[k]) begin
        store_p0_addr[k]  = {process_half, update_hop_addr[k]};
        store_p0_wdata[k] = update_hop_data[k];
      end else begin
        store_p0_addr[k]  = input_wr_addr;
        store_p0_wdata[k] = input_wr_data;
      end
    end
  end

  // symbol store
  ace_sram_512x32 u_store_bank_0 (
    .clk      (clk),
    .p0_en    (store_p0_en[0]),
    .p0_we    (store_p0_we[0]),
    .p0_addr  (store_p0_addr[0]),
    .p0_wdata (store_p0_wdata[0]),
    .p0_rdata (store_p0_rdata[0]),
    .p1_en    (store_p1_en[0]),
    .p1_addr  (store_p1_addr[0]),
    .p1_rdata (store_p1_rdata[0])
  );

  ace_sram_512x32 u_store_bank_1 (
    .clk      (clk),
    .p0_en    (store_p0_en[1]),
    .p0_we    (store_p0_we[1]),
    .p0_addr  (store_p0_addr[1]),
    .p0_wdata (store_p0_wdata[1]),
    .p0_rdata (store_p0_rdata[1]),
    .p1_en    (store_p1_en[1]),
    .p1_addr  (store_p1_addr[1]),
    .p1_rdata (store_p1_rdata[1])
  );

  ace_sram_512x32 u_store_bank_2 (
    .clk      (clk),
    .p0_en    (store_p0_en[2]),
    .p0_we    (store_p0_we[2]),
    .p0_addr  (store_p0_addr[2]),
    .p0_wdata (store_p0_wdata[2]),
    .p0_rdata (store_p0_rdata[2]),
    .p1_en    (store_p1_en[2]),
    .p1_addr  (store_p1_addr[2]),
    .p1_rdata (store_p1_rdata[2])
  );

  ace_sram_512x32 u_store_bank_3 (
    .clk      (clk),
    .p0_en    (store_p0_en[3]),
    .p0_we    (store_p0_we[3]),
    .p0_addr  (store_p0_addr[3]),
    .p0_wdata (store_p0_wdata[3]),
    .p0_rdata (store_p0_rdata[3]),
    .p1_en    (store_p1_en[3]),
    .p1_addr  (store_p1_addr[3]),
    .p1_rdata (store_p1_rdata[3])
  );

endmodule

// Projector behind the last forward stage. Each beat brings bins b and b + 512,
// which we de-rotate by tw(-k*p) and sum into the two accumulator banks
// (bank bin[9], address bin[8:0]) with a read on port 1 and a write on port 0.
// In phase 3 we also read each bin's cell and code from the store, keep only
// the outward moves of outer components up to the extension limit, write that
// projected correction in place and sum N and D for the step.
module ace_projector (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,
  input  logic               start,
  input  logic [1:0]         phase,
  input  logic [12:0]        ext_limit,
  input  logic               fwd_valid,
  input  logic [8:0]         fwd_bin,
  input  logic [1:0][31:0]   fwd_data,
  output logic [3:0]         st_rd_en,
  output logic [3:0][7:0]    st_rd_addr,
  input  logic [3:0][31:0]   st_rd_data,
  output logic               done,
  output logic signed [47:0] sum_n,
  output logic signed [47:0] sum_d,
  input  logic               upd_rd_en,
  input  logic [8:0]         upd_rd_addr,
  output logic [1:0][31:0]   upd_rd_data
);

  // Pipeline stages, counted in cycles after the beat is on the inputs
  localparam int PRODUCT_LATENCY = 3;
  localparam int TWIDDLE = 4;
  localparam int ROTATED = TWIDDLE + PRODUCT_LATENCY + 2;
  localparam int ACC_READ = ROTATED - 4;
  localparam int SUMMED = ROTATED + 1;
  localparam int STORE_READ = SUMMED - 4;
  localparam int LIMITED = SUMMED + 1;
  localparam int PROJECTED = SUMMED + 2;
  localparam int SQUARES = SUMMED + PRODUCT_LATENCY;
  localparam int CROSSES = PROJECTED + PRODUCT_LATENCY;
  localparam int LAST = CROSSES + 5;

  // Pass control
  logic [1:0]    pass_phase;
  logic [8:0]    beat_count;
  logic [LAST:1] beat;
  logic [LAST:1] final_beat;
  logic          first_phase;
  logic          last_phase;
  logic          datapath_clk;

  assign first_phase = pass_phase == 2'd0;
  assign last_phase = pass_phase == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_phase <= 2'd0;
      beat_count <= 9'd0;
      beat <= '0;
      final_beat <= '0;
      done <= 1'b0;
    end else begin
      if (start) begin
        pass_phase <= phase;
        beat_count <= 9'd0;
      end else if (fwd_valid) begin
        beat_count <= beat_count + 9'd1;
      end
      beat <= {beat[LAST-1:1], fwd_valid};
      final_beat <= {final_beat[LAST-1:1], fwd_valid && beat_count == 9'd511};
      done <= last_phase ? final_beat[LAST-1] : final_beat[SUMMED];
    end
  end

  ace_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || fwd_valid || |beat),
    .test_enable (test_mode),
    .gated_clk   (datapath_clk)
  );

  // Beat registers
  logic [8:0]  bin [1:PROJECTED];
  logic [31:0] spectrum [1:TWIDDLE][2];

  always_ff @(posedge datapath_clk) begin
    bin[1] <= fwd_bin;
    spectrum[1][0] <= fwd_data[0];
    spectrum[1][1] <= fwd_data[1];
    for (int s = 2; s <= PROJECTED; s++) begin
      bin[s] <= bin[s-1];
    end
    for (int s = 2; s <= TWIDDLE; s++) begin
      spectrum[s] <= spectrum[s-1];
    end
  end

  // Twiddle lookup
  // Lane 0 needs tw(-b*p) and lane 1 tw(-(b - 512)*p), so both index the
  // table with k*p and take the conjugate.
  logic [11:0]        multiple;
  logic [11:0]        lane_index [2];
  logic signed [15:0] lookup_real [2];
  logic signed [15:0] lookup_imag [2];

  always_comb begin
    case (pass_phase)
      2'd0: multiple = 12'd0;
      2'd1: multiple = {3'b0, bin[1]};
      2'd2: multiple = {2'b0, bin[1], 1'b0};
      default: multiple = {3'b0, bin[1]} + {2'b0, bin[1], 1'b0};
    endcase
  end

  assign lane_index[0] = multiple;
  assign lane_index[1] = multiple - {1'b0, pass_phase, 9'd0};

  for (genvar l = 0; l < 2; l++) begin : g_twiddle
    ace_twiddle #(.COARSE(1'b0)) u_twiddle (
      .clk       (datapath_clk),
      .index     (lane_index[l]),
      .conjugate (1'b1),
      .zero      (1'b0),
      .cosine    (lookup_real[l]),
      .sine      (lookup_imag[l])
    );
  end

  logic signed [15:0] twiddle_real [2];
  logic signed [15:0] twiddle_imag [2];

  always_ff @(posedge datapath_clk) begin
    for (int l = 0; l < 2; l++) begin
      twiddle_real[l] <= lookup_real[l];
      twiddle_imag[l] <= lookup_imag[l];
    end
  end

  // De-rotation products
  logic signed [17:0] product_rr [2];
  logic signed [17:0] product_ii [2];
  logic signed [17:0] product_ri [2];
  logic signed [17:0] product_ir [2];

  for (genvar l = 0; l < 2; l++) begin : g_rotate
    logic signed [15:0] spectrum_real;
    logic signed [15:0] spectrum_imag;

    assign spectrum_real = spectrum[TWIDDLE][l][15:0];
    assign spectrum_imag = spectrum[TWIDDLE][l][31:16];

    ace_tmul #(.WA(16), .WB(16), .S(14), .WR(18), .LATENCY(PRODUCT_LATENCY)) u_product_rr (
      .clk (datapath_clk),
      .a   (spectrum_real),
      .b   (twiddle_real[l]),
      .p   (product_rr[l])
    );

    ace_tmul #(.WA(16), .WB(16), .S(14), .WR(18), .LATENCY(PRODUCT_LATENCY)) u_product_ii (
      .clk (datapath_clk),
      .a   (spectrum_imag),
      .b   (twiddle_imag[l]),
      .p   (product_ii[l])
    );

    ace_tmul #(.WA(16), .WB(16), .S(14), .WR(18), .LATENCY(PRODUCT_LATENCY)) u_product_ri (
      .clk (datapath_clk),
      .a   (spectrum_real),
      .b   (twiddle_imag[l]),
      .p   (product_ri[l])
    );

    ace_tmul #(.WA(16), .WB(16), .S(14), .WR(18), .LATENCY(PRODUCT_LATENCY)) u_product_ir (
      .clk (datapath_clk),
      .a   (spectrum_imag),
      .b   (twiddle_real[l]),
      .p   (product_ir[l])
    );
  end

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end else if (value < -18'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  // The sums of the products are registered before they are saturated.
  logic signed [17:0] rotated_sum [2][2];
  logic signed [15:0] rotated [2][2];

  always_ff @(posedge datapath_clk) begin
    for (int l = 0; l < 2; l++) begin
      rotated_sum[l][0] <= product_rr[l] - product_ii[l];
      rotated_sum[l][1] <= product_ri[l] + product_ir[l];
      rotated[l][0] <= saturate(rotated_sum[l][0]);
      rotated[l][1] <= saturate(rotated_sum[l][1]);
    end
  end

  // Accumulator banks
  logic        acc_write;
  logic [8:0]  acc_write_address;
  logic [31:0] acc_write_data [2];
  logic        acc_read;
  logic [8:0]  acc_read_address;
  logic [31:0] acc_read_data [2];
  logic [31:0] unused_port_0 [2];
  logic signed [15:0] summed [2][2];
  logic signed [15:0] projected [2][2];

  assign acc_write = last_phase ? beat[PROJECTED] : beat[SUMMED];
  assign acc_write_address = last_phase ? bin[PROJECTED] : bin[SUMMED];
  assign acc_write_data[0] = last_phase ? {projected[0][1], projected[0][0]} : {summed[0][1], summed[0][0]};
  assign acc_write_data[1] = last_phase ? {projected[1][1], projected[1][0]} : {summed[1][1], summed[1][0]};

  // The update pass reads the banks through us while we are idle.
  assign acc_read = upd_rd_en || (beat[ACC_READ] && !first_phase);
  assign acc_read_address = upd_rd_en ? upd_rd_addr : bin[ACC_READ];
  assign upd_rd_data[0] = acc_read_data[0];
  assign upd_rd_data[1] = acc_read_data[1];

  ace_sram_512x32 u_acc_bank_0 (
    .clk      (clk),
    .p0_en    (acc_write),
    .p0_we    (1'b1),
    .p0_addr  (acc_write_address),
    .p0_wdata (acc_write_data[0]),
    .p0_rdata (unused_port_0[0]),
    .p1_en    (acc_read),
    .p1_addr  (acc_read_address),
    .p1_rdata (acc_read_data[0])
  );

  ace_sram_512x32 u_acc_bank_1 (
    .clk      (clk),
    .p0_en    (acc_write),
    .p0_we    (1'b1),
    .p0_addr  (acc_write_address),
    .p0_wdata (acc_write_data[1]),
    .p0_rdata (unused_port_0[1]),
    .p1_en    (acc_read),
    .p1_addr  (acc_read_address),
    .p1_rdata (acc_read_data[1])
  );

  // Phase sum
  // Read data from the banks and the store gets a register of its own, since
  // the macros sit in the rows away from this logic.
  logic [31:0] previous [2];

  always_ff @(posedge datapath_clk) begin
    previous[0] <= acc_read_data[0];
    previous[1] <= acc_read_data[1];
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < 2; c++) begin
        if (first_phase) begin
          summed[l][c] <= rotated[l][c];
        end else begin
          summed[l][c] <= saturate(18'(rotated[l][c]) + 18'($signed(previous[l][16*c +: 16])));
        end
      end
    end
  end

  // Store reads in phase 3
  always_comb begin
    st_rd_en = 4'b0000;
    st_rd_en[{1'b0, bin[STORE_READ][8]}] = beat[STORE_READ] && last_phase;
    st_rd_en[{1'b1, bin[STORE_READ][8]}] = beat[STORE_READ] && last_phase;
    for (int b = 0; b < 4; b++) begin
      st_rd_addr[b] = bin[STORE_READ][7:0];
    end
  end

  // Constraints
  logic [31:0] stored [2];
  logic [3:0]  code [2];
  logic        data_bin [2];
  logic        outer [2][2];

  always_ff @(posedge datapath_clk) begin
    stored[0] <= st_rd_data[{1'b0, bin[SUMMED-1][8]}];
    stored[1] <= st_rd_data[{1'b1, bin[SUMMED-1][8]}];
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      code[l] = stored[l][31:28];
      outer[l][0] = code[l] == 4'd12 || code[l][0];
      outer[l][1] = code[l] == 4'd12 || code[l][1];
    end
    data_bin[0] = (code[0] <= 4'd12) && (bin[SUMMED] <= 9'd426);
    data_bin[1] = (code[1] <= 4'd12) && (bin[SUMMED] >= 9'd86);
  end

  logic               movable [2][2];
  logic [15:0]        magnitude [2][2];
  logic [14:0]        room [2][2];
  logic signed [15:0] delayed [2][2];
  logic [CROSSES:LIMITED] counted [2];

  always_ff @(posedge datapath_clk) begin
    for (int l = 0; l < 2; l++) begin
      counted[l][LIMITED] <= data_bin[l];
      for (int c = 0; c < 2; c++) begin
        logic signed [13:0] x;
        logic signed [14:0] distance;
        x = stored[l][14*c +: 14];
        distance = x[13] ? 15'(ext_limit) + 15'(x) : 15'(ext_limit) - 15'(x);
        movable[l][c] <= data_bin[l] && outer[l][c] && summed[l][c] != 16'sd0
                         && x[13] == summed[l][c][15] && distance > 15'sd0;
        magnitude[l][c] <= summed[l][c][15] ? 16'd0 - summed[l][c] : summed[l][c];
        room[l][c] <= {distance[12:0], 2'b00};
        delayed[l][c] <= summed[l][c];
      end
    end
    for (int s = LIMITED + 1; s <= CROSSES; s++) begin
      counted[0][s] <= counted[0][s-1];
      counted[1][s] <= counted[1][s-1];
    end
  end

  logic signed [15:0] correction [2][2];

  always_ff @(posedge datapath_clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < 2; c++) begin
        correction[l][c] <= delayed[l][c];
        if (!movable[l][c]) begin
          projected[l][c] <= 16'sd0;
        end else if (magnitude[l][c] <= {1'b0, room[l][c]}) begin
          projected[l][c] <= delayed[l][c];
        end else if (delayed[l][c][15]) begin
          projected[l][c] <= -$signed({1'b0, room[l][c]});
        end else begin
          projected[l][c] <= $signed({1'b0, room[l][c]});
        end
      end
    end
  end

  // Step sums
  logic signed [23:0] square_term [2][2];
  logic signed [23:0] cross_term [2][2];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar c = 0; c < 2; c++) begin : g_component
      ace_tmul #(.WA(16), .WB(16), .S(8), .WR(24), .LATENCY(PRODUCT_LATENCY)) u_square (
        .clk (datapath_clk),
        .a   (summed[l][c]),
        .b   (summed[l][c]),
        .p   (square_term[l][c])
      );

      ace_tmul #(.WA(16), .WB(16), .S(8), .WR(24), .LATENCY(PRODUCT_LATENCY)) u_cross (
        .clk (datapath_clk),
        .a   (correction[l][c]),
        .b   (projected[l][c]),
        .p   (cross_term[l][c])
      );
    end
  end

  // Each term is at most about 2^22 and a pass has 2,048 of them, so 36 bits
  // hold either sum exactly. The four terms of a beat are compressed to a
  // carry-save pair, which is added in two halves with the carry out of the
  // lower half registered. The sums are kept in two halves with the carry out
  // of the lower half added into the upper half in the cycle after.
  logic signed [25:0] square_beat;
  logic signed [25:0] cross_beat;
  logic signed [35:0] numerator;
  logic signed [35:0] denominator;
  logic [25:0]        square_save [2];
  logic [25:0]        cross_save [2];
  logic [12:0]        square_low_q;
  logic [12:0]        cross_low_q;
  logic               square_low_carry_q;
  logic               cross_low_carry_q;
  logic [12:0]        square_high_q [2];
  logic [12:0]        cross_high_q [2];
  logic [13:0]        square_low;
  logic [13:0]        cross_low;
  logic [35:0]        square_wide;
  logic [35:0]        cross_wide;
  logic [18:0]        numerator_low;
  logic [18:0]        denominator_low;
  logic [17:0]        numerator_low_q;
  logic [17:0]        denominator_low_q;
  logic [17:0]        numerator_high_q;
  logic [17:0]        denominator_high_q;
  logic               numerator_carry_q;
  logic               denominator_carry_q;
  logic               square_add;
  logic               cross_add;

  logic signed [23:0] square_kept [2][2];
  logic signed [23:0] cross_kept [2][2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < 2; c++) begin
        square_kept[l][c] = counted[l][SQUARES] ? square_term[l][c] : 24'sd0;
        cross_kept[l][c] = counted[l][CROSSES] ? cross_term[l][c] : 24'sd0;
      end
    end
  end

  // Four 26-bit rows to a sum and a carry row, two 3:2 levels
  function automatic logic [1:0][25:0] compress(logic [25:0] a, logic [25:0] b,
                                                logic [25:0] c, logic [25:0] d);
    logic [25:0] s1;
    logic [25:0] c1;
    logic [25:0] s2;
    logic [25:0] c2;
    s1 = a ^ b ^ c;
    c1 = {(a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0]), 1'b0};
    s2 = s1 ^ c1 ^ d;
    c2 = {(s1[24:0] & c1[24:0]) | (s1[24:0] & d[24:0]) | (c1[24:0] & d[24:0]), 1'b0};
    return {c2, s2};
  endfunction

  always_ff @(posedge datapath_clk) begin
    {square_save[1], square_save[0]} <= compress(26'(square_kept[0][0]), 26'(square_kept[0][1]),
                                                 26'(square_kept[1][0]), 26'(square_kept[1][1]));
    {cross_save[1], cross_save[0]} <= compress(26'(cross_kept[0][0]), 26'(cross_kept[0][1]),
                                               26'(cross_kept[1][0]), 26'(cross_kept[1][1]));
  end

  assign square_low = 14'(square_save[0][12:0]) + 14'(square_save[1][12:0]);
  assign cross_low = 14'(cross_save[0][12:0]) + 14'(cross_save[1][12:0]);

  always_ff @(posedge datapath_clk) begin
    square_low_q <= square_low[12:0];
    square_low_carry_q <= square_low[13];
    square_high_q[0] <= square_save[0][25:13];
    square_high_q[1] <= square_save[1][25:13];
    cross_low_q <= cross_low[12:0];
    cross_low_carry_q <= cross_low[13];
    cross_high_q[0] <= cross_save[0][25:13];
    cross_high_q[1] <= cross_save[1][25:13];
    square_beat <= {square_high_q[0] + square_high_q[1] + 13'(square_low_carry_q), square_low_q};
    cross_beat <= {cross_high_q[0] + cross_high_q[1] + 13'(cross_low_carry_q), cross_low_q};
  end

  assign square_add = beat[SQUARES+3] && last_phase;
  assign cross_add = beat[CROSSES+3] && last_phase;
  assign square_wide = square_add ? {{10{square_beat[25]}}, square_beat} : 36'd0;
  assign cross_wide = cross_add ? {{10{cross_beat[25]}}, cross_beat} : 36'd0;
  assign numerator_low = 19'(numerator_low_q) + 19'(square_wide[17:0]);
  assign denominator_low = 19'(denominator_low_q) + 19'(cross_wide[17:0]);

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      numerator_low_q <= 18'd0;
      numerator_high_q <= 18'd0;
      numerator_carry_q <= 1'b0;
      denominator_low_q <= 18'd0;
      denominator_high_q <= 18'd0;
      denominator_carry_q <= 1'b0;
    end else begin
      numerator_low_q <= numerator_low[17:0];
      numerator_carry_q <= numerator_low[18];
      numerator_high_q <= numerator_high_q + square_wide[35:18] + 18'(numerator_carry_q);
      denominator_low_q <= denominator_low[17:0];
      denominator_carry_q <= denominator_low[18];
      denominator_high_q <= denominator_high_q + cross_wide[35:18] + 18'(denominator_carry_q);
    end
  end

  assign numerator = {numerator_high_q, numerator_low_q};
  assign denominator = {denominator_high_q, denominator_low_q};

  assign sum_n = 48'(numerator);
  assign sum_d = 48'(denominator);

  // synthesis translate_off
  // A bin that came back within one pass would read its own stale sum.
  logic revisit;

  always_comb begin
    revisit = 1'b0;
    for (int s = ACC_READ + 1; s <= PROJECTED; s++) begin
      if (beat[s] && bin[s] == bin[ACC_READ] && (s <= SUMMED || last_phase)) begin
        revisit = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(beat[ACC_READ] && !first_phase && revisit));
  // synthesis translate_on

endmodule

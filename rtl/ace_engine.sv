// In-place radix-4 transform engine on the four grid banks, four samples a cycle.
// Each stage reads one butterfly a cycle, rotates it from bank into slot order
// and sends the butterfly outputs through four output multipliers back to the
// same locations. A rotation that belongs at the input of a stage is applied at
// the output of the stage before, so forward stages write their outputs
// twiddled for the next stage and forward stage 4 writes the store cells
// pre-rotated for the next phase while it streams the bins. The clip pass forms
// the noise of each lane on the same output multipliers.
module ace_engine #(
  parameter int CLIP_LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             start,
  input  logic [1:0]       pass,
  input  logic [1:0]       phase,
  input  logic [14:0]      clip_level,
  output logic             done,
  output logic [3:0]       st_rd_en,
  output logic [3:0][7:0]  st_rd_addr,
  input  logic [3:0][31:0] st_rd_data,
  output logic             fwd_valid,
  output logic [8:0]       fwd_bin,
  output logic [1:0][31:0] fwd_data
);

  if (CLIP_LANES != 2 && CLIP_LANES != 4) begin : g_bad_lanes
    $fatal(1, "ace_engine: CLIP_LANES must be 2 or 4");
  end

  localparam logic [1:0] PASS_INVERSE = 2'd0;
  localparam logic [1:0] PASS_CLIP = 2'd1;

  // Pipeline positions, counted from the cycle in which the reads are
  // requested. The transforms write at WRITE_TAP, the clip pass at CLIP_TAP.
  localparam int WRITE_TAP = 11;
  localparam int CLIP_TAP = 18;

  function automatic logic [1:0] digit_sum(logic [7:0] c);
    return c[1:0] + c[3:2] + c[5:4] + c[7:6];
  endfunction

  // Address of slot m of butterfly c, with the slot digit at digit e of the location
  function automatic logic [7:0] grid_address(logic [7:0] c, logic [2:0] e, logic [1:0] m);
    case (e)
      3'd0: return c;
      3'd1: return {c[7:2], m};
      3'd2: return {c[7:4], m, c[3:2]};
      3'd3: return {c[7:6], m, c[5:2]};
      default: return {m, c[7:2]};
    endcase
  endfunction

  // Sequencing

  logic       busy;
  logic       issuing;
  logic [8:0] count;
  logic [1:0] pass_q;
  logic [1:0] phase_q;
  logic [2:0] stage;
  logic [2:0] stage_write;
  logic [8:0] write_count;

  logic       inverse;
  logic       clip;
  logic       forward;
  logic       issue_last;
  logic       next_stage;
  logic       finish;
  logic [CLIP_TAP:0] valid_d;
  logic [CLIP_TAP:0] last_d;

  assign inverse = pass_q == PASS_INVERSE;
  assign clip = pass_q == PASS_CLIP;
  assign forward = !inverse && !clip;

  always_comb begin
    if ((forward && stage == 3'd4) || (clip && CLIP_LANES == 2)) begin
      issue_last = count == 9'd511;
    end else begin
      issue_last = count == 9'd255;
    end
  end

  // The next stage issues its first read in the cycle of the previous stage's
  // last write, so that read is requested one cycle after the write.
  assign next_stage = !clip && stage != 3'd4 && valid_d[WRITE_TAP-1] && last_d[WRITE_TAP-1];

  always_comb begin
    if (clip) begin
      finish = valid_d[CLIP_TAP] && last_d[CLIP_TAP];
    end else begin
      finish = stage_write == 3'd4 && valid_d[WRITE_TAP] && last_d[WRITE_TAP];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      count <= 9'd0;
      pass_q <= 2'd0;
      phase_q <= 2'd0;
      stage <= 3'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        issuing <= 1'b1;
        count <= 9'd0;
        pass_q <= pass;
        phase_q <= phase;
        stage <= 3'd0;
      end else begin
        if (issuing) begin
          count <= count + 9'd1;
          if (issue_last) begin
            issuing <= 1'b0;
          end
        end
        if (next_stage) begin
          issuing <= 1'b1;
          count <= 9'd0;
          stage <= stage + 3'd1;
        end
        if (finish) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // A new pass clears the markers that the last one left beyond its own tap,
  // because the clip pass taps deeper than the transforms.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      valid_d <= '0;
      last_d <= '0;
    end else begin
      valid_d <= {valid_d[CLIP_TAP-1:0], issuing};
      last_d <= {last_d[CLIP_TAP-1:0], issuing && issue_last};
    end
  end

  // Write side, one stage behind the issue side at a stage change
  logic write_valid;
  logic write_last;

  assign write_valid = clip ? valid_d[CLIP_TAP] : valid_d[WRITE_TAP];
  assign write_last = clip ? last_d[CLIP_TAP] : last_d[WRITE_TAP];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write <= 3'd0;
      write_count <= 9'd0;
    end else if (start) begin
      stage_write <= 3'd0;
      write_count <= 9'd0;
    end else if (write_valid) begin
      write_count <= write_last ? 9'd0 : write_count + 9'd1;
      if (write_last && stage_write != 3'd4) begin
        stage_write <= stage_write + 3'd1;
      end
    end
  end

  // Datapath clock
  logic datapath_clk;

  ace_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (test_mode),
    .gated_clk   (datapath_clk)
  );

  // Butterfly count along the pipeline, position 0 is the read request
  logic [6:0][8:0] count_d;

  always_ff @(posedge datapath_clk) begin
    count_d <= {count_d[5:0], count};
  end

  // Stage kinds and the slot digit position, on the issue and the write side.
  // Only the inverse pass of phase 0 reads the store. The later ones find the
  // pre-rotated cells in the grid, left there by the forward pass of the phase
  // before, so the phases must run in order with nothing else on the grid
  // in between.
  logic       store_stage;
  logic       last_forward_stage;
  logic       rotate_ahead;
  logic [2:0] digit;
  logic [2:0] digit_write;

  assign store_stage = inverse && stage == 3'd0 && phase_q == 2'd0;
  assign last_forward_stage = forward && stage == 3'd4;
  assign rotate_ahead = last_forward_stage && phase_q != 2'd3;
  assign digit = inverse ? 3'd4 - stage : stage;
  assign digit_write = inverse ? 3'd4 - stage_write : stage_write;

  // Grid banks and store reads

  logic [1:0]      read_rotation;
  logic [3:0]      grid_read;
  logic [3:0][7:0] grid_read_address;

  assign read_rotation = clip ? 2'd0 : digit_sum(count_d[0][7:0]);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      grid_read[b] = valid_d[0] && !store_stage;
      grid_read_address[b] = grid_address(count_d[0][7:0], digit, 2'(b) - read_rotation);
      if (clip) begin
        if (CLIP_LANES == 2) begin
          grid_read[b] = valid_d[0] && (b / 2 == int'(count_d[0][0]));
          grid_read_address[b] = count_d[0][8:1];
        end else begin
          grid_read_address[b] = count_d[0][7:0];
        end
      end
    end
  end

  // The cells for the next phase are read three cycles after the grid read of
  // their butterfly, so they meet the butterfly outputs at the multipliers.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (store_stage) begin
        st_rd_en[b] = valid_d[0];
        st_rd_addr[b] = count_d[0][7:0];
      end else begin
        st_rd_en[b] = valid_d[3] && rotate_ahead && count_d[3][8];
        st_rd_addr[b] = count_d[3][7:0];
      end
    end
  end

  logic [3:0]       grid_write;
  logic [3:0][7:0]  grid_write_address;
  logic [3:0][31:0] grid_write_data;
  logic [3:0][31:0] grid_read_data;
  logic [3:0][31:0] unused_port0_data;
  logic [3:0][31:0] slot_out;
  logic [1:0]       write_rotation;

  always_comb begin
    write_rotation = digit_sum(write_count[7:0]);
    if (clip) begin
      write_rotation = (CLIP_LANES == 2) ? {write_count[0], 1'b0} : 2'd0;
    end
    for (int b = 0; b < 4; b++) begin
      grid_write[b] = write_valid;
      if (forward && stage_write == 3'd4) begin
        grid_write[b] = write_valid && write_count[8] && phase_q != 2'd3;
      end
      grid_write_address[b] = grid_address(write_count[7:0], digit_write, 2'(b) - write_rotation);
      grid_write_data[b] = slot_out[2'(b) - write_rotation];
      if (clip) begin
        if (CLIP_LANES == 2) begin
          grid_write[b] = write_valid && (b / 2 == int'(write_count[0]));
          grid_write_address[b] = write_count[8:1];
        end else begin
          grid_write_address[b] = write_count[7:0];
        end
      end
    end
  end

  ace_sram_256x32 u_grid_bank_0 (
    .clk      (clk),
    .p0_en    (grid_write[0]),
    .p0_we    (1'b1),
    .p0_addr  (grid_write_address[0]),
    .p0_wdata (grid_write_data[0]),
    .p0_rdata (unused_port0_data[0]),
    .p1_en    (grid_read[0]),
    .p1_addr  (grid_read_address[0]),
    .p1_rdata (grid_read_data[0])
  );

  ace_sram_256x32 u_grid_bank_1 (
    .clk      (clk),
    .p0_en    (grid_write[1]),
    .p0_we    (1'b1),
    .p0_addr  (grid_write_address[1]),
    .p0_wdata (grid_write_data[1]),
    .p0_rdata (unused_port0_data[1]),
    .p1_en    (grid_read[1]),
    .p1_addr  (grid_read_address[1]),
    .p1_rdata (grid_read_data[1])
  );

  ace_sram_256x32 u_grid_bank_2 (
    .clk      (clk),
    .p0_en    (grid_write[2]),
    .p0_we    (1'b1),
    .p0_addr  (grid_write_address[2]),
    .p0_wdata (grid_write_data[2]),
    .p0_rdata (unused_port0_data[2]),
    .p1_en    (grid_read[2]),
    .p1_addr  (grid_read_address[2]),
    .p1_rdata (grid_read_data[2])
  );

  ace_sram_256x32 u_grid_bank_3 (
    .clk      (clk),
    .p0_en    (grid_write[3]),
    .p0_we    (1'b1),
    .p0_addr  (grid_write_address[3]),
    .p0_wdata (grid_write_data[3]),
    .p0_rdata (unused_port0_data[3]),
    .p1_en    (grid_read[3]),
    .p1_addr  (grid_read_address[3]),
    .p1_rdata (grid_read_data[3])
  );

  // Slot order, and in the first inverse stage the store cells, zero for the
  // unused bins. The rotation is worked out a cycle early because its select
  // fans out wide.

  logic [1:0]       slot_rotation;
  logic [3:0][15:0] x_real;
  logic [3:0][15:0] x_imag;

  always_ff @(posedge datapath_clk) begin
    if (clip) begin
      slot_rotation <= (CLIP_LANES == 2) ? {count_d[2][0], 1'b0} : 2'd0;
    end else begin
      slot_rotation <= digit_sum(count_d[2][7:0]);
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int m = 0; m < 4; m++) begin
      if (store_stage) begin
        x_real[m] <= 16'(signed'(st_rd_data[m][13:0]));
        x_imag[m] <= 16'(signed'(st_rd_data[m][27:14]));
        if ({2'(m), count_d[3][7:0]} >= 10'd427 && {2'(m), count_d[3][7:0]} <= 10'd597) begin
          x_real[m] <= 16'd0;
          x_imag[m] <= 16'd0;
        end
      end else begin
        x_real[m] <= grid_read_data[2'(m) + slot_rotation][15:0];
        x_imag[m] <= grid_read_data[2'(m) + slot_rotation][31:16];
      end
    end
  end

  // Butterfly. The forward direction swaps outputs 1 and 3.

  logic [3:0][17:0] spread_real;
  logic [3:0][17:0] spread_imag;

  // The sums and differences of the slot pairs are registered before the
  // second adds.
  logic signed [17:0] sum_02_real;
  logic signed [17:0] sum_02_imag;
  logic signed [17:0] sum_13_real;
  logic signed [17:0] sum_13_imag;
  logic signed [17:0] diff_02_real;
  logic signed [17:0] diff_02_imag;
  logic signed [17:0] diff_13_real;
  logic signed [17:0] diff_13_imag;

  always_ff @(posedge datapath_clk) begin
    sum_02_real <= 18'(signed'(x_real[0])) + 18'(signed'(x_real[2]));
    sum_02_imag <= 18'(signed'(x_imag[0])) + 18'(signed'(x_imag[2]));
    sum_13_real <= 18'(signed'(x_real[1])) + 18'(signed'(x_real[3]));
    sum_13_imag <= 18'(signed'(x_imag[1])) + 18'(signed'(x_imag[3]));
    diff_02_real <= 18'(signed'(x_real[0])) - 18'(signed'(x_real[2]));
    diff_02_imag <= 18'(signed'(x_imag[0])) - 18'(signed'(x_imag[2]));
    diff_13_real <= 18'(signed'(x_real[1])) - 18'(signed'(x_real[3]));
    diff_13_imag <= 18'(signed'(x_imag[1])) - 18'(signed'(x_imag[3]));
  end

  always_comb begin
    spread_real[0] = sum_02_real + sum_13_real;
    spread_imag[0] = sum_02_imag + sum_13_imag;
    spread_real[2] = sum_02_real - sum_13_real;
    spread_imag[2] = sum_02_imag - sum_13_imag;
    spread_real[1] = diff_02_real - diff_13_imag;
    spread_imag[1] = diff_02_imag + diff_13_real;
    spread_real[3] = diff_02_real + diff_13_imag;
    spread_imag[3] = diff_02_imag - diff_13_real;
    if (forward) begin
      spread_real[1] = diff_02_real + diff_13_imag;
      spread_imag[1] = diff_02_imag - diff_13_real;
      spread_real[3] = diff_02_real - diff_13_imag;
      spread_imag[3] = diff_02_imag + diff_13_real;
    end
  end

  logic [3:0][17:0] butterfly_real;
  logic [3:0][17:0] butterfly_imag;

  always_ff @(posedge datapath_clk) begin
    butterfly_real <= spread_real;
    butterfly_imag <= spread_imag;
  end

  // Halved outputs, sat16(floor((u + 1) / 2))
  function automatic logic [15:0] halve(logic [17:0] value);
    logic signed [18:0] rounded;
    rounded = (19'(signed'(value)) + 19'sd1) >>> 1;
    if (rounded > 19'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -19'sd32768) begin
      return 16'h8000;
    end
    return 16'(rounded);
  endfunction

  logic [3:0][15:0] half_real;
  logic [3:0][15:0] half_imag;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      half_real[q] = halve(butterfly_real[q]);
      half_imag[q] = halve(butterfly_imag[q]);
    end
  end

  // Twiddle indices per slot. The inverse stages take tw(4 * q * j * 4^s).
  // A forward stage s takes the twiddle of the location it writes in stage
  // s + 1, tw(-m * j * 1024 / L) with that stage's slot m, position j and
  // span L. Forward stage 4 takes the pre-rotation tw(k * p) of the next phase.
  // The products are registered a cycle before they are shifted into place.

  logic [3:0][9:0] index_product;
  logic [3:0][9:0] index_product_q;
  logic [3:0][9:0] output_index;
  logic [3:0][9:0] output_index_q;
  logic            conjugate_q;

  always_comb begin
    logic [7:0] c;
    logic [7:0] j;
    logic [1:0] m;
    c = count_d[2][7:0];
    j = 8'd0;
    m = 2'd0;
    for (int q = 0; q < 4; q++) begin
      index_product[q] = 10'd0;
      if (inverse) begin
        j = c & ((8'd1 << (2 * (3'd4 - stage))) - 8'd1);
        index_product[q] = 10'(q) * 10'(j);
      end else if (forward && stage != 3'd4) begin
        m = c[2*stage +: 2];
        j = 8'(q << (2 * stage)) | (c & ((8'd1 << (2 * stage)) - 8'd1));
        index_product[q] = 10'(m) * 10'(j);
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      output_index[q] = 10'd0;
      if (inverse) begin
        output_index[q] = index_product_q[q] << (2 * stage);
      end else if (forward && stage != 3'd4) begin
        output_index[q] = index_product_q[q] << (2 * (3'd3 - stage));
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    index_product_q <= index_product;
    output_index_q <= output_index;
    conjugate_q <= forward;
  end

  logic [3:0][15:0] output_cosine;
  logic [3:0][15:0] output_sine;
  logic [3:0][15:0] rotation_cosine;
  logic [3:0][15:0] rotation_sine;

  for (genvar q = 0; q < 4; q++) begin : g_twiddle
    ace_twiddle #(
      .COARSE (1'b1)
    ) u_output_twiddle (
      .clk       (datapath_clk),
      .index     (output_index_q[q]),
      .conjugate (conjugate_q),
      .zero      (1'b0),
      .cosine    (output_cosine[q]),
      .sine      (output_sine[q])
    );
  end

  ace_phase_twiddle u_phase_twiddle (
    .clk      (datapath_clk),
    .position (count_d[4][7:0]),
    .phase    (phase_q + 2'd1),
    .cosine   (rotation_cosine),
    .sine     (rotation_sine)
  );

  // Clipper lanes and the delayed samples for the noise products

  logic [CLIP_LANES-1:0][31:0]      clip_sample;
  logic [CLIP_LANES-1:0][16:0]      clip_factor;
  logic [8:0][CLIP_LANES-1:0][31:0] sample_delay;
  logic [CLIP_LANES-1:0][31:0]      slot_sample;

  always_comb begin
    for (int l = 0; l < CLIP_LANES; l++) begin
      if (CLIP_LANES == 2) begin
        clip_sample[l] = grid_read_data[2'(l) + {count_d[3][0], 1'b0}];
      end else begin
        clip_sample[l] = grid_read_data[l];
      end
      slot_sample[l] = {x_imag[l], x_real[l]};
    end
  end

  ace_clipper #(
    .LANES (CLIP_LANES)
  ) u_clipper (
    .clk        (datapath_clk),
    .load_level (start && pass == PASS_CLIP),
    .level      (clip_level),
    .sample     (clip_sample),
    .factor     (clip_factor)
  );

  always_ff @(posedge datapath_clk) begin
    sample_delay <= {sample_delay[7:0], slot_sample};
  end

  // Output multiplier operands: the butterfly outputs for the inverse stages,
  // 2y for the halved forward outputs y because tmul(2y, w, 15) equals
  // tmul(y, w, 14), 2x for the next phase's cells, and (d, 0) against the
  // sample (I, Q) for the clip noise.

  logic [3:0][17:0] operand_real;
  logic [3:0][17:0] operand_imag;
  logic [3:0][15:0] weight_real;
  logic [3:0][15:0] weight_imag;

  always_ff @(posedge datapath_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (clip) begin
        operand_real[q] <= 18'd0;
        operand_imag[q] <= 18'd0;
        weight_real[q] <= 16'd0;
        weight_imag[q] <= 16'd0;
        if (q < CLIP_LANES) begin
          operand_real[q] <= 18'(signed'(clip_factor[q]));
          weight_real[q] <= sample_delay[8][q][15:0];
          weight_imag[q] <= sample_delay[8][q][31:16];
        end
      end else if (inverse) begin
        operand_real[q] <= butterfly_real[q];
        operand_imag[q] <= butterfly_imag[q];
        weight_real[q] <= output_cosine[q];
        weight_imag[q] <= output_sine[q];
      end else if (stage != 3'd4) begin
        operand_real[q] <= {half_real[q][15], half_real[q], 1'b0};
        operand_imag[q] <= {half_imag[q][15], half_imag[q], 1'b0};
        weight_real[q] <= output_cosine[q];
        weight_imag[q] <= output_sine[q];
      end else begin
        operand_real[q] <= {{3{st_rd_data[q][13]}}, st_rd_data[q][13:0], 1'b0};
        operand_imag[q] <= {{3{st_rd_data[q][27]}}, st_rd_data[q][27:14], 1'b0};
        weight_real[q] <= rotation_cosine[q];
        weight_imag[q] <= rotation_sine[q];
      end
    end
  end

  // Output multipliers

  for (genvar q = 0; q < 4; q++) begin : g_output_multiplier
    logic [15:0] product_real;
    logic [15:0] product_imag;

    ace_cmul #(
      .WA (18),
      .WB (16),
      .S  (15)
    ) u_cmul (
      .clk (datapath_clk),
      .ar  (operand_real[q]),
      .ai  (operand_imag[q]),
      .wr  (weight_real[q]),
      .wi  (weight_imag[q]),
      .yr  (product_real),
      .yi  (product_imag)
    );

    assign slot_out[q] = {product_imag, product_real};
  end

  // Forward stage 4 stream, bins b and b + 512 in natural order

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_valid <= 1'b0;
    end else begin
      fwd_valid <= valid_d[6] && last_forward_stage;
    end
  end

  always_ff @(posedge datapath_clk) begin
    fwd_bin <= count_d[6];
    if (count_d[6][8]) begin
      fwd_data[0] <= {half_imag[1], half_real[1]};
      fwd_data[1] <= {half_imag[3], half_real[3]};
    end else begin
      fwd_data[0] <= {half_imag[0], half_real[0]};
      fwd_data[1] <= {half_imag[2], half_real[2]};
    end
  end

endmodule

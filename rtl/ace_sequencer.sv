// Symbol control. At a symbol's last cell we copy the settings and start that
// half's deadline counter, then run the configured iterations: four phases of
// inverse, clip and forward pass with the projector, then the divide and the
// update. The deadline counters tell the output when to start reading and when
// the first cell is due, and the core events leave as two-cycle pulses so that
// exactly one register-domain edge sees each.
module ace_sequencer (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  input  logic [1:0]          iterations_setting,
  input  logic [14:0]         clip_level_setting,
  input  logic [12:0]         ext_limit_setting,
  input  logic [15:0]         step_cap_setting,

  input  logic                symbol_accept,
  input  logic                symbol_half,
  input  logic                framing_error,
  output logic                engine_busy,
  output logic                process_half,

  output logic [1:0]          due,
  output logic [1:0]          deadline,
  input  logic                late,

  output logic                engine_start,
  output logic [1:0]          engine_pass,
  output logic [1:0]          phase,
  output logic [14:0]         clip_level,
  input  logic                engine_done,

  output logic                projector_start,
  output logic [12:0]         ext_limit,
  input  logic                projector_done,
  input  logic signed [47:0]  sum_n,
  input  logic signed [47:0]  sum_d,

  output logic                acc_rd_en,
  output logic [8:0]          acc_rd_addr,
  input  logic [1:0][31:0]    acc_rd_data,
  output logic [3:0]          st_rd_en,
  output logic [3:0][7:0]     st_rd_addr,
  input  logic [3:0][31:0]    st_rd_data,
  output logic [3:0]          st_wr_req,
  output logic [3:0][7:0]     st_wr_addr,
  output logic [3:0][31:0]    st_wr_data,
  input  logic [3:0]          st_wr_gnt,

  output logic                framing_event,
  output logic                late_event,
  output logic                symbol_event,
  output logic                step_event,
  output logic [15:0]         step_value
);

  localparam int LATENCY = 45000;

  // The output shows its first cell eight cycles after it sees due
  localparam int OUTPUT_LEAD = 8;

  localparam logic [15:0] DUE_COUNT      = 16'(LATENCY - OUTPUT_LEAD - 1);
  localparam logic [15:0] DEADLINE_COUNT = 16'(LATENCY - 1);

  localparam logic [1:0] PASS_INVERSE = 2'd0;
  localparam logic [1:0] PASS_CLIP    = 2'd1;
  localparam logic [1:0] PASS_FORWARD = 2'd2;

  // Store writes land two cycles after their grant or take, so we wait before
  // the first read of an iteration
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    INVERSE,
    CLIP,
    FORWARD,
    DIVIDE,
    UPDATE
  } state_t;

  state_t       state;
  logic [2:0]   settle_count;
  logic [1:0]   iterations;
  logic [1:0]   iteration;
  logic [15:0]  step_cap;
  logic [14:0]  clip_level_shadow;
  logic [12:0]  ext_limit_shadow;
  logic [15:0]  step_cap_shadow;
  logic         accept_delayed;
  logic         engine_finished;
  logic         projector_finished;
  logic         divider_start;
  logic         divider_done;
  logic [15:0]  step;
  logic         update_start;
  logic         update_done;
  logic [1:0]   armed;
  logic [15:0]  age [2];
  logic         framing_first;
  logic         late_first;
  logic         symbol_first;
  logic         step_first;

  // settings copy at the last cell
  always_ff @(posedge clk) begin
    if (rst) begin
      iterations   <= 2'd0;
      process_half <= 1'b0;
    end else if (symbol_accept) begin
      iterations   <= iterations_setting;
      process_half <= symbol_half;
    end
  end

  // The levels reach the clipper, projector and divider only after the
  // settle cycles, so we copy them one cycle late from a shadow of the
  // previous cycle. That keeps the path from the input handshake short.
  always_ff @(posedge clk) begin
    clip_level_shadow <= clip_level_setting;
    ext_limit_shadow  <= ext_limit_setting;
    step_cap_shadow   <= step_cap_setting;
  end

  always_ff @(posedge clk) begin
    if (rst)
      accept_delayed <= 1'b0;
    else
      accept_delayed <= symbol_accept;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clip_level <= 15'd0;
      ext_limit  <= 13'd0;
      step_cap   <= 16'd0;
    end else if (accept_delayed) begin
      clip_level <= clip_level_shadow;
      ext_limit  <= ext_limit_shadow;
      step_cap   <= step_cap_shadow;
    end
  end

  // deadline counters, one per half
  // A counter starts one cycle after the last cell, at the age of two, which
  // keeps the input handshake off its enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed    <= 2'b00;
      age[0]   <= 16'd0;
      age[1]   <= 16'd0;
      due      <= 2'b00;
      deadline <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        due[h]      <= armed[h] & (age[h] == DUE_COUNT);
        deadline[h] <= armed[h] & (age[h] == DEADLINE_COUNT);
        if (armed[h])
          age[h] <= age[h] + 16'd1;
        if (armed[h] && age[h] == DEADLINE_COUNT)
          armed[h] <= 1'b0;
        if (accept_delayed && process_half == h[0]) begin
          armed[h] <= 1'b1;
          age[h]   <= 16'd2;
        end
      end
    end
  end

  // pass schedule
  assign engine_busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      state              <= IDLE;
      settle_count       <= 3'd0;
      iteration          <= 2'd0;
      phase              <= 2'd0;
      engine_start       <= 1'b0;
      engine_pass        <= PASS_INVERSE;
      projector_start    <= 1'b0;
      divider_start      <= 1'b0;
      update_start       <= 1'b0;
      engine_finished    <= 1'b0;
      projector_finished <= 1'b0;
    end else begin
      engine_start    <= 1'b0;
      projector_start <= 1'b0;
      divider_start   <= 1'b0;
      update_start    <= 1'b0;

      case (state)
        IDLE: begin
          iteration <= 2'd0;
          phase     <= 2'd0;
          if (symbol_accept && iterations_setting != 2'd0) begin
            state        <= SETTLE;
            settle_count <= SETTLE_CYCLES;
          end
        end

        SETTLE: begin
          settle_count <= settle_count - 3'd1;
          if (settle_count == 3'd0) begin
            state        <= INVERSE;
            engine_start <= 1'b1;
            engine_pass  <= PASS_INVERSE;
          end
        end

        INVERSE: begin
          if (engine_done) begin
            state        <= CLIP;
            engine_start <= 1'b1;
            engine_pass  <= PASS_CLIP;
          end
        end

        CLIP: begin
          if (engine_done) begin
            state              <= FORWARD;
            engine_start       <= 1'b1;
            engine_pass        <= PASS_FORWARD;
            projector_start    <= 1'b1;
            engine_finished    <= 1'b0;
            projector_finished <= 1'b0;
          end
        end

        FORWARD: begin
          if (engine_done)
            engine_finished <= 1'b1;
          if (projector_done)
            projector_finished <= 1'b1;
          if ((engine_finished || engine_done) && (projector_finished || projector_done)) begin
            if (phase == 2'd3) begin
              state         <= DIVIDE;
              divider_start <= 1'b1;
            end else begin
              state        <= INVERSE;
              phase        <= phase + 2'd1;
              engine_start <= 1'b1;
              engine_pass  <= PASS_INVERSE;
            end
          end
        end

        DIVIDE: begin
          if (divider_done) begin
            state        <= UPDATE;
            update_start <= 1'b1;
          end
        end

        UPDATE: begin
          if (update_done) begin
            if (iteration + 2'd1 == iterations) begin
              state <= IDLE;
            end else begin
              state        <= SETTLE;
              settle_count <= SETTLE_CYCLES;
              iteration    <= iteration + 2'd1;
              phase        <= 2'd0;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // step
  ace_divider u_divider (
    .clk    (clk),
    .rst    (rst),
    .start  (divider_start),
    .num    (sum_n),
    .den    (sum_d),
    .cap    (step_cap),
    .done   (divider_done),
    .step   (step)
  );

  // update pass
  ace_update u_update (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .start        (update_start),
    .step         (step),
    .ext_limit    (ext_limit),
    .done         (update_done),
    .acc_rd_en    (acc_rd_en),
    .acc_rd_addr  (acc_rd_addr),
    .acc_rd_data  (acc_rd_data),
    .st_rd_en     (st_rd_en),
    .st_rd_addr   (st_rd_addr),
    .st_rd_data   (st_rd_data),
    .st_wr_req    (st_wr_req),
    .st_wr_addr   (st_wr_addr),
    .st_wr_data   (st_wr_data),
    .st_wr_gnt    (st_wr_gnt)
  );

  // Events are held for two core cycles, so one axil_clk edge sees each
  always_ff @(posedge clk) begin
    if (rst) begin
      framing_first <= 1'b0;
      late_first    <= 1'b0;
      symbol_first  <= 1'b0;
      step_first    <= 1'b0;
      framing_event <= 1'b0;
      late_event    <= 1'b0;
      symbol_event  <= 1'b0;
      step_event    <= 1'b0;
      step_value    <= 16'd0;
    end else begin
      framing_first <= framing_error;
      late_first    <= late;
      symbol_first  <= symbol_accept;
      step_first    <= divider_done;
      framing_event <= framing_error | framing_first;
      late_event    <= late | late_first;
      symbol_event  <= symbol_accept | symbol_first;
      step_event    <= divider_done | step_first;
      if (divider_done)
        step_value <= step;
    end
  end

endmodule

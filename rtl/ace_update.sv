// Update pass. We visit bins k and k + 512 together, read both cells from the
// store and both projected corrections from the accumulator, add the step
// times the correction, limit outer components and write the data cells back.
// Each store bank has its own small write queue, and a visit is only issued
// when both of its banks have a free slot for the result, so refused writes
// wait in the queue and nothing is lost whatever the grant pattern.
module ace_update (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,
  input  logic              start,
  input  logic [15:0]       step,
  input  logic [12:0]       ext_limit,
  output logic              done,
  output logic              acc_rd_en,
  output logic [8:0]        acc_rd_addr,
  input  logic [1:0][31:0]  acc_rd_data,
  output logic [3:0]        st_rd_en,
  output logic [3:0][7:0]   st_rd_addr,
  input  logic [3:0][31:0]  st_rd_data,
  output logic [3:0]        st_wr_req,
  output logic [3:0][7:0]   st_wr_addr,
  output logic [3:0][31:0]  st_wr_data,
  input  logic [3:0]        st_wr_gnt
);

  // Stages, counted in cycles after the read request
  localparam int PRODUCT_LATENCY = 3;
  localparam int ARRIVED = 3;
  localparam int RESULT = ARRIVED + 1 + PRODUCT_LATENCY;
  localparam int SELECT = RESULT + 1;
  localparam int DEPTH = 6;

  // Visit order
  // We alternate between the bank pairs 0/2 and 1/3 on every visit, so each
  // bank sees a read every other cycle and six slots cover the round trip
  // from read to granted write.
  logic       busy;
  logic [9:0] visit;
  logic [8:0] bin;
  logic       issue;
  logic [1:0] lower_bank;
  logic [1:0] upper_bank;
  logic [3:0] outstanding [4];
  logic       datapath_clk;

  assign bin = {visit[0], visit[8:1]};
  assign lower_bank = {1'b0, bin[8]};
  assign upper_bank = {1'b1, bin[8]};
  assign issue = busy && !visit[9] && outstanding[lower_bank] < 4'(DEPTH) && outstanding[upper_bank] < 4'(DEPTH);

  assign acc_rd_en = issue;
  assign acc_rd_addr = bin;

  always_comb begin
    st_rd_en = 4'b0000;
    st_rd_en[lower_bank] = issue;
    st_rd_en[upper_bank] = issue;
    for (int b = 0; b < 4; b++) begin
      st_rd_addr[b] = bin[7:0];
    end
  end

  ace_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || start),
    .test_enable (test_mode),
    .gated_clk   (datapath_clk)
  );

  // Read tracking
  logic [SELECT:1] in_flight;
  logic [8:0]      flight_bin [1:SELECT];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[SELECT-1:1], issue};
    end
  end

  always_ff @(posedge datapath_clk) begin
    flight_bin[1] <= bin;
    for (int s = 2; s <= SELECT; s++) begin
      flight_bin[s] <= flight_bin[s-1];
    end
  end

  // Cells and corrections
  logic [31:0]        stored [2];
  logic signed [13:0] component [ARRIVED+1:RESULT][2][2];
  logic [3:0]         code [ARRIVED+1:SELECT][2];
  logic               data_bin [ARRIVED+1:SELECT][2];
  logic               outer [ARRIVED+1:SELECT][2][2];
  logic signed [22:0] increment [2][2];

  assign stored[0] = st_rd_data[{1'b0, flight_bin[ARRIVED][8]}];
  assign stored[1] = st_rd_data[{1'b1, flight_bin[ARRIVED][8]}];

  // The corrections come from the accumulator in the far macro row, so they
  // get a register before the multiplier tree.
  logic [31:0] correction [2];

  always_ff @(posedge datapath_clk) begin
    correction[0] <= acc_rd_data[0];
    correction[1] <= acc_rd_data[1];
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar c = 0; c < 2; c++) begin : g_component
      ace_tmul #(.WA(17), .WB(16), .S(10), .WR(23), .LATENCY(PRODUCT_LATENCY)) u_increment (
        .clk (datapath_clk),
        .a   ({1'b0, step}),
        .b   (correction[l][16*c +: 16]),
        .p   (increment[l][c])
      );
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int l = 0; l < 2; l++) begin
      code[ARRIVED+1][l] <= stored[l][31:28];
      for (int c = 0; c < 2; c++) begin
        component[ARRIVED+1][l][c] <= stored[l][14*c +: 14];
        outer[ARRIVED+1][l][c] <= stored[l][31:28] == 4'd12 || stored[l][28 + c];
      end
    end
    data_bin[ARRIVED+1][0] <= (stored[0][31:28] <= 4'd12) && (flight_bin[ARRIVED] <= 9'd426);
    data_bin[ARRIVED+1][1] <= (stored[1][31:28] <= 4'd12) && (flight_bin[ARRIVED] >= 9'd86);

    for (int s = ARRIVED + 2; s <= RESULT; s++) begin
      component[s] <= component[s-1];
    end
    for (int s = ARRIVED + 2; s <= SELECT; s++) begin
      code[s] <= code[s-1];
      data_bin[s] <= data_bin[s-1];
      outer[s] <= outer[s-1];
    end
  end

  // Outer bound, max(L, |x|), one cycle ahead of the increment, and the
  // component less the bound and one, and plus the bound, for the two bound
  // tests.
  logic [13:0]        bound_early [2][2];
  logic [13:0]        bound [2][2];
  logic signed [23:0] part_above [2][2];
  logic signed [23:0] part_below [2][2];

  always_ff @(posedge datapath_clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < 2; c++) begin
        logic [13:0] magnitude;
        magnitude = component[RESULT-2][l][c][13] ? 14'd0 - component[RESULT-2][l][c] : component[RESULT-2][l][c];
        bound_early[l][c] <= magnitude > 14'(ext_limit) ? magnitude : 14'(ext_limit);
        bound[l][c] <= bound_early[l][c];
        part_above[l][c] <= 24'(component[RESULT-1][l][c]) - 24'($signed({1'b0, bound_early[l][c]})) - 24'sd1;
        part_below[l][c] <= 24'(component[RESULT-1][l][c]) + 24'($signed({1'b0, bound_early[l][c]}));
      end
    end
  end

  // New component values. The sum and the signs of the two bound tests are
  // registered, and the limits are applied in the cycle after.
  logic signed [23:0] value_q [2][2];
  logic               above_q [2][2];
  logic               below_q [2][2];
  logic [13:0]        bound_q [2][2];

  always_ff @(posedge datapath_clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < 2; c++) begin
        logic signed [23:0] above;
        logic signed [23:0] below;
        value_q[l][c] <= 24'(component[RESULT][l][c]) + 24'(increment[l][c]);
        above = part_above[l][c] + 24'(increment[l][c]);
        below = part_below[l][c] + 24'(increment[l][c]);
        above_q[l][c] <= above[23];
        below_q[l][c] <= below[23];
        bound_q[l][c] <= bound[l][c];
      end
    end
  end

  logic [31:0] written [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      written[l][31:28] = code[SELECT][l];
      for (int c = 0; c < 2; c++) begin
        logic signed [13:0] saturated;
        if (value_q[l][c] > 24'sd8191) begin
          saturated = 14'sd8191;
        end else if (value_q[l][c] < -24'sd8192) begin
          saturated = -14'sd8192;
        end else begin
          saturated = value_q[l][c][13:0];
        end
        if (outer[SELECT][l][c] && !above_q[l][c]) begin
          written[l][14*c +: 14] = bound_q[l][c][13] ? 14'sd8191 : bound_q[l][c];
        end else if (outer[SELECT][l][c] && below_q[l][c]) begin
          written[l][14*c +: 14] = 14'd0 - bound_q[l][c];
        end else begin
          written[l][14*c +: 14] = saturated;
        end
      end
    end
  end

  // Write queues
  logic [1:0]  result_bank [2];
  logic [3:0]  push;
  logic [3:0]  drop;
  logic [3:0]  pop;
  logic [39:0] entry [4][DEPTH];
  logic [2:0]  head [4];
  logic [2:0]  tail [4];
  logic [3:0]  fill [4];

  assign result_bank[0] = {1'b0, flight_bin[SELECT][8]};
  assign result_bank[1] = {1'b1, flight_bin[SELECT][8]};

  always_comb begin
    push = 4'b0000;
    drop = 4'b0000;
    push[result_bank[0]] = in_flight[SELECT] && data_bin[SELECT][0];
    push[result_bank[1]] = in_flight[SELECT] && data_bin[SELECT][1];
    drop[result_bank[0]] = in_flight[SELECT] && !data_bin[SELECT][0];
    drop[result_bank[1]] = in_flight[SELECT] && !data_bin[SELECT][1];
    for (int b = 0; b < 4; b++) begin
      st_wr_req[b] = fill[b] != 4'd0;
      pop[b] = st_wr_req[b] && st_wr_gnt[b];
      {st_wr_addr[b], st_wr_data[b]} = entry[b][head[b]];
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (push[b]) begin
        entry[b][tail[b]] <= {flight_bin[SELECT][7:0], written[b[1]]};
      end
    end
  end

  // Credits count every read that still owes its bank a slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      visit <= 10'd0;
      done <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        head[b] <= 3'd0;
        tail[b] <= 3'd0;
        fill[b] <= 4'd0;
        outstanding[b] <= 4'd0;
      end
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        visit <= 10'd0;
      end else if (issue) begin
        visit <= visit + 10'd1;
      end
      if (busy && visit[9] && outstanding[0] == 4'd0 && outstanding[1] == 4'd0
          && outstanding[2] == 4'd0 && outstanding[3] == 4'd0) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      for (int b = 0; b < 4; b++) begin
        logic claimed;
        claimed = issue && (b[1:0] == lower_bank || b[1:0] == upper_bank);
        outstanding[b] <= outstanding[b] + 4'(claimed) - 4'(pop[b]) - 4'(drop[b]);
        fill[b] <= fill[b] + 4'(push[b]) - 4'(pop[b]);
        if (push[b]) begin
          tail[b] <= (tail[b] == 3'(DEPTH - 1)) ? 3'd0 : tail[b] + 3'd1;
        end
        if (pop[b]) begin
          head[b] <= (head[b] == 3'(DEPTH - 1)) ? 3'd0 : head[b] + 3'd1;
        end
      end
    end
  end

endmodule

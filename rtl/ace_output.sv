// Output side of the symbol store. Once a half is due, its cells are read
// through store port 0 in carrier order into a small queue, which holds enough
// credits to cover the read latency, so back-pressure never loses a cell. The
// half is freed once its last carrier is read. A symbol whose first cell is
// not on the stream at its deadline raises the late flag.
module ace_output #(
  parameter int READ_LATENCY = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic [1:0]  due,
  input  logic [1:0]  deadline,

  output logic        st_rd_en,
  output logic [1:0]  st_rd_bank,
  output logic [8:0]  st_rd_addr,
  input  logic [31:0] st_rd_data,

  output logic [1:0]  half_release,
  output logic        late,

  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 8;

  localparam logic [9:0] FIRST_BIN = 10'd598;
  localparam logic [9:0] LAST_BIN  = 10'd426;

  typedef struct packed {
    logic        half;
    logic        first;
    logic        last;
    logic [3:0]  tuser;
    logic [31:0] tdata;
  } entry_t;

  logic [1:0]                pending;
  logic                      out_half;
  logic                      reading;
  logic                      begin_symbol;
  logic [9:0]                bin;
  logic [3:0]                credits;
  logic                      issue;
  logic                      issue_last;
  logic [READ_LATENCY-1:0]   flight_valid;
  logic [READ_LATENCY-1:0]   flight_first;
  logic [READ_LATENCY-1:0]   flight_last;
  logic [READ_LATENCY-1:0]   flight_half;
  logic                      push;
  logic                      pop;
  logic                      queue_valid;
  logic [2:0]                write_pointer;
  logic [2:0]                read_pointer;
  logic [3:0]                count;
  entry_t                    queue [DEPTH];
  entry_t                    head;
  entry_t                    incoming;
  logic                      gated_clk;
  logic [13:0]               cell_i;
  logic [13:0]               cell_q;
  logic [3:0]                code;

  // read issue
  assign begin_symbol = ~reading & pending[out_half];
  assign issue        = (reading | begin_symbol) & (credits != 4'd0);
  assign issue_last   = issue & (bin == LAST_BIN);

  assign st_rd_en   = issue;
  assign st_rd_bank = bin[9:8];
  assign st_rd_addr = {out_half, bin[7:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      pending      <= 2'b00;
      out_half     <= 1'b0;
      reading      <= 1'b0;
      bin          <= FIRST_BIN;
      half_release <= 2'b00;
    end else begin
      pending      <= pending | due;
      half_release <= 2'b00;
      if (begin_symbol) begin
        reading           <= 1'b1;
        pending[out_half] <= 1'b0;
      end
      if (issue)
        bin <= bin + 10'd1;
      if (issue_last) begin
        reading                <= 1'b0;
        bin                    <= FIRST_BIN;
        out_half               <= ~out_half;
        half_release[out_half] <= 1'b1;
      end
    end
  end

  // credits cover the queue and the reads in flight
  always_ff @(posedge clk) begin
    if (rst)
      credits <= 4'(DEPTH);
    else
      credits <= credits - {3'd0, issue} + {3'd0, pop};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= '0;
      flight_first <= '0;
      flight_last  <= '0;
      flight_half  <= '0;
    end else begin
      flight_valid <= {flight_valid[READ_LATENCY-2:0], issue};
      flight_first <= {flight_first[READ_LATENCY-2:0], issue & (bin == FIRST_BIN)};
      flight_last  <= {flight_last[READ_LATENCY-2:0], issue_last};
      flight_half  <= {flight_half[READ_LATENCY-2:0], out_half};
    end
  end

  // stream word and tuser from the store word
  assign cell_i = st_rd_data[13:0];
  assign cell_q = st_rd_data[27:14];
  assign code   = st_rd_data[31:28];

  always_comb begin
    incoming.first = flight_first[READ_LATENCY-1];
    incoming.last  = flight_last[READ_LATENCY-1];
    incoming.half  = flight_half[READ_LATENCY-1];
    incoming.tdata = {{2{cell_q[13]}}, cell_q, {2{cell_i[13]}}, cell_i};
    if (code < 4'd12)
      incoming.tuser = {code[3:2] + 2'd1, 2'd0};
    else
      incoming.tuser = {2'd0, code[1:0]};
  end

  // queue
  assign push = flight_valid[READ_LATENCY-1];
  assign pop  = queue_valid & (~m_axis_tvalid | m_axis_tready);

  ace_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    queue[write_pointer] <= incoming;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  assign queue_valid = count != 4'd0;

  // The stream ports come straight from registers, because the port budget
  // leaves no time for the queue's read mux and the wire to the edge.
  always_ff @(posedge clk) begin
    if (rst)
      m_axis_tvalid <= 1'b0;
    else if (pop)
      m_axis_tvalid <= 1'b1;
    else if (m_axis_tready)
      m_axis_tvalid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      head <= '0;
    else if (pop)
      head <= queue[read_pointer];
  end

  assign m_axis_tdata = head.tdata;
  assign m_axis_tuser = head.tuser;
  assign m_axis_tlast = head.last;

  // late check at the deadline
  always_ff @(posedge clk) begin
    if (rst)
      late <= 1'b0;
    else
      late <= deadline[head.half] & ~(m_axis_tvalid & head.first)
            | deadline[~head.half];
  end

endmodule

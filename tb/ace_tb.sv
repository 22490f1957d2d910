// Top-level testbench of the ACE block, checked against the reference model's vectors

module ace_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Block figures
  localparam int CELLS = 853;
  localparam longint LATENCY = 45000;
  localparam longint SYMBOL_PERIOD = 46820;

  // Vector store
  localparam int MAX_CASES = 4;
  localparam int MAX_SYMBOLS = 512;
  localparam int MAX_IN_WORDS = 262144;
  localparam int MAX_OUT_WORDS = 262144;
  localparam int MAX_ACCEPTED = 1024;

  // An event reaches the registers a few core cycles after the cell that caused it, so a
  // read or a reset this close to an event may or may not see it. We allow that window.
  localparam longint EVENT_WINDOW = 24;
  localparam longint LATE_START_LIMIT = 16;
  localparam longint FOREVER = 64'sh1000_0000_0000_0000;

  // A step register update needs at least one whole iteration after the last cell.
  localparam longint FIRST_STEP_MIN = 5000;

  // Register map
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_CLIP_LEVEL = 8'h04;
  localparam logic [7:0] REG_EXT_LIMIT = 8'h08;
  localparam logic [7:0] REG_STEP_CAP = 8'h0C;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_SYMBOLS = 8'h14;
  localparam logic [7:0] REG_LAST_STEP = 8'h18;
  localparam logic [7:0] REG_INFO = 8'h1C;

  localparam logic [1:0] RESET_CONTROL = 2'd3;
  localparam logic [14:0] RESET_CLIP_LEVEL = 15'd7400;
  localparam logic [12:0] RESET_EXT_LIMIT = 13'd5734;
  localparam logic [15:0] RESET_STEP_CAP = 16'd16384;

  // Entry states
  localparam int WAITING = 0;
  localparam int SENDING = 1;
  localparam int DONE = 2;
  localparam int ABANDONED = 3;

  // Output ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_BURSTS = 1;
  localparam int READY_RANDOM = 2;

  // Ports
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [3:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [7:0] s_axil_awaddr = '0;
  logic [2:0] s_axil_awprot = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic [2:0] s_axil_arprot = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ace dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // Both clocks change in one process, so every axil_clk rising edge lands in the same
  // time step as a clk rising edge.
  real period_ns = 12.594;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.594;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Run state
  string test_name = "";
  bit failed = 1'b0;
  longint edge_count = 0;
  longint axil_edge_count = 0;
  bit axil_rise = 1'b0;
  longint watchdog_limit = 4000000;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR at cycle %0d: %s", edge_count, message);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Random numbers
  // A private generator keeps every run the same whatever seed the simulator is given.
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Vectors
  string case_name [MAX_CASES];
  int case_first [MAX_CASES];
  int case_size [MAX_CASES];
  int case_count = 0;
  int symbol_total = 0;
  int in_total = 0;
  int out_total = 0;
  int symbol_case [MAX_SYMBOLS];
  int symbol_in_base [MAX_SYMBOLS];
  int symbol_out_base [MAX_SYMBOLS];
  logic [31:0] count_mem [0:0];
  logic [63:0] cfg_mem [0:MAX_SYMBOLS-1];
  logic [15:0] steps_mem [0:3*MAX_SYMBOLS-1];
  logic [15:0] steps_scratch [3];
  logic [39:0] in_mem [0:MAX_IN_WORDS-1];
  logic [39:0] out_mem [0:MAX_OUT_WORDS-1];

  function automatic int symbol_cells(int g);
    return int'(cfg_mem[g][15:4]);
  endfunction

  function automatic bit symbol_malformed(int g);
    return cfg_mem[g][2];
  endfunction

  function automatic int symbol_iterations(int g);
    return int'(cfg_mem[g][1:0]);
  endfunction

  function automatic string symbol_label(int g);
    return $sformatf("%s %0d", case_name[symbol_case[g]], g - case_first[symbol_case[g]]);
  endfunction

  task automatic load_case(input string name, output int first);
    string path;
    int count;
    int cells;
    int good;
    int base;
    logic [63:0] config_word;
    logic [39:0] word;
    path = {"tests/cases/", name, "/"};

    // unread words stay all ones, which no valid line can be
    if (case_count == 0) begin
      for (int i = 0; i < MAX_SYMBOLS; i++)
        cfg_mem[i] = '1;
      for (int i = 0; i < 3 * MAX_SYMBOLS; i++)
        steps_mem[i] = '1;
      for (int i = 0; i < MAX_IN_WORDS; i++)
        in_mem[i] = '1;
      for (int i = 0; i < MAX_OUT_WORDS; i++)
        out_mem[i] = '1;
    end
    if (case_count == MAX_CASES)
      fail("too many cases");

    count_mem[0] = '1;
    $readmemh({path, "count.hex"}, count_mem);
    if (count_mem[0] == '1 || count_mem[0] == 0 || symbol_total + int'(count_mem[0]) > MAX_SYMBOLS)
      fail($sformatf("case %s: count.hex missing or out of range", name));
    count = int'(count_mem[0]);
    $readmemh({path, "cfg.hex"}, cfg_mem, symbol_total);
    $readmemh({path, "steps.hex"}, steps_mem, 3 * symbol_total);
    $readmemh({path, "in.hex"}, in_mem, in_total);
    $readmemh({path, "out.hex"}, out_mem, out_total);

    // symbols
    first = symbol_total;
    base = in_total;
    good = 0;
    for (int i = 0; i < count; i++) begin
      int g;
      g = symbol_total + i;
      config_word = cfg_mem[g];
      if (config_word[3] || config_word[31] || config_word[47:45] != 0)
        fail($sformatf("case %s: cfg.hex line %0d has reserved bits set or is missing", name, i));
      cells = int'(config_word[15:4]);
      if (config_word[2] ? (cells == CELLS || cells == 0) : (cells != CELLS))
        fail($sformatf("case %s: symbol %0d has %0d cells for its framing bit", name, i, cells));
      if (base + cells >= MAX_IN_WORDS)
        fail("input vectors too large");
      symbol_case[g] = case_count;
      symbol_in_base[g] = base;
      for (int j = 0; j < cells; j++) begin
        word = in_mem[base + j];
        if (word[39:37] != 0)
          fail($sformatf("case %s: in.hex too short or bad at symbol %0d cell %0d", name, i, j));
        if (word[36] != (j == cells - 1))
          fail($sformatf("case %s: in.hex symbol %0d has tlast on cell %0d", name, i, j));
      end
      base = base + cells;
      if (config_word[2]) begin
        symbol_out_base[g] = -1;
      end else begin
        symbol_out_base[g] = out_total + good * CELLS;
        if (symbol_out_base[g] + CELLS >= MAX_OUT_WORDS)
          fail("output vectors too large");
        for (int j = 0; j < CELLS; j++) begin
          word = out_mem[symbol_out_base[g] + j];
          if (word[39:37] != 0)
            fail($sformatf("case %s: out.hex too short or bad at symbol %0d cell %0d", name, i, j));
          if (word[36] != (j == CELLS - 1))
            fail($sformatf("case %s: out.hex symbol %0d has tlast on cell %0d", name, i, j));
        end
        good++;
      end
    end

    // files longer than the count
    if (cfg_mem[symbol_total + count] != '1)
      fail($sformatf("case %s: cfg.hex has more lines than count.hex", name));
    if (in_mem[base] != '1)
      fail($sformatf("case %s: in.hex has more cells than cfg.hex", name));
    if (out_mem[out_total + good * CELLS] != '1)
      fail($sformatf("case %s: out.hex has more cells than the well-formed symbols", name));
    if (steps_mem[3 * (symbol_total + count) - 1] == '1 && steps_mem[3 * (symbol_total + count) - 2] == '1)
      fail($sformatf("case %s: steps.hex too short", name));

    case_name[case_count] = name;
    case_first[case_count] = symbol_total;
    case_size[case_count] = count;
    case_count++;
    symbol_total = symbol_total + count;
    in_total = base;
    out_total = out_total + good * CELLS;
    $display("case %s: %0d symbols, %0d well-formed", name, count, good);
  endtask

  // Reference model
  // The bench makes some symbols of its own and works out their output with this copy of the
  // algorithm, so that it is not bound to the committed vectors.
  localparam int POINTS = 1024;
  localparam int CENTRE = 426;

  int model_cos [4096];
  int model_sin [4096];
  longint model_rsqrt [128];
  bit model_ready = 1'b0;

  function automatic void model_tables();
    real angle;
    for (int i = 0; i < 4096; i++) begin
      angle = 2.0 * 3.14159265358979323846 * real'(i) / 4096.0;
      model_cos[i] = int'($floor(16384.0 * $cos(angle) + 0.5));
      model_sin[i] = int'($floor(16384.0 * $sin(angle) + 0.5));
    end
    for (int i = 0; i < 128; i++)
      model_rsqrt[i] = (i < 32) ? 0 : longint'($floor(32768.0 * $sqrt(32.0 / (real'(i) + 0.5)) + 0.5));
    model_ready = 1'b1;
  endfunction

  function automatic int twiddle_index(longint i);
    longint folded;
    folded = i % 4096;
    if (folded < 0)
      folded += 4096;
    return int'(folded);
  endfunction

  function automatic longint saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // Rows below column K are plain rows for every use, so the result is the exact product less
  // their dropped bits.
  function automatic longint tmul(longint a, longint b, int shift);
    int kept;
    longint dropped;
    longint mask;
    longint correction;
    kept = 0;
    if (shift >= 5) begin
      kept = shift;
      while ((1 << (shift - kept)) < shift - 2)
        kept--;
    end
    mask = (longint'(1) << kept) - 1;
    dropped = 0;
    for (int j = 0; j < kept; j++)
      if (b[j])
        dropped += (a <<< j) & mask;
    correction = (kept >= 2) ? longint'(kept - 1) <<< (kept - 2) : 0;
    if (shift >= 1)
      correction += longint'(1) <<< (shift - 1);
    return (a * b - dropped + correction) >>> shift;
  endfunction

  function automatic void cmul(input longint xr, input longint xi, input int index, input int shift,
                               output longint yr, output longint yi);
    longint wr;
    longint wi;
    wr = model_cos[twiddle_index(index)];
    wi = model_sin[twiddle_index(index)];
    yr = saturate16(tmul(xr, wr, shift) - tmul(xi, wi, shift));
    yi = saturate16(tmul(xr, wi, shift) + tmul(xi, wr, shift));
  endfunction

  function automatic int signed_bin(int b);
    return (b < POINTS / 2) ? b : b - POINTS;
  endfunction

  function automatic bit bin_used(int b);
    return b <= CENTRE || b >= 598;
  endfunction

  // (+j)^power for the inverse butterfly, (-j)^power for the forward one
  function automatic void rotate_quarter(input longint re, input longint im, input int power,
                                         output longint out_re, output longint out_im);
    case (((power % 4) + 4) % 4)
      0: begin out_re = re; out_im = im; end
      1: begin out_re = -im; out_im = re; end
      2: begin out_re = -re; out_im = -im; end
      default: begin out_re = im; out_im = -re; end
    endcase
  endfunction

  typedef longint grid_t [POINTS];

  function automatic void inverse_pass(input grid_t store_re, input grid_t store_im, input int phase,
                                       output grid_t re, output grid_t im);
    longint xr [4];
    longint xi [4];
    longint ur;
    longint ui;
    longint r;
    longint i;
    int span;
    int j;
    int base;
    for (int b = 0; b < POINTS; b++)
      cmul(bin_used(b) ? store_re[b] : 0, bin_used(b) ? store_im[b] : 0, signed_bin(b) * phase, 14, re[b], im[b]);
    for (int stage = 0; stage < 5; stage++) begin
      span = 256 >> (2 * stage);
      for (int n = 0; n < 256; n++) begin
        j = n % span;
        base = (n / span) * 4 * span;
        for (int m = 0; m < 4; m++) begin
          xr[m] = re[base + j + m * span];
          xi[m] = im[base + j + m * span];
        end
        for (int q = 0; q < 4; q++) begin
          ur = 0;
          ui = 0;
          for (int m = 0; m < 4; m++) begin
            rotate_quarter(xr[m], xi[m], q * m, r, i);
            ur += r;
            ui += i;
          end
          if (q == 0) begin
            re[base + j] = saturate16((ur + 1) >>> 1);
            im[base + j] = saturate16((ui + 1) >>> 1);
          end else begin
            cmul(ur, ui, 4 * q * j * (1 << (2 * stage)), 15, re[base + j + q * span], im[base + j + q * span]);
          end
        end
      end
    end
  endfunction

  function automatic void forward_pass(inout grid_t re, inout grid_t im);
    longint xr [4];
    longint xi [4];
    longint ur;
    longint ui;
    longint r;
    longint i;
    int span;
    int j;
    int base;
    for (int stage = 0; stage < 5; stage++) begin
      span = 1 << (2 * stage);
      for (int n = 0; n < 256; n++) begin
        j = n % span;
        base = (n / span) * 4 * span;
        xr[0] = re[base + j];
        xi[0] = im[base + j];
        for (int m = 1; m < 4; m++)
          cmul(re[base + j + m * span], im[base + j + m * span], -m * j * (1024 / span), 14, xr[m], xi[m]);
        for (int q = 0; q < 4; q++) begin
          ur = 0;
          ui = 0;
          for (int m = 0; m < 4; m++) begin
            rotate_quarter(xr[m], xi[m], -q * m, r, i);
            ur += r;
            ui += i;
          end
          re[base + j + q * span] = saturate16((ur + 1) >>> 1);
          im[base + j + q * span] = saturate16((ui + 1) >>> 1);
        end
      end
    end
  endfunction

  function automatic void clip_pass(inout grid_t re, inout grid_t im, input longint level);
    longint power;
    longint normal;
    longint gain;
    int length;
    int shift;
    int index;
    for (int a = 0; a < POINTS; a++) begin
      power = re[a] * re[a] + im[a] * im[a];
      if (power <= level * level) begin
        re[a] = 0;
        im[a] = 0;
      end else begin
        length = 0;
        while ((longint'(1) <<< length) <= power)
          length++;
        shift = (length <= 30) ? (30 - length) / 2 : -1;
        normal = (shift >= 0) ? power <<< (2 * shift) : power >>> 2;
        index = int'(normal >>> 23);
        if (index < 32 || index > 127)
          fail($sformatf("reference model: clipper index %0d outside 32 to 127", index));
        gain = (level * model_rsqrt[index]) >>> (14 - shift);
        if (gain > 32767)
          gain = 32767;
        re[a] = saturate16(tmul(re[a], gain - 32768, 15));
        im[a] = saturate16(tmul(im[a], gain - 32768, 15));
      end
    end
  endfunction

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint project(longint x, longint c, bit outer, longint limit);
    longint room;
    if (!outer || magnitude(x) >= limit || !((x >= 0 && c > 0) || (x < 0 && c < 0)))
      return 0;
    room = 4 * (limit - magnitude(x));
    if (magnitude(c) < room)
      room = magnitude(c);
    return c < 0 ? -room : room;
  endfunction

  function automatic longint update_component(longint x, longint pc, bit outer, longint step, longint limit);
    longint v;
    longint bound;
    v = x + tmul(step, pc, 10);
    bound = magnitude(x) > limit ? magnitude(x) : limit;
    if (outer && v > bound)
      v = bound;
    if (outer && v < -bound)
      v = -bound;
    if (v > 8191)
      v = 8191;
    if (v < -8192)
      v = -8192;
    return v;
  endfunction

  function automatic logic [3:0] classify(logic [3:0] tuser, longint i, longint q);
    longint threshold;
    if (tuser[1:0] != 2'd0)
      return 4'd12 + {2'b00, tuser[1:0]};
    if (tuser[3:2] == 2'd0)
      return 4'd12;
    case (tuser[3:2])
      2'd1: threshold = 2591;
      2'd2: threshold = 3792;
      default: threshold = 4398;
    endcase
    return {tuser[3:2] - 2'd1, magnitude(q) >= threshold, magnitude(i) >= threshold};
  endfunction

  function automatic logic [3:0] code_tuser(logic [3:0] code);
    if (code >= 4'd13)
      return {2'b00, code[1:0]};
    if (code == 4'd12)
      return 4'b0000;
    return {code[3:2] + 2'd1, 2'b00};
  endfunction

  // One symbol of in_mem through the algorithm, into out_mem and steps_mem
  function automatic void model_symbol(int g, int out_base);
    grid_t store_re;
    grid_t store_im;
    grid_t grid_re;
    grid_t grid_im;
    grid_t sum_re;
    grid_t sum_im;
    grid_t pc_re;
    grid_t pc_im;
    logic [3:0] code [POINTS];
    logic [39:0] word;
    longint d_re;
    longint d_im;
    longint numerator;
    longint denominator;
    longint step;
    longint limit;
    int b;
    bit data;
    if (!model_ready)
      model_tables();
    for (b = 0; b < POINTS; b++) begin
      store_re[b] = 0;
      store_im[b] = 0;
      code[b] = 4'd15;
    end
    for (int c = 0; c < CELLS; c++) begin
      word = in_mem[symbol_in_base[g] + c];
      b = (c - CENTRE + POINTS) % POINTS;
      store_re[b] = longint'($signed(word[13:0]));
      store_im[b] = longint'($signed(word[29:16]));
      code[b] = classify(word[35:32], store_re[b], store_im[b]);
    end
    limit = longint'(cfg_mem[g][44:32]);

    for (int iteration = 0; iteration < symbol_iterations(g); iteration++) begin
      // four phases into the correction sum
      for (int phase = 0; phase < 4; phase++) begin
        inverse_pass(store_re, store_im, phase, grid_re, grid_im);
        clip_pass(grid_re, grid_im, longint'(cfg_mem[g][30:16]));
        forward_pass(grid_re, grid_im);
        for (b = 0; b < POINTS; b++) begin
          cmul(grid_re[b], grid_im[b], -signed_bin(b) * phase, 14, d_re, d_im);
          sum_re[b] = (phase == 0) ? d_re : saturate16(sum_re[b] + d_re);
          sum_im[b] = (phase == 0) ? d_im : saturate16(sum_im[b] + d_im);
        end
      end

      // projection and step sums
      numerator = 0;
      denominator = 0;
      for (b = 0; b < POINTS; b++) begin
        pc_re[b] = 0;
        pc_im[b] = 0;
        if (code[b] <= 4'd12 && bin_used(b)) begin
          pc_re[b] = project(store_re[b], sum_re[b], code[b] == 4'd12 || code[b][0], limit);
          pc_im[b] = project(store_im[b], sum_im[b], code[b] == 4'd12 || code[b][1], limit);
          numerator += tmul(sum_re[b], sum_re[b], 8) + tmul(sum_im[b], sum_im[b], 8);
          denominator += tmul(sum_re[b], pc_re[b], 8) + tmul(sum_im[b], pc_im[b], 8);
        end
      end
      step = 0;
      if (denominator > 0) begin
        step = (numerator * 256) / denominator;
        if (step < 0)
          step = 0;
        if (step > longint'(cfg_mem[g][63:48]))
          step = longint'(cfg_mem[g][63:48]);
      end
      steps_mem[3 * g + iteration] = 16'(step);

      // update
      for (b = 0; b < POINTS; b++) begin
        data = code[b] <= 4'd12 && bin_used(b);
        if (data) begin
          store_re[b] = update_component(store_re[b], pc_re[b], code[b] == 4'd12 || code[b][0], step, limit);
          store_im[b] = update_component(store_im[b], pc_im[b], code[b] == 4'd12 || code[b][1], step, limit);
        end
      end
    end

    for (int c = 0; c < CELLS; c++) begin
      b = (c - CENTRE + POINTS) % POINTS;
      word = '0;
      word[13:0] = 14'(store_re[b]);
      word[15:14] = {2{word[13]}};
      word[29:16] = 14'(store_im[b]);
      word[31:30] = {2{word[29]}};
      word[35:32] = code_tuser(code[b]);
      word[36] = c == CELLS - 1;
      out_mem[out_base + c] = word;
    end
  endfunction

  // Symbols made by the bench, as a case of their own
  function automatic logic [39:0] cell_word(logic [3:0] tuser, int i, int q, bit last);
    logic [39:0] word;
    word = '0;
    word[13:0] = 14'(i);
    word[15:14] = {2{word[13]}};
    word[29:16] = 14'(q);
    word[31:30] = {2{word[29]}};
    word[35:32] = tuser;
    word[36] = last;
    return word;
  endfunction

  // One component of a square QAM point, an odd multiple of the unit
  function automatic int constellation_level(int levels, int unit);
    return (2 * random_range(0, levels - 1) - levels + 1) * unit;
  endfunction

  function automatic logic [39:0] made_cell(int style, int carrier);
    logic [3:0] tuser;
    int i;
    int q;
    bit last;
    last = carrier == CELLS - 1;
    case (style)
      // QPSK 21 dB below unit power, a pilot every twelfth carrier
      0: begin
        if (carrier % 12 == 3)
          return cell_word(4'b0001, random_range(0, 1) ? 333 : -333, 0, last);
        return cell_word(4'b0000, random_range(0, 1) ? 265 : -265, random_range(0, 1) ? 265 : -265, last);
      end
      // QAM points of every size at unit power, a few pilot, reserved and other cells
      1: begin
        tuser = {2'(random_range(1, 3)), 2'b00};
        case (random_range(0, 15))
          0: tuser = 4'b0010;
          1: tuser = 4'b0011;
          2: tuser = 4'b0001;
          default: begin
          end
        endcase
        case (tuser[3:2])
          2'd1: begin i = constellation_level(4, 1295); q = constellation_level(4, 1295); end
          2'd2: begin i = constellation_level(8, 632); q = constellation_level(8, 632); end
          default: begin i = constellation_level(16, 314); q = constellation_level(16, 314); end
        endcase
        return cell_word(tuser, i, q, last);
      end
      // any type and any value of the 14-bit range
      default: begin
        return cell_word(4'(random_word()), random_range(-8192, 8191), random_range(-8192, 8191), last);
      end
    endcase
  endfunction

  task automatic make_case(input string name, input logic [63:0] settings [], input int style [], output int first);
    int count;
    int base;
    count = settings.size();
    if (case_count == MAX_CASES || symbol_total + count > MAX_SYMBOLS)
      fail("no room for the bench's own symbols");
    first = symbol_total;
    base = in_total;
    for (int n = 0; n < count; n++) begin
      int g;
      g = symbol_total + n;
      cfg_mem[g] = settings[n];
      cfg_mem[g][15:4] = 12'(CELLS);
      cfg_mem[g][3:2] = 2'b00;
      symbol_case[g] = case_count;
      symbol_in_base[g] = base;
      symbol_out_base[g] = out_total + n * CELLS;
      for (int c = 0; c < CELLS; c++)
        in_mem[base + c] = made_cell(style[n], c);
      for (int k = 0; k < 3; k++)
        steps_mem[3 * g + k] = '0;
      model_symbol(g, symbol_out_base[g]);
      base = base + CELLS;
    end
    case_name[case_count] = name;
    case_first[case_count] = first;
    case_size[case_count] = count;
    case_count++;
    symbol_total = symbol_total + count;
    in_total = base;
    out_total = out_total + count * CELLS;
    $display("case %s: %0d symbols made by the bench", name, count);
  endtask

  // Accepted symbols
  int accept_count = 0;
  int accept_symbol [MAX_ACCEPTED];
  longint accept_edge [MAX_ACCEPTED];
  longint accept_deadline [MAX_ACCEPTED];
  longint accept_first [MAX_ACCEPTED];
  int accept_state [MAX_ACCEPTED];
  bit accept_late [MAX_ACCEPTED];
  bit accept_missed [MAX_ACCEPTED];
  bit accept_step_read [MAX_ACCEPTED];
  logic [15:0] accept_step [MAX_ACCEPTED];
  int step_next = 0;
  bit accept_phase_seen [2] = '{1'b0, 1'b0};
  bit framing_phase_seen [2] = '{1'b0, 1'b0};
  int framing_count = 0;

  // Expected registers
  logic [1:0] model_control = RESET_CONTROL;
  logic [14:0] model_clip = RESET_CLIP_LEVEL;
  logic [12:0] model_ext = RESET_EXT_LIMIT;
  logic [15:0] model_cap = RESET_STEP_CAP;
  longint info_value = -1;

  // Counter and flags are kept as ranges near events and resets
  longint symbols_min = 0;
  longint symbols_max = 0;
  longint last_accept_edge = -FOREVER;
  bit last_accept_in_min = 1'b0;
  bit framing_expected = 1'b0;
  longint framing_unsure_until = -FOREVER;
  longint framing_event_edge = -FOREVER;
  bit late_expected = 1'b0;
  longint late_unsure_until = -FOREVER;
  longint late_event_edge = -FOREVER;
  logic [15:0] step_expected = '0;
  bit step_known = 1'b1;
  longint axil_reset_core_edge = -FOREVER;

  function automatic logic [31:0] merge_strobes(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    merged = old;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        merged[8*b +: 8] = data[8*b +: 8];
    return merged;
  endfunction

  function automatic void model_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, longint at_edge);
    logic [31:0] merged;
    case (address[7:2])
      6'd0: begin
        merged = merge_strobes({30'b0, model_control}, data, strobe);
        model_control = merged[1:0];
      end
      6'd1: begin
        merged = merge_strobes({17'b0, model_clip}, data, strobe);
        model_clip = merged[14:0];
      end
      6'd2: begin
        merged = merge_strobes({19'b0, model_ext}, data, strobe);
        model_ext = merged[12:0];
      end
      6'd3: begin
        merged = merge_strobes({16'b0, model_cap}, data, strobe);
        model_cap = merged[15:0];
      end
      6'd4: begin
        if (strobe[0] && data[0]) begin
          framing_expected = 1'b0;
          if (at_edge < framing_unsure_until)
            framing_unsure_until = FOREVER;
        end
        if (strobe[0] && data[1]) begin
          late_expected = 1'b0;
          if (at_edge < late_unsure_until)
            late_unsure_until = FOREVER;
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void model_register_reset(longint at_edge);
    model_control = RESET_CONTROL;
    model_clip = RESET_CLIP_LEVEL;
    model_ext = RESET_EXT_LIMIT;
    model_cap = RESET_STEP_CAP;
    symbols_min = 0;
    symbols_max = (last_accept_edge >= at_edge - EVENT_WINDOW) ? 1 : 0;
    last_accept_in_min = 1'b0;
    framing_expected = 1'b0;
    framing_unsure_until = (framing_event_edge >= at_edge - EVENT_WINDOW) ? FOREVER : -FOREVER;
    late_expected = 1'b0;
    late_unsure_until = (late_event_edge >= at_edge - EVENT_WINDOW) ? FOREVER : -FOREVER;
    step_expected = '0;
    step_known = 1'b1;
    axil_reset_core_edge = at_edge;
  endfunction

  // Returns an empty string when a read value agrees with the model.
  function automatic string model_check(logic [7:0] address, logic [31:0] value, longint at_edge);
    logic [31:0] expected;
    longint low;
    expected = '0;
    case (address[7:2])
      6'd0: expected = {30'b0, model_control};
      6'd1: expected = {17'b0, model_clip};
      6'd2: expected = {19'b0, model_ext};
      6'd3: expected = {16'b0, model_cap};
      6'd4: begin
        if (value[31:2] != 0)
          return $sformatf("STATUS reads %h, reserved bits set", value);
        if (at_edge >= framing_unsure_until && value[0] != framing_expected)
          return $sformatf("STATUS framing flag reads %0d, expected %0d", value[0], framing_expected);
        if (at_edge >= late_unsure_until && value[1] != late_expected)
          return $sformatf("STATUS late flag reads %0d, expected %0d", value[1], late_expected);
        return "";
      end
      6'd5: begin
        low = symbols_min;
        if (last_accept_in_min && at_edge - last_accept_edge <= EVENT_WINDOW)
          low = low - 1;
        if (longint'(value) < low || longint'(value) > symbols_max)
          return $sformatf("SYMBOLS reads %0d, expected %0d to %0d", value, low, symbols_max);
        return "";
      end
      6'd6: begin
        if (value[31:16] != 0)
          return $sformatf("LAST_STEP reads %h, reserved bits set", value);
        if (step_known && step_next == accept_count && value[15:0] != step_expected)
          return $sformatf("LAST_STEP reads %h, expected %h", value[15:0], step_expected);
        return "";
      end
      6'd7: begin
        if (value != 2 && value != 4)
          return $sformatf("INFO reads %0d, expected 2 or 4 clipper lanes", value);
        if (info_value >= 0 && longint'(value) != info_value)
          return $sformatf("INFO changed from %0d to %0d", info_value, value);
        info_value = longint'(value);
        return "";
      end
      default: expected = '0;
    endcase
    if (value != expected)
      return $sformatf("register %h reads %h, expected %h", address, value, expected);
    return "";
  endfunction

  // Output statistics
  int on_time_count = 0;
  int late_count = 0;
  longint latency_min = FOREVER;
  longint latency_max = -FOREVER;
  longint first_out_first = -1;
  longint first_out_last = -1;
  int first_out_count = 0;
  int adjacent_count = 0;

  // Reset tracking, in core edges
  bit core_port_high = 1'b1;
  longint core_low_edge = -FOREVER;
  longint core_high_edge = -FOREVER;
  bit core_judge = 1'b0;
  int core_reset_count = 0;
  bit axil_port_high = 1'b1;
  longint axil_low_edge = -FOREVER;
  longint axil_high_edge = -FOREVER;
  longint axil_low_core = -FOREVER;
  longint axil_high_core = -FOREVER;
  bit axil_judge = 1'b0;
  int axil_reset_count = 0;

  function automatic bit axil_unsure(longint at_edge);
    return !axil_port_high || at_edge <= axil_high_core + 2 * 3 + EVENT_WINDOW;
  endfunction

  // Input model
  bit need_flush = 1'b0;
  bit in_discard = 1'b0;
  int in_count = 0;
  longint in_fire_edge = -1;

  // Cell source state, read by the input model
  int source_symbol = -1;
  bit source_cut = 1'b0;

  function automatic void symbol_taken(longint at_edge, bit maybe);
    int n;
    if (source_symbol < 0)
      fail("a flush cell completed a symbol, so the bench lost track of the framing");
    if (symbol_malformed(source_symbol) || source_cut)
      fail($sformatf("%s is meant to be malformed but has 853 cells with tlast on the last", symbol_label(source_symbol)));
    accept_phase_seen[axil_rise] = 1'b1;
    if (maybe) begin
      symbols_max++;
      return;
    end
    if (axil_unsure(at_edge)) begin
      symbols_max++;
      last_accept_in_min = 1'b0;
    end else begin
      symbols_min++;
      symbols_max++;
      last_accept_in_min = 1'b1;
    end
    last_accept_edge = at_edge;
    if (accept_count == MAX_ACCEPTED)
      fail("too many symbols");
    n = accept_count;
    accept_symbol[n] = source_symbol;
    accept_edge[n] = at_edge;
    accept_deadline[n] = at_edge + LATENCY;
    accept_first[n] = -1;
    accept_state[n] = WAITING;
    accept_late[n] = 1'b0;
    accept_missed[n] = 1'b0;
    accept_step_read[n] = 1'b0;
    accept_step[n] = '0;
    accept_count++;
  endfunction

  function automatic void framing_error(longint at_edge, bit maybe);
    if (source_symbol < 0)
      fail("a flush cell raised a framing error, so the bench lost track of the framing");
    if (!symbol_malformed(source_symbol) && !source_cut)
      fail($sformatf("%s is well formed but the framing rule rejects it", symbol_label(source_symbol)));
    framing_phase_seen[axil_rise] = 1'b1;
    framing_count++;
    framing_expected = 1'b1;
    framing_event_edge = at_edge;
    if (maybe || axil_unsure(at_edge))
      framing_unsure_until = FOREVER;
    else
      framing_unsure_until = at_edge + EVENT_WINDOW;
  endfunction

  function automatic void watch_input();
    bit maybe;
    if (!(s_axis_tvalid && s_axis_tready))
      return;
    in_fire_edge = edge_count;
    if (!core_judge)
      return;
    maybe = !rst_n || edge_count - core_low_edge <= 2;
    if (s_axis_tlast && edge_count >= core_low_edge + 3)
      need_flush = 1'b0;
    if (in_discard) begin
      if (s_axis_tlast)
        in_discard = 1'b0;
      return;
    end
    in_count++;
    if (s_axis_tlast) begin
      if (in_count == CELLS)
        symbol_taken(edge_count, maybe);
      else
        framing_error(edge_count, maybe);
      in_count = 0;
    end else if (in_count == CELLS) begin
      framing_error(edge_count, maybe);
      in_discard = 1'b1;
      in_count = 0;
    end
  endfunction

  // Output monitor
  int out_head = 0;
  int out_cell = 0;
  bit out_busy = 1'b0;
  longint out_free_edge = 0;
  bit out_stalled = 1'b0;
  logic [31:0] out_held_data = '0;
  logic [3:0] out_held_user = '0;
  logic out_held_last = 1'b0;

  function automatic void print_symbol(int n);
    string late_text;
    string step_text;
    late_text = accept_late[n] ? $sformatf(", late by %0d", accept_first[n] - accept_deadline[n]) : "";
    step_text = accept_step_read[n] ? $sformatf(", LAST_STEP %04h", accept_step[n]) : "";
    $display("symbol %0d (%s): last cell in at %0d, first cell out at %0d, latency %0d%s%s, ok",
             n, symbol_label(accept_symbol[n]), accept_edge[n], accept_first[n], accept_first[n] - accept_edge[n], late_text, step_text);
  endfunction

  function automatic void check_cell(int n, int index);
    int g;
    logic [39:0] expected;
    logic [39:0] given;
    logic [1:0] kind;
    g = accept_symbol[n];
    expected = out_mem[symbol_out_base[g] + index];
    given = in_mem[symbol_in_base[g] + index];
    kind = given[33:32];

    // against the model
    if (m_axis_tdata != expected[31:0] || m_axis_tuser != expected[35:32] || m_axis_tlast != expected[36])
      fail($sformatf("symbol %0d (%s) cell %0d: out tdata %h tuser %h tlast %0d, model tdata %h tuser %h tlast %0d (I %0d/%0d, Q %0d/%0d)",
                     n, symbol_label(g), index, m_axis_tdata, m_axis_tuser, m_axis_tlast,
                     expected[31:0], expected[35:32], expected[36],
                     $signed(m_axis_tdata[13:0]), $signed(expected[13:0]),
                     $signed(m_axis_tdata[29:16]), $signed(expected[29:16])));

    // rules that hold whatever the model says
    if (m_axis_tdata[15:14] != {2{m_axis_tdata[13]}} || m_axis_tdata[31:30] != {2{m_axis_tdata[29]}})
      fail($sformatf("symbol %0d cell %0d: tdata %h is not sign extended", n, index, m_axis_tdata));
    if (kind != 2'd0 && m_axis_tuser != {2'b00, kind})
      fail($sformatf("symbol %0d cell %0d: tuser %h for a cell of type %0d", n, index, m_axis_tuser, kind));
    if (kind == 2'd0 && m_axis_tuser != {given[35:34], 2'b00})
      fail($sformatf("symbol %0d cell %0d: tuser %h for a data cell of constellation %0d", n, index, m_axis_tuser, given[35:34]));
    if ((kind != 2'd0 || symbol_iterations(g) == 0)
        && (m_axis_tdata[13:0] != given[13:0] || m_axis_tdata[29:16] != given[29:16]))
      fail($sformatf("symbol %0d cell %0d: a cell that must pass unchanged went in as %h and came out as %h",
                     n, index, given[31:0], m_axis_tdata));
  endfunction

  function automatic void start_symbol(int n, longint at_edge);
    longint latency;
    latency = at_edge - accept_edge[n];
    accept_first[n] = at_edge;
    accept_state[n] = SENDING;
    out_busy = 1'b1;
    out_cell = 0;
    if (accept_late[n]) begin
      late_count++;
      late_unsure_until = at_edge + EVENT_WINDOW;
    end else begin
      on_time_count++;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
    end
    if (first_out_count == 0)
      first_out_first = at_edge;
    else if (at_edge == out_free_edge)
      adjacent_count++;
    first_out_last = at_edge;
    first_out_count++;
  endfunction

  function automatic void latency_failure(int n, longint at_edge, string what);
    $display("FIGURE latency_cycles %0d", at_edge - accept_edge[n]);
    fail($sformatf("symbol %0d (%s): %s, last cell in at %0d, first cell out at %0d, latency %0d instead of %0d",
                   n, symbol_label(accept_symbol[n]), what, accept_edge[n], at_edge,
                   at_edge - accept_edge[n], LATENCY));
  endfunction

  function automatic void watch_output();
    longint e;
    int waiting;
    e = edge_count;
    if (!core_judge || (e >= core_low_edge + 3 && e <= core_high_edge + 2)) begin
      out_stalled = 1'b0;
      return;
    end

    // hold rule
    if (out_stalled) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before the cell was taken");
      else if (m_axis_tdata != out_held_data || m_axis_tuser != out_held_user || m_axis_tlast != out_held_last)
        fail($sformatf("output cell changed from %h/%h/%0d to %h/%h/%0d while stalled",
                       out_held_data, out_held_user, out_held_last, m_axis_tdata, m_axis_tuser, m_axis_tlast));
    end

    // deadlines
    waiting = out_busy ? out_head + 1 : out_head;
    for (int m = waiting; m < accept_count; m++)
      if (accept_state[m] == WAITING && e == accept_deadline[m]) begin
        accept_late[m] = out_busy || m != waiting;
        if (accept_late[m]) begin
          late_expected = 1'b1;
          late_event_edge = e;
          late_unsure_until = FOREVER;
        end
      end

    // start of a symbol
    if (!out_busy) begin
      if (out_head < accept_count && accept_state[out_head] == WAITING) begin
        if (m_axis_tvalid) begin
          if (e < accept_deadline[out_head])
            latency_failure(out_head, e, "output before its deadline");
          else if (!accept_late[out_head] && e > accept_deadline[out_head])
            latency_failure(out_head, e, "output after its deadline with the stream free");
          else if (accept_late[out_head] && e > out_free_edge + LATE_START_LIMIT)
            fail($sformatf("late symbol %0d started %0d cycles after the stream was free",
                           out_head, e - out_free_edge));
          start_symbol(out_head, e);
        end else begin
          if (!accept_late[out_head] && e == accept_deadline[out_head]) begin
            if (!accept_missed[out_head])
              $display("symbol %0d (%s): no valid output at its deadline %0d",
                       out_head, symbol_label(accept_symbol[out_head]), e);
            accept_missed[out_head] = 1'b1;
          end
          if (accept_missed[out_head] && e > accept_deadline[out_head] + 4096)
            fail($sformatf("symbol %0d: no output 4096 cycles after its deadline", out_head));
          if (accept_late[out_head] && e > out_free_edge + LATE_START_LIMIT && e > accept_deadline[out_head] + LATE_START_LIMIT)
            fail($sformatf("late symbol %0d has not started %0d cycles after the stream was free",
                           out_head, e - out_free_edge));
        end
      end else if (m_axis_tvalid) begin
        fail($sformatf("output cell %h with no symbol due", m_axis_tdata));
      end
    end

    // cells
    if (out_busy && m_axis_tvalid) begin
      check_cell(out_head, out_cell);
      if (m_axis_tready) begin
        out_cell++;
        if (out_cell == CELLS) begin
          out_busy = 1'b0;
          out_free_edge = e + 1;
          accept_state[out_head] = DONE;
          print_symbol(out_head);
          out_head++;
        end
      end
    end

    out_stalled = m_axis_tvalid && !m_axis_tready;
    out_held_data = m_axis_tdata;
    out_held_user = m_axis_tuser;
    out_held_last = m_axis_tlast;
  endfunction

  // Core reset
  function automatic void core_reset_begin(longint at_edge);
    need_flush = 1'b1;
    core_reset_count++;
    if (last_accept_in_min && last_accept_edge >= at_edge - EVENT_WINDOW) begin
      symbols_min--;
      last_accept_in_min = 1'b0;
    end
    if (framing_event_edge >= at_edge - EVENT_WINDOW)
      framing_unsure_until = FOREVER;
    if (late_event_edge >= at_edge - EVENT_WINDOW)
      late_unsure_until = FOREVER;
  endfunction

  function automatic void core_reset_effect(longint at_edge);
    for (int n = out_head; n < accept_count; n++) begin
      if (!accept_step_read[n] && symbol_iterations(accept_symbol[n]) > 0
          && at_edge - accept_edge[n] > FIRST_STEP_MIN)
        step_known = 1'b0;
      accept_state[n] = ABANDONED;
    end
    out_head = accept_count;
    out_busy = 1'b0;
    out_cell = 0;
    out_stalled = 1'b0;
    in_discard = 1'b1;
    in_count = 0;
  endfunction

  function automatic void watch_core_reset();
    longint e;
    e = edge_count;
    if (!rst_n && core_port_high) begin
      core_port_high = 1'b0;
      core_low_edge = e;
      core_high_edge = FOREVER;
      core_reset_begin(e);
    end else if (rst_n && !core_port_high) begin
      core_port_high = 1'b1;
      core_high_edge = e;
    end
    if (e == core_low_edge + 2)
      core_reset_effect(e);
    if (e == core_low_edge + 3)
      core_judge = 1'b1;
    if (core_judge && e >= core_low_edge + 3 && e <= core_high_edge + 2) begin
      if (s_axis_tready)
        fail($sformatf("s_axis_tready high %0d cycles after rst_n was first sampled low", e - core_low_edge));
      if (m_axis_tvalid)
        fail($sformatf("m_axis_tvalid high %0d cycles after rst_n was first sampled low", e - core_low_edge));
    end
  endfunction

  // AXI4-Lite monitor, at axil_clk edges
  bit ax_aw_fire = 1'b0;
  bit ax_w_fire = 1'b0;
  bit ax_b_fire = 1'b0;
  bit ax_ar_fire = 1'b0;
  bit ax_r_fire = 1'b0;
  logic [31:0] ax_rdata = '0;
  longint ax_core_edge = 0;
  int writes_open = 0;
  int reads_open = 0;
  bit b_due = 1'b0;
  bit r_due = 1'b0;
  bit b_stalled = 1'b0;
  bit r_stalled = 1'b0;
  logic [31:0] r_held = '0;

  function automatic void watch_axil();
    longint a;
    bit window;
    a = axil_edge_count;
    ax_core_edge = edge_count;
    if (!axil_rst_n && axil_port_high) begin
      axil_port_high = 1'b0;
      axil_low_edge = a;
      axil_low_core = edge_count;
      axil_high_edge = FOREVER;
      axil_high_core = FOREVER;
      axil_reset_count++;
      model_register_reset(edge_count);
    end else if (axil_rst_n && !axil_port_high) begin
      axil_port_high = 1'b1;
      axil_high_edge = a;
      axil_high_core = edge_count;
    end
    if (a == axil_low_edge + 3)
      axil_judge = 1'b1;

    ax_aw_fire = s_axil_awvalid && s_axil_awready;
    ax_w_fire = s_axil_wvalid && s_axil_wready;
    ax_b_fire = s_axil_bvalid && s_axil_bready;
    ax_ar_fire = s_axil_arvalid && s_axil_arready;
    ax_r_fire = s_axil_rvalid && s_axil_rready;
    ax_rdata = s_axil_rdata;

    window = a >= axil_low_edge + 3 && a <= axil_high_edge + 2;
    if (a >= axil_low_edge && a <= axil_high_edge + 2) begin
      writes_open = 0;
      reads_open = 0;
      b_due = 1'b0;
      r_due = 1'b0;
      b_stalled = 1'b0;
      r_stalled = 1'b0;
    end
    if (!axil_judge)
      return;
    if (a >= axil_low_edge && a <= axil_low_edge + 2)
      return;
    if (window) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
        fail($sformatf("AXI4-Lite handshake output high %0d axil_clk cycles after axil_rst_n was first sampled low",
                       a - axil_low_edge));
      ax_aw_fire = 1'b0;
      ax_w_fire = 1'b0;
      ax_b_fire = 1'b0;
      ax_ar_fire = 1'b0;
      ax_r_fire = 1'b0;
      return;
    end

    // write channel
    if (s_axil_awready != s_axil_wready)
      fail($sformatf("awready %0d and wready %0d differ", s_axil_awready, s_axil_wready));
    if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid))
      fail("awready high without both awvalid and wvalid");
    if (s_axil_awready && s_axil_bvalid && !s_axil_bready)
      fail("a write was taken while a write response was waiting");
    if (b_due && !s_axil_bvalid)
      fail("bvalid did not follow the write in the next cycle");
    if (b_stalled && !s_axil_bvalid)
      fail("bvalid fell before bready");
    if (s_axil_bvalid && s_axil_bresp != 2'b00)
      fail($sformatf("bresp %0d", s_axil_bresp));
    if (s_axil_bvalid && writes_open == 0 && !b_due)
      fail("bvalid with no write taken");

    // read channel
    if (s_axil_arready && !s_axil_arvalid)
      fail("arready high without arvalid");
    if (s_axil_arready && s_axil_rvalid && !s_axil_rready)
      fail("a read was taken while read data was waiting");
    if (r_due && !s_axil_rvalid)
      fail("rvalid did not follow the read in the next cycle");
    if (r_stalled && (!s_axil_rvalid || s_axil_rdata != r_held))
      fail($sformatf("read data changed from %h before rready (rvalid %0d, rdata %h)", r_held, s_axil_rvalid, s_axil_rdata));
    if (s_axil_rvalid && s_axil_rresp != 2'b00)
      fail($sformatf("rresp %0d", s_axil_rresp));
    if (s_axil_rvalid && reads_open == 0 && !r_due)
      fail("rvalid with no read taken");

    if (ax_b_fire)
      writes_open--;
    if (ax_r_fire)
      reads_open--;
    if (ax_aw_fire)
      writes_open++;
    if (ax_ar_fire)
      reads_open++;
    b_due = ax_aw_fire;
    r_due = ax_ar_fire;
    b_stalled = s_axil_bvalid && !s_axil_bready;
    r_stalled = s_axil_rvalid && !s_axil_rready;
    r_held = s_axil_rdata;
  endfunction

  // Sampling
  // Every port is sampled at the falling edge of clk, half a cycle before the rising edge
  // that acts on it, so the bench never depends on the order in which processes wake at a
  // clock edge.
  always @(negedge clk) begin
    edge_count = edge_count + 1;
    axil_rise = !axil_clk;
    watch_input();
    watch_output();
    watch_core_reset();
    if (axil_rise) begin
      axil_edge_count = axil_edge_count + 1;
      watch_axil();
    end
    if (edge_count > watchdog_limit)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
  end

  // Stepping
  // The simulator can let a flop see a nonblocking write that the bench makes at the same clock
  // edge, so the bench drives its inputs a picosecond after each rising edge instead.
  task automatic core_tick();
    @(posedge clk);
    #1ps;
  endtask

  task automatic axil_tick();
    @(posedge axil_clk);
    #1ps;
  endtask

  function automatic void set_watchdog(longint cycles);
    watchdog_limit = edge_count + cycles;
  endfunction

  task automatic wait_until(longint target);
    while (edge_count < target)
      core_tick();
  endtask

  // AXI4-Lite master
  bit axil_busy = 1'b0;
  bit axil_shuffle = 1'b0;

  task automatic axil_lock();
    do
      axil_tick();
    while (axil_busy);
    axil_busy = 1'b1;
  endtask

  function automatic void axil_unlock();
    axil_busy = 1'b0;
  endfunction

  task automatic axil_write_raw(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int aw_delay, input int w_delay, input int b_delay);
    int epoch;
    int count;
    bit aw_on;
    bit w_on;
    bit aw_done;
    bit w_done;
    longint taken;
    epoch = axil_reset_count;
    count = 0;
    aw_on = 1'b0;
    w_on = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    taken = -1;

    // address and data
    while (!(aw_done && w_done)) begin
      if (!aw_on && !aw_done && count >= aw_delay) begin
        s_axil_awaddr <= address;
        s_axil_awprot <= 3'(random_word());
        s_axil_awvalid <= 1'b1;
        aw_on = 1'b1;
      end
      if (!w_on && !w_done && count >= w_delay) begin
        s_axil_wdata <= data;
        s_axil_wstrb <= strobe;
        s_axil_wvalid <= 1'b1;
        w_on = 1'b1;
      end
      axil_tick();
      count++;
      if (axil_reset_count != epoch) begin
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        return;
      end
      if (aw_on && ax_aw_fire) begin
        aw_on = 1'b0;
        aw_done = 1'b1;
        s_axil_awvalid <= 1'b0;
        taken = ax_core_edge;
      end
      if (w_on && ax_w_fire) begin
        w_on = 1'b0;
        w_done = 1'b1;
        s_axil_wvalid <= 1'b0;
        taken = ax_core_edge;
      end
      if (count > 200)
        fail($sformatf("write to %h not taken in 200 axil_clk cycles", address));
    end
    model_write(address, data, strobe, taken);

    // response
    count = 0;
    forever begin
      if (count >= b_delay)
        s_axil_bready <= 1'b1;
      axil_tick();
      count++;
      if (axil_reset_count != epoch)
        break;
      if (ax_b_fire)
        break;
      if (count > 200 + b_delay)
        fail($sformatf("no write response for %h", address));
    end
    s_axil_bready <= 1'b0;
  endtask

  task automatic axil_read_start(input logic [7:0] address);
    s_axil_araddr <= address;
    s_axil_arprot <= 3'(random_word());
    s_axil_arvalid <= 1'b1;
  endtask

  task automatic axil_read_finish(input int r_delay, output logic [31:0] data, output longint taken);
    int count;
    int epoch;
    epoch = axil_reset_count;
    count = 0;
    data = '0;
    taken = -1;
    do begin
      axil_tick();
      count++;
      if (count > 200)
        fail("read not taken in 200 axil_clk cycles");
    end while (!ax_ar_fire && axil_reset_count == epoch);
    s_axil_arvalid <= 1'b0;
    if (axil_reset_count != epoch)
      return;
    taken = ax_core_edge;
    count = 0;
    forever begin
      if (count >= r_delay)
        s_axil_rready <= 1'b1;
      axil_tick();
      count++;
      if (axil_reset_count != epoch) begin
        taken = -1;
        break;
      end
      if (ax_r_fire) begin
        data = ax_rdata;
        break;
      end
      if (count > 200 + r_delay)
        fail("no read data");
    end
    s_axil_rready <= 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    axil_lock();
    if (axil_shuffle)
      axil_write_raw(address, data, strobe, random_range(0, 3), random_range(0, 3), random_range(0, 3));
    else
      axil_write_raw(address, data, strobe, 0, 0, 0);
    axil_unlock();
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data, output longint taken);
    axil_lock();
    axil_read_start(address);
    axil_read_finish(axil_shuffle ? random_range(0, 3) : 0, data, taken);
    axil_unlock();
  endtask

  task automatic reg_check(input logic [7:0] address);
    logic [31:0] value;
    longint taken;
    string problem;
    reg_read(address, value, taken);
    if (taken < 0)
      fail($sformatf("read of %h cut by a reset", address));
    problem = model_check(address, value, taken);
    if (problem != "")
      fail(problem);
  endtask

  task automatic check_all_registers();
    reg_check(REG_CONTROL);
    reg_check(REG_CLIP_LEVEL);
    reg_check(REG_EXT_LIMIT);
    reg_check(REG_STEP_CAP);
    reg_check(REG_STATUS);
    reg_check(REG_SYMBOLS);
    reg_check(REG_LAST_STEP);
    reg_check(REG_INFO);
  endtask

  // Symbol settings
  function automatic bit settings_match(int g);
    return model_control == cfg_mem[g][1:0] && model_clip == cfg_mem[g][30:16]
        && model_ext == cfg_mem[g][44:32] && model_cap == cfg_mem[g][63:48];
  endfunction

  task automatic write_settings(input int g);
    reg_write(REG_CONTROL, {30'b0, cfg_mem[g][1:0]});
    reg_write(REG_CLIP_LEVEL, {17'b0, cfg_mem[g][30:16]});
    reg_write(REG_EXT_LIMIT, {19'b0, cfg_mem[g][44:32]});
    reg_write(REG_STEP_CAP, {16'b0, cfg_mem[g][63:48]});
  endtask

  // Cell source
  typedef struct packed {
    int symbol;
    int cells;
    bit cut_last;
    bit settings;
    bit paced;
    bit held;
    int phase;
  } offer_t;

  offer_t offer_queue [$];
  bit source_busy = 1'b0;
  int source_sent = 0;
  bit source_hold = 1'b0;
  longint source_release = 0;
  bit source_waiting_last = 1'b0;
  bit source_gaps = 1'b0;
  bit source_noise = 1'b0;
  longint source_last_edge = -1;
  longint source_first_wait = 0;
  longint source_last_wait = 0;

  task automatic send_cell(input logic [39:0] word, output longint waited);
    logic [31:0] data;
    data = word[31:0];
    if (source_noise) begin
      data[15:14] = 2'(random_word());
      data[31:30] = 2'(random_word());
    end
    s_axis_tdata <= data;
    s_axis_tuser <= word[35:32];
    s_axis_tlast <= word[36];
    s_axis_tvalid <= 1'b1;
    waited = 0;
    do begin
      core_tick();
      waited++;
    end while (in_fire_edge != edge_count);
    s_axis_tvalid <= 1'b0;
    if (source_noise) begin
      s_axis_tdata <= random_word();
      s_axis_tuser <= 4'(random_word());
      s_axis_tlast <= 1'(random_word());
    end
  endtask

  task automatic source_gap();
    int draw;
    if (!source_gaps)
      return;
    draw = random_range(0, 1023);
    if (draw < 256)
      repeat (random_range(1, 4)) core_tick();
    else if (draw < 320)
      repeat (random_range(5, 40)) core_tick();
    else if (draw == 320)
      repeat (random_range(500, 3000)) core_tick();
  endtask

  task automatic send_flush();
    longint waited;
    source_symbol = -1;
    source_cut = 1'b0;
    send_cell(40'h10_0000_0000, waited);
  endtask

  task automatic send_offer(input offer_t item);
    int g;
    int count;
    int base;
    longint waited;
    longint previous;
    logic [39:0] word;
    bit settings_done;
    g = item.symbol;
    count = item.cells > 0 ? item.cells : symbol_cells(g);
    base = symbol_in_base[g];
    previous = source_last_edge;
    source_symbol = g;
    source_cut = item.cut_last;
    source_sent = 0;

    // the settings go out while the first cells stream in
    settings_done = !item.settings;
    if (item.settings)
      fork
        begin
          write_settings(g);
          settings_done = 1'b1;
        end
      join_none

    for (int j = 0; j < count; j++) begin
      word = in_mem[base + j];
      if (item.cut_last)
        word[36] = (j == count - 1);
      if (j == count - 1) begin
        // a register reset while the last cell is held loses the settings, so check again
        source_waiting_last = 1'b1;
        do begin
          while (!settings_done)
            core_tick();
          if (item.settings && !settings_match(g))
            write_settings(g);
          while ((item.held && source_hold)
                 || edge_count + 1 < source_release
                 || (item.paced && previous >= 0 && edge_count + 1 < previous + SYMBOL_PERIOD)
                 || (item.phase >= 0 && int'(axil_clk) != item.phase))
            core_tick();
        end while (item.settings && !settings_match(g));
        source_waiting_last = 1'b0;
      end else if (j > 0) begin
        source_gap();
      end
      send_cell(word, waited);
      source_sent++;
      if (j == 0 && waited > source_first_wait)
        source_first_wait = waited;
      if (j == count - 1 && waited > source_last_wait)
        source_last_wait = waited;
    end
    source_last_edge = edge_count;
  endtask

  initial begin : source
    offer_t item;
    forever begin
      while (offer_queue.size() == 0)
        @(posedge clk);
      #1ps;
      if (offer_queue.size() > 0) begin
        source_busy = 1'b1;
        item = offer_queue.pop_front();
        while (need_flush)
          send_flush();
        send_offer(item);
        source_busy = 1'b0;
      end
    end
  end

  function automatic void offer(int g, int cells = 0, bit cut_last = 1'b0, bit settings = 1'b1,
                                bit paced = 1'b0, int phase = -1, bit held = 1'b0);
    offer_t item;
    item.symbol = g;
    item.cells = cells;
    item.cut_last = cut_last;
    item.settings = settings;
    item.paced = paced;
    item.phase = phase;
    item.held = held;
    offer_queue.push_back(item);
  endfunction

  task automatic wait_source_idle();
    while (offer_queue.size() > 0 || source_busy)
      core_tick();
  endtask

  // Output ready
  int ready_mode = READY_ALWAYS;
  int ready_expected_total = 0;
  int ready_plan_entry = -1;
  int ready_plan = 0;
  longint ready_plan_since = 0;
  longint ready_extra = 0;
  longint ready_stall_until = 0;

  // The plans put the last cell of a symbol exactly one cycle before, or exactly on, the
  // next symbol's deadline, or stall the whole symbol past it.
  function automatic bit random_ready();
    longint next_edge;
    int n;
    bit more;
    next_edge = edge_count + 1;
    n = out_head;
    if (!out_busy)
      return random_range(0, 7) < 5;
    if (ready_plan_entry != n) begin
      ready_plan_entry = n;
      ready_plan = (n % 4 == 0) ? 3 : n % 4;
      ready_plan_since = edge_count;
      ready_extra = random_range(1, 3000);
    end
    more = n + 1 < ready_expected_total;

    // planned holds
    case (ready_plan)
      1, 2: begin
        if (out_cell == CELLS - 1) begin
          if (n + 1 < accept_count)
            return next_edge >= accept_deadline[n + 1] - (ready_plan == 1 ? 1 : 0);
          if (more && edge_count - ready_plan_since < 60000)
            return 1'b0;
        end
      end
      3: begin
        if (n + 1 < accept_count) begin
          if (next_edge < accept_deadline[n + 1] + ready_extra)
            return 1'b0;
        end else if (more && edge_count - ready_plan_since < 60000) begin
          return 1'b0;
        end
      end
      default: begin
      end
    endcase

    // random stalls
    if (next_edge < ready_stall_until)
      return 1'b0;
    if (random_range(0, 1023) == 0) begin
      ready_stall_until = next_edge + random_range(50, 1500);
      return 1'b0;
    end
    return random_range(0, 7) < 5;
  endfunction

  initial begin : sink
    forever begin
      core_tick();
      if (ready_mode == READY_ALWAYS) begin
        m_axis_tready <= 1'b1;
        wait (ready_mode != READY_ALWAYS);
      end
      case (ready_mode)
        READY_BURSTS: m_axis_tready <= ((edge_count + 1) / 64) % 2 == 0;
        READY_RANDOM: m_axis_tready <= random_ready();
        default: m_axis_tready <= 1'b1;
      endcase
    end
  end

  // Step register, read once each symbol's iterations are over
  task automatic check_step(input int n);
    int g;
    int iterations;
    logic [31:0] value;
    longint taken;
    logic [15:0] expected;
    bit reset_between;
    g = accept_symbol[n];
    iterations = symbol_iterations(g);
    reg_read(REG_LAST_STEP, value, taken);
    if (accept_state[n] == ABANDONED || taken < 0)
      return;
    reset_between = axil_reset_core_edge > accept_edge[n] + FIRST_STEP_MIN && axil_reset_core_edge < taken;
    if (value[31:16] != 0)
      fail($sformatf("LAST_STEP reads %h, reserved bits set", value));
    if (iterations > 0) begin
      expected = steps_mem[3 * g + iterations - 1];
      if (value[15:0] != expected && !(reset_between && value[15:0] == 0))
        fail($sformatf("symbol %0d (%s): LAST_STEP %04h, model step %04h (steps %04h %04h %04h)",
                       n, symbol_label(g), value[15:0], expected,
                       steps_mem[3 * g], steps_mem[3 * g + 1], steps_mem[3 * g + 2]));
    end else if (step_known && value[15:0] != step_expected) begin
      fail($sformatf("symbol %0d (%s) runs no iteration but LAST_STEP changed from %04h to %04h",
                     n, symbol_label(g), step_expected, value[15:0]));
    end
    step_expected = value[15:0];
    step_known = 1'b1;
    accept_step[n] = value[15:0];
    accept_step_read[n] = 1'b1;
  endtask

  // Polling every eighth cycle is enough, because the window for each read is thousands of
  // cycles long.
  initial begin : step_reader
    int n;
    forever begin
      repeat (8) @(posedge clk);
      n = step_next;
      if (n < accept_count) begin
        if (accept_state[n] == ABANDONED) begin
          step_next++;
        end else if (edge_count >= accept_deadline[n] || accept_count > n + 1) begin
          check_step(n);
          step_next++;
        end
      end
    end
  end

  // Status after each symbol's start
  bit status_each_symbol = 1'b0;
  int status_next = 0;

  initial begin : status_reader
    int n;
    longint due;
    forever begin
      repeat (8) @(posedge clk);
      n = status_next;
      if (status_each_symbol && n < accept_count) begin
        due = accept_deadline[n];
        if (accept_first[n] > due)
          due = accept_first[n];
        if (accept_state[n] == ABANDONED) begin
          status_next++;
        end else if (accept_first[n] >= 0 && edge_count >= due + EVENT_WINDOW) begin
          reg_check(REG_STATUS);
          if (late_expected && edge_count >= late_unsure_until)
            reg_write(REG_STATUS, 32'h2);
          status_next++;
        end
      end
    end
  end

  // Start and end of a run
  task automatic start_up();
    rst_n <= 1'b0;
    axil_rst_n <= 1'b0;
    repeat (8) core_tick();
    rst_n <= 1'b1;
    axil_rst_n <= 1'b1;
    repeat (8) core_tick();
  endtask

  task automatic wait_outputs();
    wait_source_idle();
    while (out_head < accept_count || out_busy || step_next < accept_count
           || (status_each_symbol && status_next < accept_count))
      core_tick();
  endtask

  task automatic finish_run();
    wait_outputs();
    repeat (EVENT_WINDOW + 4) core_tick();
    check_all_registers();
    if (failed)
      return;
    $display("%s: %0d symbols out on time, %0d late, %0d framing errors, %0d core and %0d register resets",
             test_name, on_time_count, late_count, framing_count, core_reset_count, axil_reset_count);
    if (on_time_count > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic offer_case(input int first, input int count);
    for (int g = first; g < first + count; g++)
      offer(g);
  endtask

  function automatic int well_formed(int first, int count);
    int total;
    total = 0;
    for (int g = first; g < first + count; g++)
      if (!symbol_malformed(g))
        total++;
    return total;
  endfunction

  // Core reset of the given length, released on an axil_clk edge, with an optional read
  // raised in the first cycle after it.
  task automatic pulse_core_reset(input int cycles, input bit with_read, input logic [7:0] address);
    logic [31:0] value;
    longint taken;
    string problem;
    if (with_read)
      axil_lock();
    rst_n <= 1'b0;
    repeat (cycles) core_tick();
    rst_n <= 1'b1;
    if (with_read) begin
      axil_read_start(address);
      axil_read_finish(0, value, taken);
      axil_unlock();
      problem = model_check(address, value, taken);
      if (problem != "")
        fail({"read right after the core reset: ", problem});
    end
  endtask

  // Tests

  task automatic run_stream_case(input string name);
    int first;
    load_case(name, first);
    set_watchdog(longint'(case_size[case_count - 1] + 2) * 50000);
    start_up();
    offer_case(first, case_size[case_count - 1]);
  endtask

  task automatic test_workload();
    int first;
    longint mean;
    load_case("workload", first);
    set_watchdog(longint'(case_size[0] + 2) * 50000);
    start_up();
    offer_case(first, case_size[0]);
    wait_outputs();
    if (first_out_count < 2)
      fail("the workload needs two symbols to measure the symbol period");
    if (source_first_wait < 100 || source_last_wait < 100)
      fail("the input was never held off, so the workload did not run back to back");
    mean = (first_out_last - first_out_first + (first_out_count - 1) / 2) / (first_out_count - 1);
    $display("FIGURE symbol_cycles %0d", mean);
    finish_run();
  endtask

  task automatic test_constellations();
    run_stream_case("constellations");
    finish_run();
  endtask

  task automatic test_backpressure();
    int first;
    int count;
    load_case("random_settings", first);
    count = case_size[0];
    set_watchdog(longint'(count + 3) * 60000);
    source_gaps = 1'b1;
    source_noise = 1'b1;
    axil_shuffle = 1'b1;
    status_each_symbol = 1'b1;
    ready_mode = READY_RANDOM;
    ready_expected_total = well_formed(first, count);
    start_up();
    offer_case(first, count);
    wait_outputs();
    if (late_count == 0 || on_time_count == 0)
      fail($sformatf("back-pressure gave %0d late and %0d on-time symbols, both kinds are needed",
                     late_count, on_time_count));
    finish_run();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    longint taken;
    logic [7:0] rw_address [4];
    logic [31:0] rw_mask [4];
    logic [7:0] unmapped [5];
    int first;
    rw_address = '{REG_CONTROL, REG_CLIP_LEVEL, REG_EXT_LIMIT, REG_STEP_CAP};
    rw_mask = '{32'h3, 32'h7fff, 32'h1fff, 32'hffff};
    unmapped = '{8'h20, 8'h24, 8'h40, 8'h80, 8'hfc};
    set_watchdog(200000);
    load_case("workload", first);
    start_up();

    // reset values
    check_all_registers();
    foreach (unmapped[i])
      reg_check(unmapped[i]);
    reg_check(8'h05);
    reg_check(8'h1b);

    // write and read back
    foreach (rw_address[i]) begin
      reg_write(rw_address[i], 32'hffff_ffff);
      reg_check(rw_address[i]);
      reg_write(rw_address[i], 32'h0);
      reg_check(rw_address[i]);
      reg_write(rw_address[i], 32'ha5a5_a5a5);
      reg_check(rw_address[i]);
      reg_write(rw_address[i] | 8'h3, 32'h5a5a_5a5a);
      reg_check(rw_address[i]);
    end

    // byte strobes
    foreach (rw_address[i]) begin
      reg_write(rw_address[i], 32'h0);
      for (int b = 0; b < 4; b++) begin
        reg_write(rw_address[i], 32'hffff_ffff, 4'(1 << b));
        reg_check(rw_address[i]);
      end
      reg_write(rw_address[i], 32'h0, 4'b0101);
      reg_check(rw_address[i]);
      reg_write(rw_address[i], 32'h0, 4'b0000);
      reg_check(rw_address[i]);
      reg_write(rw_address[i], 32'h0, 4'b1010);
      reg_check(rw_address[i]);
    end

    // read-only and unmapped addresses
    reg_write(REG_SYMBOLS, 32'hffff_ffff);
    reg_write(REG_LAST_STEP, 32'hffff_ffff);
    reg_write(REG_INFO, 32'hffff_ffff);
    foreach (unmapped[i])
      reg_write(unmapped[i], 32'hffff_ffff);
    check_all_registers();
    foreach (unmapped[i])
      reg_check(unmapped[i]);

    // write 1 to clear, with a framing error from a short symbol
    offer(first, 16, 1'b1, 1'b0);
    wait_source_idle();
    repeat (EVENT_WINDOW + 2) core_tick();
    if (framing_count != 1)
      fail("the short symbol raised no framing error in the bench model");
    reg_check(REG_STATUS);
    reg_check(REG_SYMBOLS);
    reg_write(REG_STATUS, 32'h0);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h2);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h1, 4'b1110);
    reg_check(REG_STATUS);
    reg_read(REG_STATUS, value, taken);
    if (value != 32'h1)
      fail($sformatf("STATUS reads %h after a framing error, expected 1", value));
    reg_write(REG_STATUS, 32'hffff_fffd);
    reg_check(REG_STATUS);

    // read and write of one register in the same cycle
    foreach (rw_address[i])
      same_cycle_access(rw_address[i], 32'h1234_5678 ^ (32'h1111_1111 * i));
    offer(first, 5, 1'b1, 1'b0);
    wait_source_idle();
    repeat (EVENT_WINDOW + 2) core_tick();
    same_cycle_access(REG_STATUS, 32'h1);
    reg_check(REG_STATUS);

    // response back-pressure, and requests that meet a waiting response
    held_responses();

    // address and data in either order
    axil_lock();
    axil_write_raw(REG_CLIP_LEVEL, 32'h0000_1357, 4'hF, 0, 3, 0);
    axil_write_raw(REG_EXT_LIMIT, 32'h0000_0246, 4'hF, 4, 0, 0);
    axil_write_raw(REG_STEP_CAP, 32'h0000_9abc, 4'hF, 1, 1, 2);
    axil_write_raw(REG_CONTROL, 32'h0000_0001, 4'hF, 2, 0, 5);
    axil_unlock();
    check_all_registers();
    finish_run();
  endtask

  // Raises a read and a write of one register in the same cycle; the read must return the
  // value from before the write.
  task automatic same_cycle_access(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] old_value;
    logic [31:0] value;
    longint taken;
    longint read_edge;
    longint write_edge;
    int count;
    bit read_done;
    bit write_done;
    read_done = 1'b0;
    write_done = 1'b0;
    reg_read(address, old_value, taken);
    axil_lock();
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    s_axil_rready <= 1'b1;
    read_edge = -1;
    write_edge = -1;
    value = '0;
    count = 0;
    while (read_edge < 0 || write_edge < 0) begin
      axil_tick();
      count++;
      if (ax_aw_fire) begin
        write_edge = ax_core_edge;
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
      end
      if (ax_ar_fire) begin
        read_edge = ax_core_edge;
        s_axil_arvalid <= 1'b0;
      end
      if (count > 50)
        fail("simultaneous read and write not taken");
    end
    if (read_edge != write_edge)
      fail($sformatf("read taken at %0d and write at %0d although both were offered together", read_edge, write_edge));
    model_write(address, data, 4'hF, write_edge);
    count = 0;
    while (!(read_done && write_done)) begin
      axil_tick();
      count++;
      if (ax_r_fire) begin
        value = ax_rdata;
        read_done = 1'b1;
        s_axil_rready <= 1'b0;
      end
      if (ax_b_fire) begin
        write_done = 1'b1;
        s_axil_bready <= 1'b0;
      end
      if (count > 50)
        fail("no responses to the simultaneous read and write");
    end
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b0;
    axil_unlock();
    if (value != old_value)
      fail($sformatf("read of %h in the cycle of a write returned %h, the value before was %h", address, value, old_value));
    reg_check(address);
  endtask

  // Holds bready and rready low for a while with a second request of each kind waiting.
  task automatic held_responses();
    logic [31:0] value;
    int count;
    axil_lock();
    s_axil_awaddr <= REG_CLIP_LEVEL;
    s_axil_wdata <= 32'h0000_2222;
    s_axil_wstrb <= 4'hF;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid <= 1'b1;
    do
      axil_tick();
    while (!ax_aw_fire);
    model_write(REG_CLIP_LEVEL, 32'h0000_2222, 4'hF, ax_core_edge);

    // second write waits behind the response
    s_axil_awaddr <= REG_EXT_LIMIT;
    s_axil_wdata <= 32'h0000_0333;
    repeat (12) begin
      axil_tick();
      if (ax_aw_fire)
        fail("second write taken while the first response waited");
    end
    s_axil_bready <= 1'b1;
    count = 0;
    do begin
      axil_tick();
      count++;
    end while (!ax_aw_fire && count < 20);
    if (!ax_aw_fire)
      fail("second write not taken after the response");
    model_write(REG_EXT_LIMIT, 32'h0000_0333, 4'hF, ax_core_edge);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    do
      axil_tick();
    while (!ax_b_fire);
    s_axil_bready <= 1'b0;

    // reads
    s_axil_araddr <= REG_CLIP_LEVEL;
    s_axil_arvalid <= 1'b1;
    do
      axil_tick();
    while (!ax_ar_fire);
    s_axil_araddr <= REG_EXT_LIMIT;
    repeat (12) begin
      axil_tick();
      if (ax_ar_fire)
        fail("second read taken while read data waited");
    end
    if (ax_rdata != 32'h0000_2222)
      fail($sformatf("held read data %h, expected 2222", ax_rdata));
    s_axil_rready <= 1'b1;
    count = 0;
    do begin
      axil_tick();
      count++;
    end while (!ax_ar_fire && count < 20);
    if (!ax_ar_fire)
      fail("second read not taken after the data was taken");
    s_axil_arvalid <= 1'b0;
    do
      axil_tick();
    while (!ax_r_fire);
    value = ax_rdata;
    s_axil_rready <= 1'b0;
    axil_unlock();
    if (value != 32'h0000_0333)
      fail($sformatf("second read returned %h, expected 333", value));
  endtask

  task automatic test_reset_core();
    int first;
    int count;
    load_case("workload", first);
    count = case_size[0];
    set_watchdog(200000);
    start_up();

    // second symbol cut by the reset while the first is in the engine
    offer(first);
    offer(first + (1 % count));
    while (!(source_symbol == first + (1 % count) && source_sent >= 400))
      core_tick();
    while (axil_clk != 1'b1)
      core_tick();
    pulse_core_reset(4, 1'b1, REG_SYMBOLS);
    check_all_registers();

    // the rest of the cut symbol is discarded, the next ones must come out right
    offer(first + (2 % count));
    offer(first + (3 % count));
    wait_outputs();
    if (on_time_count != 2)
      fail($sformatf("%0d symbols came out after the core reset, expected 2", on_time_count));
    if (framing_count != 0)
      fail("the bench model saw a framing error");

    // a core reset with nothing in flight leaves every register as it was
    repeat (EVENT_WINDOW + 4) core_tick();
    if (!step_known || step_expected == 0)
      fail("the last symbol left no step to keep across the core reset");
    pulse_core_reset(4, 1'b0, REG_CONTROL);
    repeat (8) core_tick();
    check_all_registers();
    finish_run();
  endtask

  task automatic test_reset_axil();
    int first;
    int count;
    int chosen;
    int other;
    logic [31:0] value;
    longint taken;
    load_case("random_settings", first);
    count = case_size[0];
    set_watchdog(200000);

    // a symbol with iterations and settings away from the reset values
    chosen = -1;
    for (int g = first; g < first + count; g++)
      if (chosen < 0 && !symbol_malformed(g) && symbol_iterations(g) > 0
          && (cfg_mem[g][30:16] != RESET_CLIP_LEVEL || cfg_mem[g][44:32] != RESET_EXT_LIMIT))
        chosen = g;
    if (chosen < 0)
      fail("random_settings has no symbol with iterations and non-default settings");
    other = first;
    while (other == chosen || symbol_malformed(other))
      other++;
    start_up();
    offer(chosen);
    source_hold = 1'b1;
    offer(other, 0, 1'b0, 1'b1, 1'b0, -1, 1'b1);
    while (accept_count < 1)
      core_tick();
    wait_until(accept_edge[0] + 2000);

    // a write and a read wait for their responses when the reset comes
    axil_lock();
    s_axil_awaddr <= REG_CONTROL;
    s_axil_wdata <= 32'h1;
    s_axil_wstrb <= 4'hF;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid <= 1'b1;
    s_axil_araddr <= REG_CLIP_LEVEL;
    s_axil_arvalid <= 1'b1;
    do
      axil_tick();
    while (!ax_aw_fire);
    model_write(REG_CONTROL, 32'h1, 4'hF, ax_core_edge);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    while (!ax_ar_fire)
      axil_tick();
    s_axil_arvalid <= 1'b0;
    repeat (3) axil_tick();
    if (!s_axil_bvalid || !s_axil_rvalid)
      fail("responses not waiting before the register reset");
    axil_rst_n <= 1'b0;
    repeat (4) axil_tick();
    axil_rst_n <= 1'b1;
    axil_read_start(REG_CONTROL);
    axil_read_finish(0, value, taken);
    axil_unlock();
    if (value != {30'b0, RESET_CONTROL})
      fail($sformatf("CONTROL reads %h right after the register reset", value));
    check_all_registers();

    // the next symbol gets its settings again
    source_hold = 1'b0;
    wait_outputs();
    if (on_time_count != 2)
      fail($sformatf("%0d symbols came out, expected 2", on_time_count));
    finish_run();
  endtask

  task automatic test_reset_both();
    int first;
    int g;
    int old_value;
    int counted;
    int lost;
    logic [31:0] value;
    longint taken;
    longint target;
    int kind;
    int trial_offsets [$];
    load_case("workload", first);
    g = first;
    set_watchdog(400000);

    // random start, then both resets together at their minimum lengths
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (5) core_tick();
    while (axil_clk != 1'b1)
      core_tick();
    fork
      begin
        rst_n <= 1'b0;
        repeat (4) core_tick();
        rst_n <= 1'b1;
      end
      begin
        axil_rst_n <= 1'b0;
        repeat (4) axil_tick();
        axil_rst_n <= 1'b1;
      end
    join
    repeat (10) core_tick();
    check_all_registers();

    // Both resets again in test mode, which bypasses the synchronizers, so the handshakes fall
    // at the first edge. A read waits for rready when they come.
    axil_lock();
    axil_read_start(REG_CONTROL);
    do
      axil_tick();
    while (!ax_ar_fire);
    s_axil_arvalid <= 1'b0;
    axil_tick();
    if (!s_axil_rvalid || !s_axis_tready)
      fail("no read data waiting, or s_axis_tready low, before the resets in test mode");
    test_mode <= 1'b1;
    rst_n <= 1'b0;
    axil_rst_n <= 1'b0;
    core_tick();
    if (s_axis_tready || m_axis_tvalid)
      fail("s_axis_tready or m_axis_tvalid high after the first edge of a core reset in test mode");
    axil_tick();
    if (s_axil_rvalid || s_axil_arready || s_axil_awready || s_axil_wready || s_axil_bvalid)
      fail("an AXI4-Lite handshake output high after the first edge of a register reset in test mode");
    repeat (2) axil_tick();
    test_mode <= 1'b0;
    repeat (2) axil_tick();
    rst_n <= 1'b1;
    axil_rst_n <= 1'b1;
    axil_unlock();
    repeat (10) core_tick();
    check_all_registers();

    // a reset of each kind in each cycle around the counter event
    counted = 0;
    lost = 0;
    for (int offset = -3; offset <= 14; offset++)
      trial_offsets.push_back(offset);
    trial_offsets.push_back(40);
    trial_offsets.push_back(-1000);
    trial_offsets.push_back(-60);
    for (int offset = -20; offset <= 14; offset++)
      trial_offsets.push_back(offset);
    trial_offsets.push_back(60);
    kind = 0;
    foreach (trial_offsets[i]) begin
      int offset;
      offset = trial_offsets[i];
      if (offset == -1000) begin
        kind = 1;
        continue;
      end
      begin
        reg_read(REG_SYMBOLS, value, taken);
        old_value = int'(value);
        source_hold = 1'b1;
        offer(g, 0, 1'b0, 1'b0, 1'b0, -1, 1'b1);
        while (!(source_waiting_last && source_symbol == g))
          core_tick();
        target = edge_count + 24 + (offset < 0 ? -offset : 0);
        source_release = target;
        source_hold = 1'b0;
        wait_until(target + offset - 1);
        if (kind == 0) begin
          rst_n <= 1'b0;
          wait_until(target + offset + 3);
          rst_n <= 1'b1;
        end else begin
          axil_rst_n <= 1'b0;
          wait_until(target + offset + 7);
          axil_rst_n <= 1'b1;
          wait_until(target + (offset > 0 ? offset : 0) + 40);
          rst_n <= 1'b0;
          repeat (4) core_tick();
          rst_n <= 1'b1;
        end
        wait_source_idle();
        if ((kind == 1 || offset >= 0) && source_last_edge != target)
          fail($sformatf("trial at offset %0d: last cell taken at %0d instead of %0d", offset, source_last_edge, target));
        wait_until(target + (offset > 0 ? offset : 0) + 80);
        reg_read(REG_SYMBOLS, value, taken);
        if (kind == 0 && int'(value) > old_value + 1)
          fail($sformatf("core reset %0d cycles from the last cell: SYMBOLS went from %0d to %0d", offset, old_value, value));
        if (kind == 1 && value > 1)
          fail($sformatf("register reset %0d cycles from the last cell: SYMBOLS reads %0d", offset, value));
        if (model_check(REG_SYMBOLS, value, taken) != "")
          fail($sformatf("%s reset %0d cycles from the last cell: %s", kind == 0 ? "core" : "register",
                         offset, model_check(REG_SYMBOLS, value, taken)));
        if ((kind == 0 && int'(value) == old_value + 1) || (kind == 1 && value == 1))
          counted++;
        else
          lost++;
        $display("%s reset at offset %0d: SYMBOLS %0d to %0d", kind == 0 ? "core" : "register", offset, old_value, value);
      end
    end
    $display("reset trials: %0d counted the event, %0d did not", counted, lost);
    finish_run();
  endtask

  task automatic test_iter0_then3();
    int first;
    int count;
    load_case("iter0_then3", first);
    count = case_size[0];
    set_watchdog(longint'(count + 3) * 50000);
    start_up();
    offer_case(first, count);
    offer(first);
    wait_outputs();
    if (late_count != 0)
      fail("a symbol was late");
    finish_run();
  endtask

  // Every committed vector that the run has loaded must agree with the model first.
  task automatic model_against_vectors(input int first, input int count);
    int scratch;
    logic [39:0] expected;
    logic [39:0] made;
    scratch = out_total;
    for (int g = first; g < first + count; g++) begin
      if (symbol_malformed(g))
        continue;
      for (int k = 0; k < 3; k++)
        steps_scratch[k] = steps_mem[3 * g + k];
      model_symbol(g, scratch);
      for (int k = 0; k < symbol_iterations(g); k++)
        if (steps_mem[3 * g + k] != steps_scratch[k])
          fail($sformatf("reference model gives step %04h in iteration %0d of %s, the vectors %04h",
                         steps_mem[3 * g + k], k, symbol_label(g), steps_scratch[k]));
      for (int k = 0; k < 3; k++)
        steps_mem[3 * g + k] = steps_scratch[k];
      for (int c = 0; c < CELLS; c++) begin
        expected = out_mem[symbol_out_base[g] + c];
        made = out_mem[scratch + c];
        if (made != expected)
          fail($sformatf("reference model gives %h for cell %0d of %s, the vectors %h", made, c, symbol_label(g), expected));
        out_mem[scratch + c] = '1;
      end
    end
  endtask

  task automatic test_edge();
    int first;
    logic [63:0] settings [];
    int style [];
    load_case("fullscale", first);
    load_case("clip_zero", first);
    load_case("ext_limit", first);
    model_against_vectors(0, symbol_total);

    // A quiet QPSK symbol and QAM points under clip levels near the rms, and cells of any value.
    // The small caps keep the moves short of the limit, so every unit of the correction shows.
    settings = new[3];
    settings[0] = {16'h0400, 3'b0, 13'd420, 1'b0, 15'd450, 16'd3};
    settings[1] = {16'h0300, 3'b0, 13'd6000, 1'b0, 15'd5000, 16'd2};
    settings[2] = {16'h0100, 3'b0, 13'd8191, 1'b0, 15'd9000, 16'd1};
    style = '{0, 1, 2};
    make_case("made", settings, style, first);
    set_watchdog(longint'(symbol_total + 2) * 50000);
    start_up();
    offer_case(0, symbol_total);
    finish_run();
  endtask

  task automatic test_framing();
    int first;
    int count;
    load_case("framing", first);
    count = case_size[0];
    set_watchdog(longint'(count + 5) * 50000);
    start_up();
    offer_case(first, count);
    wait_source_idle();

    // symbols offered too early, while no half is free and while the engine is busy
    if (source_first_wait < 1000 || source_last_wait < 1000) begin
      for (int g = first; g < first + count; g++)
        if (!symbol_malformed(g))
          offer(g);
    end
    wait_outputs();
    if (source_first_wait < 1000)
      fail($sformatf("no first cell was held off long, longest wait %0d", source_first_wait));
    if (source_last_wait < 1000)
      fail($sformatf("no last cell was held off long, longest wait %0d", source_last_wait));
    if (framing_count != count - well_formed(first, count))
      fail($sformatf("%0d framing errors, the case has %0d malformed symbols", framing_count, count - well_formed(first, count)));
    $display("longest hold-off: first cell %0d cycles, last cell %0d cycles", source_first_wait, source_last_wait);
    finish_run();
  endtask

  task automatic phase_event_check();
    repeat (EVENT_WINDOW + 2) core_tick();
    reg_check(REG_SYMBOLS);
    reg_check(REG_STATUS);
    if (framing_expected) begin
      reg_write(REG_STATUS, 32'h1);
      reg_check(REG_STATUS);
    end
  endtask

  task automatic test_clock_phase();
    int first;
    int count;
    int a;
    int b;
    load_case("iter0_then3", first);
    count = case_size[0];
    set_watchdog(300000);
    a = first;
    b = first + (count > 1 ? 1 : 0);
    start_up();
    for (int phase = 0; phase < 2; phase++) begin
      offer(phase == 0 ? a : b, 0, 1'b0, 1'b1, 1'b0, phase);
      wait_source_idle();
      phase_event_check();
      offer(a, 32 + phase, 1'b1, 1'b0, 1'b0, phase);
      wait_source_idle();
      phase_event_check();
    end
    if (!accept_phase_seen[0] || !accept_phase_seen[1])
      fail("symbols were not accepted on both axil_clk phases");
    if (!framing_phase_seen[0] || !framing_phase_seen[1])
      fail("framing errors did not fall on both axil_clk phases");
    wait_outputs();
    finish_run();
  endtask

  task automatic test_symbol_rate();
    int first;
    int count;
    load_case("symbol_rate", first);
    count = case_size[0];
    set_watchdog(longint'(count + 2) * 50000);
    ready_mode = READY_BURSTS;
    status_each_symbol = 1'b1;
    start_up();
    for (int g = first; g < first + count; g++)
      offer(g, 0, 1'b0, 1'b1, 1'b1);
    wait_outputs();
    for (int n = 1; n < accept_count; n++)
      if (accept_edge[n] - accept_edge[n - 1] != SYMBOL_PERIOD)
        $display("note: symbol %0d taken %0d cycles after the previous one", n, accept_edge[n] - accept_edge[n - 1]);
    if (late_count != 0)
      fail("a symbol was late at the symbol rate");
    finish_run();
  endtask

  // Symbols as fast as the block takes them, with so little engine work that the free
  // halves set the pace. They come in pairs, the second taken 853 cycles after the
  // first, so its output follows the first one's without a gap.
  task automatic test_back_to_back();
    int first;
    int count;
    load_case("back_to_back", first);
    count = case_size[0];
    set_watchdog(longint'(count + 2) * 50000);
    status_each_symbol = 1'b1;
    start_up();
    offer_case(first, count);
    wait_outputs();
    if (on_time_count != count || late_count != 0)
      fail($sformatf("%0d of %0d symbols on time and %0d late with the output always ready",
                     on_time_count, count, late_count));
    if (source_first_wait < 1000)
      fail($sformatf("no first cell waited long for a free half, longest wait %0d", source_first_wait));
    if (adjacent_count != count / 2)
      fail($sformatf("%0d symbols started on the output right after the previous one, expected %0d",
                     adjacent_count, count / 2));
    $display("first cells held off up to %0d cycles, %0d symbols right after the previous one",
             source_first_wait, adjacent_count);
    finish_run();
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("test %s, clock period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "constellations": test_constellations();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_axil": test_reset_axil();
      "reset_both": test_reset_both();
      "iter0_then3": test_iter0_then3();
      "edge": test_edge();
      "framing": test_framing();
      "clock_phase": test_clock_phase();
      "symbol_rate": test_symbol_rate();
      "back_to_back": test_back_to_back();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
  end

endmodule

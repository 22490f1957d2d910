// Wallace tree of 3:2 compressors, any number of rows down to a sum and a carry row
module ace_csa_tree #(
  parameter int N = 16,
  parameter int ROWS = 3
) (
  input  logic [ROWS-1:0][N-1:0] rows,
  output logic [N-1:0]           sum,
  output logic [N-1:0]           carry
);

  function automatic int level_rows(int depth);
    int count;
    count = ROWS;
    for (int l = 0; l < depth; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int depth;
    depth = 0;
    while (level_rows(depth) > 2) begin
      depth++;
    end
    return depth;
  endfunction

  localparam int LEVELS = level_count();

  if (ROWS < 2) begin : g_bad_rows
    $fatal(1, "ace_csa_tree: needs at least two rows");
  end

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = level_rows(l);
    logic [COUNT-1:0][N-1:0] part;

    if (l == 0) begin : g_input
      assign part = rows;
    end else begin : g_compress
      localparam int PREVIOUS = level_rows(l - 1);
      for (genvar g = 0; g < PREVIOUS / 3; g++) begin : g_group
        logic [N-1:0] x;
        logic [N-1:0] y;
        logic [N-1:0] z;
        logic [N-2:0] majority;
        assign x = g_level[l-1].part[3*g];
        assign y = g_level[l-1].part[3*g + 1];
        assign z = g_level[l-1].part[3*g + 2];
        assign majority = (x[N-2:0] & y[N-2:0]) | (x[N-2:0] & z[N-2:0]) | (y[N-2:0] & z[N-2:0]);
        assign part[2*g] = x ^ y ^ z;
        assign part[2*g + 1] = {majority, 1'b0};
      end
      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : g_pass
        assign part[2*(PREVIOUS/3) + r] = g_level[l-1].part[3*(PREVIOUS/3) + r];
      end
    end
  end

  assign sum = g_level[LEVELS].part[0];
  assign carry = g_level[LEVELS].part[1];

endmodule

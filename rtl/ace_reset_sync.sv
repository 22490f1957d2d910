// Reset synchronizer, active-low in, active-high out
module ace_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stages;

  // No asynchronous clear, so the flops only change on clock edges
  always_ff @(posedge clk) begin
    stages <= {stages[0], ~reset_n};
  end

  assign rst = test_mode ? ~reset_n : stages[1];

endmodule

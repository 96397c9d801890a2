// Reset synchronizer with a test-mode bypass

module pimc_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out,
    output logic srst_n_out
);

  logic [1:0] stage;
  logic       stage_held;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // stage[1] of the edge before, without a clear so that it changes only on a clock edge
  always_ff @(posedge clk) begin
    stage_held <= stage[1];
  end

  // stage[1] is the one release point of both resets. srst_n_out stays high through the
  // asynchronous clear until stage_held falls at the next edge, so it changes only on an edge.
  assign rst_n_out = test_mode ? rst_n_in : stage[1];
  assign srst_n_out = test_mode ? rst_n_in : stage[1] | stage_held;

endmodule

// Two-stage reset synchronizer with a test-mode bypass

module pimc_reset_sync #(
    parameter bit SYNC_ASSERT = 1'b0
) (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

  logic [1:0] stage;

  // SYNC_ASSERT = 1 has no asynchronous clear, so the output changes only on a clock edge
  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage <= {stage[0], rst_n_in};
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage <= 2'b00;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end
  end

  // scan shift takes the port reset
  assign rst_n_out = test_mode ? rst_n_in : stage[1];

endmodule

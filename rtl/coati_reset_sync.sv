// Reset synchronizer

module coati_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  // Scan flops have no asynchronous reset, so both edges of the reset pass
  // two flops here and the domain is reset synchronously behind them.
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_async_n};
  end

  // hold inactive in test mode
  assign rst_sync_n = stages[1] | test_mode;

endmodule

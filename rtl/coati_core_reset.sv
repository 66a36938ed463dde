// Core reset tree

module coati_core_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       test_mode,
  output logic       reset_west,
  output logic       reset_middle,
  output logic       reset_east,
  output logic [3:0] reset_column,
  output logic [3:0] partition_rst_n
);

  logic released;

  coati_reset_sync u_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (released)
  );

  // One register per region, so every region leaves reset in the same cycle.
  always_ff @(posedge core_clk) begin
    reset_west <= ~released;
    reset_middle <= ~released;
    reset_east <= ~released;
    reset_column <= {4{~released}};
    partition_rst_n <= {4{released}};
  end

endmodule

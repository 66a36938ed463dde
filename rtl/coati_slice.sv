// Register slice

module coati_slice #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic gated_clk;

  coati_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      data_out <= '0;
    end else begin
      data_out <= data_in;
    end
  end

endmodule

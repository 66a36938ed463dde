// Report port credits

module coati_report_port (
  input  logic clk,
  input  logic scan_en,
  input  logic reset,
  input  logic report_valid,
  output logic report_ready,
  output logic report_take,
  input  logic credit_return,
  output logic home
);

  localparam logic [1:0] CREDITS = 2'd2;

  logic       gated_clk;
  logic [1:0] credit;
  logic [1:0] credit_next;

  coati_clock_gate u_gate (
    .clk         (clk),
    .enable      (report_valid | ~report_ready | credit_return | ~home | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The merge holds two bundles of this lane, so the partition is offered
  // ready only against a free place there.
  assign report_take = report_valid & report_ready;
  assign credit_next = credit - 2'(report_take) + 2'(credit_return);
  assign home = (credit == CREDITS);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      credit <= CREDITS;
      report_ready <= 1'b0;
    end else begin
      credit <= credit_next;
      report_ready <= (credit_next != '0);
    end
  end

endmodule

// Match report FIFO

module coati_report_fifo
  import coati_pkg::*;
#(
  parameter int DEPTH = 4,
  localparam int OCCUPANCY_W = $clog2(DEPTH + 2)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // bundle of this cycle's reads
  input  logic                         write,
  input  logic [REPORT_W-1:0]          write_bundle,

  // report port
  output logic                         report_valid,
  output logic [REPORT_W-1:0]          report_data,
  input  logic                         report_ready,

  // bundles held, output register included
  output logic [OCCUPANCY_W-1:0]       occupancy
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic                               control_clk;
  logic                               output_clk;
  logic [POINTER_W-1:0]               head;
  logic [POINTER_W-1:0]               tail;
  logic [COUNT_W-1:0]                 count;
  logic [DEPTH-1:0][REPORT_W-1:0]     entry;
  logic                               output_free;
  logic                               empty;
  logic                               load;
  logic                               push;
  logic                               pop;
  logic [COUNT_W-1:0]                 count_after_pop;

  // A bundle goes straight to the output register when nothing is ahead of
  // it, which keeps the report latency at four cycles without back-pressure.
  assign output_free = !report_valid || report_ready;
  assign empty = (count == '0);
  assign load = output_free && (!empty || write);
  assign push = write && !(output_free && empty);
  assign pop = output_free && !empty;

  // The write comes from this cycle's SRAM reads, so it selects last.
  assign count_after_pop = count - COUNT_W'(pop);

  // pointers and output valid
  coati_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write || report_valid || !empty || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      report_valid <= 1'b0;
    end else begin
      head <= head + POINTER_W'(pop);
      tail <= push ? tail + 1'b1 : tail;
      count <= push ? count_after_pop + 1'b1 : count_after_pop;
      report_valid <= load || !output_free;
    end
  end

  // entries, each clocked only when written
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [REPORT_W-1:0] bundle;

    coati_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (tail == POINTER_W'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bundle <= write_bundle;
    end

    assign entry[index] = bundle;
  end

  // output register
  coati_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    report_data <= empty ? write_bundle : entry[head];
  end

  assign occupancy = OCCUPANCY_W'(count) + OCCUPANCY_W'(report_valid);

endmodule

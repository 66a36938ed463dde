// Lane credit and idle

module coati_lane_credit
  import coati_pkg::*;
#(
  parameter int REPORT_DEPTH = 4,
  parameter int HANDOFF_SHARE = 8,
  localparam int REPORT_OCCUPANCY_W = $clog2(REPORT_DEPTH + 2),
  localparam int HANDOFF_COUNT_W = $clog2(HANDOFF_SHARE + 1)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // bytes on their way
  input  logic                          accept,
  input  logic                          input_valid,
  input  logic                          compare,

  // reports
  input  logic                          report_slot,
  input  logic [REPORT_OCCUPANCY_W-1:0] report_occupancy,
  input  logic                          report_leave,

  // hand-offs
  input  logic                          last_level_live,
  input  logic [GATHER_COUNT_W-1:0]     gather_walks,
  input  logic [HANDOFF_COUNT_W-1:0]    handoff_count,
  input  logic                          handoff_leave,

  input  logic                          busy,

  output logic                          in_ready,
  output logic                          in_idle
);

  localparam int NEED_W = $clog2(REPORT_DEPTH + HANDOFF_SHARE + 8);

  logic              credit_clk;
  logic              ready_next;
  logic              idle_next;
  logic [NEED_W-1:0] bytes_ahead;
  logic [NEED_W-1:0] report_need;
  logic [NEED_W-1:0] handoff_need;

  // Each byte accepted up to the next cycle is taken to give one bundle and
  // one hand-off until it can no longer give them. The byte taken now, the
  // input register and the next cycle's byte are counted here, the broadcast
  // byte and the reads of the byte before it below.
  assign bytes_ahead = NEED_W'(accept) + NEED_W'(input_valid) + NEED_W'(1);

  // room in the report FIFO and output register
  assign report_need = NEED_W'(report_occupancy) - NEED_W'(report_leave)
                     + NEED_W'(report_slot) + NEED_W'(compare) + bytes_ahead;

  // room in the lane's share of the hand-off queue
  assign handoff_need = NEED_W'(handoff_count) - NEED_W'(handoff_leave)
                      + NEED_W'(gather_walks) + NEED_W'(compare && last_level_live) + bytes_ahead;

  assign ready_next = (report_need <= NEED_W'(REPORT_DEPTH + 1)) && (handoff_need <= NEED_W'(HANDOFF_SHARE));
  assign idle_next = !(accept || busy);

  // Clock ready and idle only when one of them changes. Both change a few
  // times a packet, and on the partition's clock they were the tree's only
  // register sinks, which it balanced against the gates with delay buffers.
  coati_clock_gate u_gate (
    .clk         (clk),
    .enable      ((ready_next != in_ready) || (idle_next != in_idle) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      in_idle <= 1'b1;
    end else begin
      in_ready <= ready_next;
      in_idle <= idle_next;
    end
  end

endmodule

// Hand-off queue

module coati_handoff_queue
  import coati_pkg::*;
#(
  parameter int SHARE = 8,
  localparam int LANE_COUNT_W = $clog2(SHARE + 1)
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,

  // complete walks of the lanes, without the lane bit
  input  logic [LANES_PER_PARTITION-1:0]                 write,
  input  logic [LANES_PER_PARTITION*(HANDOFF_W-1)-1:0]   write_walk,

  // hand-off port
  output logic                                           handoff_valid,
  output logic [HANDOFF_W-1:0]                           handoff_data,
  input  logic                                           handoff_ready,

  // entries of each lane, output register included
  output logic [LANES_PER_PARTITION*LANE_COUNT_W-1:0]    lane_count,
  output logic [LANES_PER_PARTITION-1:0]                 lane_leave,

  // a walk is written or held
  output logic                                           active
);

  // Each lane holds at most SHARE entries, so the queue never overflows and
  // the output register needs no slot of its own.
  localparam int DEPTH = LANES_PER_PARTITION * SHARE;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int LANE_W = $clog2(LANES_PER_PARTITION);

  logic                                                  control_clk;
  logic                                                  output_clk;
  logic [POINTER_W-1:0]                                  head;
  logic [POINTER_W-1:0]                                  tail;
  logic [COUNT_W-1:0]                                    count;
  logic [LANES_PER_PARTITION-1:0][LANE_COUNT_W-1:0]      lane_held;
  logic [LANES_PER_PARTITION-1:0][POINTER_W-1:0]         slot;
  logic [COUNT_W-1:0]                                    written;
  logic [DEPTH-1:0][HANDOFF_W-1:0]                       entry;
  logic                                                  leave;
  logic                                                  load;

  // place the lanes' walks in lane order behind the tail
  always_comb begin
    written = '0;
    for (int lane = 0; lane < LANES_PER_PARTITION; lane++) begin
      slot[lane] = tail + POINTER_W'(written);
      written = written + COUNT_W'(write[lane]);
    end
  end

  assign leave = handoff_valid && handoff_ready;
  assign load = (!handoff_valid || handoff_ready) && (count != '0);

  assign active = (|write) || handoff_valid || (count != '0);

  // pointers, counts and output valid
  coati_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      handoff_valid <= 1'b0;
    end else begin
      head <= head + POINTER_W'(load);
      tail <= tail + POINTER_W'(written);
      count <= count + written - COUNT_W'(load);
      handoff_valid <= load || (handoff_valid && !handoff_ready);
    end
  end

  for (genvar lane = 0; lane < LANES_PER_PARTITION; lane++) begin : g_lane
    assign lane_leave[lane] = leave && (handoff_data[HANDOFF_LANE_BIT +: LANE_W] == LANE_W'(lane));

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        lane_held[lane] <= '0;
      end else begin
        lane_held[lane] <= lane_held[lane] + LANE_COUNT_W'(write[lane]) - LANE_COUNT_W'(lane_leave[lane]);
      end
    end

    assign lane_count[lane * LANE_COUNT_W +: LANE_COUNT_W] = lane_held[lane];
  end

  // entries, each clocked only when written
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                 entry_clk;
    logic                 entry_write;
    logic [HANDOFF_W-1:0] entry_walk;
    logic [HANDOFF_W-1:0] walk;

    always_comb begin
      entry_write = 1'b0;
      entry_walk = '0;
      for (int lane = 0; lane < LANES_PER_PARTITION; lane++) begin
        if (write[lane] && (slot[lane] == POINTER_W'(index))) begin
          entry_write = 1'b1;
          entry_walk = {LANE_W'(lane), write_walk[lane * (HANDOFF_W - 1) +: HANDOFF_W - 1]};
        end
      end
    end

    coati_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      walk <= entry_walk;
    end

    assign entry[index] = walk;
  end

  // output register
  coati_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    handoff_data <= entry[head];
  end

endmodule

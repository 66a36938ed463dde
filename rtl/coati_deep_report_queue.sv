// Deep report queue

module coati_deep_report_queue
  import coati_pkg::*;
(
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             reset,

  input  logic [DEEP_LEVELS-1:0]           level_valid,
  input  logic [DEEP_LEVELS*PID_W-1:0]     level_pid,
  input  logic [DEEP_LEVELS*OFFSET_W-1:0]  level_offset,
  input  logic [DEEP_LEVELS*SEQ_W-1:0]     level_sequence,
  input  logic [DEEP_LEVELS*3-1:0]         level_lane,

  output logic                             head_valid,
  output logic [DEEP_LEVELS-1:0]           head_slots,
  output logic [DEEP_LEVELS*PID_W-1:0]     head_pid,
  output logic [DEEP_LEVELS*OFFSET_W-1:0]  head_offset,
  output logic [DEEP_LEVELS*SEQ_W-1:0]     head_sequence,
  output logic [DEEP_LEVELS*3-1:0]         head_lane,
  input  logic                             emit,
  input  logic [DEEP_LEVELS-1:0]           emit_slot,

  output logic                             can_take,
  output logic [LANES-1:0]                 lane_busy
);

  localparam int DEPTH = 8;
  localparam int SLOT_W = PID_W + OFFSET_W + SEQ_W + 3;
  localparam int ROW_W = DEEP_LEVELS * SLOT_W;
  // Writes can still arrive from the report register and from each cycle of
  // a walk taken now, so the arbiter stops while fewer places remain.
  localparam int RESERVE = DEEP_LEVELS + 2;

  logic                   gated_clk;
  logic [DEEP_LEVELS-1:0] report_slots;
  logic [ROW_W-1:0]     report_entry;
  logic [ROW_W-1:0]     incoming;
  logic [DEEP_LEVELS-1:0] slots [DEPTH];
  logic [ROW_W-1:0]     entry [DEPTH];
  logic [DEPTH-1:0]       entry_clk;
  logic [2:0]             write_index;
  logic [2:0]             read_index;
  logic [3:0]             count;
  logic [3:0]             count_next;
  logic                   push;
  logic                   pop;
  logic [DEEP_LEVELS-1:0] head_remaining;

  coati_clock_gate u_gate (
    .clk         (clk),
    .enable      ((|level_valid) | (|report_slots) | (count != '0) | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // report register, one deep-level cycle
  always_comb begin
    for (int level = 0; level < DEEP_LEVELS; level++) begin
      incoming[level*SLOT_W +: SLOT_W] = {level_lane[level*3 +: 3],
                                          level_sequence[level*SEQ_W +: SEQ_W],
                                          level_offset[level*OFFSET_W +: OFFSET_W],
                                          level_pid[level*PID_W +: PID_W]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      report_slots <= '0;
    end else begin
      report_slots <= level_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (level_valid != '0) begin
      report_entry <= incoming;
    end
  end

  // queue
  assign push = (report_slots != '0);
  assign head_valid = (count != '0);
  assign head_remaining = slots[read_index] & ~emit_slot;
  assign pop = emit & (head_remaining == '0);
  assign count_next = count + 4'(push) - 4'(pop);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      can_take <= 1'b1;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      count <= count_next;
      can_take <= (count_next <= 4'(DEPTH - RESERVE));
    end
  end

  // Slots are cleared as they are emitted, so a free entry holds none.
  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (reset) begin
        slots[index] <= '0;
      end else if (push && write_index == 3'(index)) begin
        slots[index] <= report_slots;
      end else if (emit && read_index == 3'(index)) begin
        slots[index] <= head_remaining;
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    coati_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_index == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [ROW_W-1:0] row;

    always_ff @(posedge entry_clk[index]) begin
      row <= report_entry;
    end

    assign entry[index] = row;
  end

  // head entry
  assign head_slots = slots[read_index];

  always_comb begin
    for (int level = 0; level < DEEP_LEVELS; level++) begin
      {head_lane[level*3 +: 3],
       head_sequence[level*SEQ_W +: SEQ_W],
       head_offset[level*OFFSET_W +: OFFSET_W],
       head_pid[level*PID_W +: PID_W]} = entry[read_index][level*SLOT_W +: SLOT_W];
    end
  end

  // lanes with a report here
  always_comb begin
    lane_busy = '0;
    for (int level = 0; level < DEEP_LEVELS; level++) begin
      if (report_slots[level]) begin
        lane_busy[report_entry[level*SLOT_W + SLOT_W - 3 +: 3]] = 1'b1;
      end
      for (int index = 0; index < DEPTH; index++) begin
        if (slots[index][level]) begin
          lane_busy[entry[index][level*SLOT_W + SLOT_W - 3 +: 3]] = 1'b1;
        end
      end
    end
  end

endmodule

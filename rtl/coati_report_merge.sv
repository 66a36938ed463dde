// Report merge

module coati_report_merge
  import coati_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            reset,

  input  logic [LANES-1:0]                lane_push,
  input  logic [LANES*REPORT_W-1:0]       lane_bundle,
  output logic [LANES-1:0]                lane_credit,

  input  logic                            deep_valid,
  input  logic [DEEP_LEVELS-1:0]          deep_slots,
  input  logic [DEEP_LEVELS*PID_W-1:0]    deep_pid,
  input  logic [DEEP_LEVELS*OFFSET_W-1:0] deep_offset,
  input  logic [DEEP_LEVELS*SEQ_W-1:0]    deep_sequence,
  input  logic [DEEP_LEVELS*3-1:0]        deep_lane,
  output logic                            deep_emit,
  output logic [DEEP_LEVELS-1:0]          deep_emit_slot,
  input  logic [LANES-1:0]                deep_busy,

  input  logic [LANES-1:0]                marker_request,
  output logic [LANES-1:0]                marker_done,

  input  logic                            pattern_write,
  input  logic [CFG_ADDR_W-1:0]           pattern_addr,
  input  logic [ENTRY_W-1:0]              pattern_data,

  input  logic                            write_open,
  input  logic                            fifo_room,
  output logic                            fifo_write,
  output logic [63:0]                     fifo_record,

  output logic                            idle
);

  localparam int SOURCES = LANES + 2;
  localparam int DEEP_SOURCE = LANES;
  localparam int MARKER_SOURCE = LANES + 1;

  logic                      gated_clk;
  logic                      active;

  logic [LOCAL_LEVELS-1:0]   head_mask [LANES];
  logic [REPORT_W-1:0]       head_bundle [LANES];
  logic [REPORT_W-1:0]       spare_bundle [LANES];
  logic [LANES-1:0]          head_valid;
  logic [LANES-1:0]          spare_valid;
  logic [LANES-1:0]          head_valid_next;
  logic [LANES-1:0]          spare_valid_next;
  logic [LANES-1:0]          advance;
  logic [LANES-1:0]          pop;
  logic [LOCAL_LEVELS-1:0]   lane_lowest [LANES];
  logic [LOCAL_LEVELS-1:0]   lane_remaining [LANES];
  logic [PID_W-1:0]          lane_pid [LANES];

  logic [DEEP_LEVELS-1:0]    deep_lowest;
  logic [PID_W-1:0]          deep_record_pid;
  logic [OFFSET_W-1:0]       deep_record_offset;
  logic [SEQ_W-1:0]          deep_record_sequence;
  logic [2:0]                deep_record_lane;

  logic [LANES-1:0]          marker_wanted;
  logic [LANES-1:0]          marker_eligible;
  logic [LANES-1:0]          marker_lowest;
  logic [2:0]                marker_lane;
  logic [LANES-1:0]          deep_busy_seen;

  logic [SOURCES-1:0]        request;
  logic [SOURCES-1:0]        masked;
  logic [SOURCES-1:0]        grant;
  logic [SOURCES-1:0]        grant_mask;
  logic                      issue;

  logic [PID_W-1:0]          record_pid;
  logic [OFFSET_W-1:0]       record_offset;
  logic [SEQ_W-1:0]          record_sequence;
  logic [2:0]                record_lane;

  logic                      stage_valid;
  logic                      stage_marker;
  logic [OFFSET_W-1:0]       stage_offset;
  logic [SEQ_W-1:0]          stage_sequence;
  logic [2:0]                stage_lane;
  logic [ENTRY_W-1:0]        entry;

  assign active = (|lane_push) | (|head_valid) | deep_valid | (|marker_request)
                | (|marker_wanted) | stage_valid | (|lane_credit) | (|marker_done)
                | (deep_busy != deep_busy_seen) | ~idle;

  coati_clock_gate u_gate (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // two bundles per lane
  assign advance = pop | ~head_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_valid_next[lane] = head_valid[lane];
      spare_valid_next[lane] = spare_valid[lane];
      if (advance[lane]) begin
        head_valid_next[lane] = spare_valid[lane] | lane_push[lane];
        spare_valid_next[lane] = spare_valid[lane] & lane_push[lane];
      end else if (lane_push[lane]) begin
        spare_valid_next[lane] = 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      head_valid <= '0;
      spare_valid <= '0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (advance[lane] && (spare_valid[lane] || lane_push[lane])) begin
        head_bundle[lane] <= spare_valid[lane] ? spare_bundle[lane]
                                               : lane_bundle[lane*REPORT_W +: REPORT_W];
      end
      if (lane_push[lane] && (spare_valid[lane] || !advance[lane])) begin
        spare_bundle[lane] <= lane_bundle[lane*REPORT_W +: REPORT_W];
      end
    end
  end

  // Records of one bundle leave shortest pattern first. The head's mask
  // keeps the levels not yet sent.
  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (advance[lane] && (spare_valid[lane] || lane_push[lane])) begin
        head_mask[lane] <= spare_valid[lane]
                         ? spare_bundle[lane][REPORT_VALID_LSB +: LOCAL_LEVELS]
                         : lane_bundle[lane*REPORT_W + REPORT_VALID_LSB +: LOCAL_LEVELS];
      end else if (grant[lane]) begin
        head_mask[lane] <= lane_remaining[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_lowest[lane] = head_mask[lane] & (~head_mask[lane] + 1'b1);
      lane_remaining[lane] = head_mask[lane] & ~lane_lowest[lane];
      lane_pid[lane] = '0;
      for (int level = 0; level < LOCAL_LEVELS; level++) begin
        lane_pid[lane] = lane_pid[lane]
                       | ({PID_W{lane_lowest[lane][level]}}
                          & head_bundle[lane][REPORT_PID_LSB + PID_W*level +: PID_W]);
      end
      pop[lane] = grant[lane] & (lane_remaining[lane] == '0);
    end
  end

  // deep queue head
  assign deep_lowest = deep_slots & (~deep_slots + 1'b1);
  assign deep_emit = grant[DEEP_SOURCE];
  assign deep_emit_slot = deep_lowest;

  always_comb begin
    deep_record_pid = '0;
    deep_record_offset = '0;
    deep_record_sequence = '0;
    deep_record_lane = '0;
    for (int level = 0; level < DEEP_LEVELS; level++) begin
      deep_record_pid = deep_record_pid
                      | ({PID_W{deep_lowest[level]}} & deep_pid[level*PID_W +: PID_W]);
      deep_record_offset = deep_record_offset
                         | ({OFFSET_W{deep_lowest[level]}} & deep_offset[level*OFFSET_W +: OFFSET_W]);
      deep_record_sequence = deep_record_sequence
                           | ({SEQ_W{deep_lowest[level]}} & deep_sequence[level*SEQ_W +: SEQ_W]);
      deep_record_lane = deep_record_lane
                       | ({3{deep_lowest[level]}} & deep_lane[level*3 +: 3]);
    end
  end

  // A marker waits until no walk or deep report of its lane is left in the
  // top. The feeder has already seen its partition lane and report port drain.
  assign marker_eligible = marker_wanted & ~deep_busy_seen;
  assign marker_lowest = marker_eligible & (~marker_eligible + 1'b1);

  always_comb begin
    marker_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      marker_lane = marker_lane | ({3{marker_lowest[lane]}} & 3'(lane));
    end
  end

  // round robin over lanes, deep queue and markers
  assign request = {(marker_eligible != '0), deep_valid, head_valid};
  assign issue = (request != '0) & write_open & fifo_room;
  assign masked = request & grant_mask;
  assign grant = issue ? ((masked != '0) ? (masked & (~masked + 1'b1))
                                         : (request & (~request + 1'b1)))
                       : '0;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      grant_mask <= '0;
    end else if (issue) begin
      grant_mask <= ~((grant << 1) - 1'b1);
    end
  end

  // selected record
  always_comb begin
    record_pid = {PID_W{grant[DEEP_SOURCE]}} & deep_record_pid;
    record_offset = {OFFSET_W{grant[DEEP_SOURCE]}} & deep_record_offset;
    record_sequence = {SEQ_W{grant[DEEP_SOURCE]}} & deep_record_sequence;
    record_lane = ({3{grant[DEEP_SOURCE]}} & deep_record_lane)
                | ({3{grant[MARKER_SOURCE]}} & marker_lane);
    for (int lane = 0; lane < LANES; lane++) begin
      record_pid = record_pid | ({PID_W{grant[lane]}} & lane_pid[lane]);
      record_offset = record_offset
                    | ({OFFSET_W{grant[lane]}} & head_bundle[lane][REPORT_OFFSET_LSB +: OFFSET_W]);
      record_sequence = record_sequence
                      | ({SEQ_W{grant[lane]}} & head_bundle[lane][REPORT_SEQ_LSB +: SEQ_W]);
      record_lane = record_lane | ({3{grant[lane]}} & 3'(lane));
    end
  end

  // pattern table, written only behind the configuration fence
  coati_sram_2048x39 u_pattern_table (
    .clk    (clk),
    .enable ((issue & ~grant[MARKER_SOURCE]) | pattern_write),
    .write  (pattern_write),
    .addr   (pattern_write ? pattern_addr : record_pid),
    .wdata  (pattern_data),
    .rdata  (entry)
  );

  // record stage, written into the egress FIFO with the table entry
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      marker_wanted <= '0;
      marker_done <= '0;
      lane_credit <= '0;
      deep_busy_seen <= '1;
      idle <= 1'b0;
    end else begin
      stage_valid <= issue;
      marker_wanted <= (marker_wanted | marker_request)
                     & ~({LANES{grant[MARKER_SOURCE]}} & marker_lowest);
      marker_done <= {LANES{stage_valid & stage_marker}} & (LANES'(1) << stage_lane);
      lane_credit <= pop;
      deep_busy_seen <= deep_busy;
      idle <= (head_valid == '0) & (marker_wanted == '0) & ~stage_valid & ~deep_valid
            & (deep_busy_seen == '0);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      stage_marker <= grant[MARKER_SOURCE];
      stage_offset <= record_offset;
      stage_sequence <= record_sequence;
      stage_lane <= record_lane;
    end
  end

  assign fifo_write = stage_valid;
  always_comb begin
    fifo_record = '0;
    fifo_record[ENTRY_W-1:0] = stage_marker ? MARKER_ENTRY : entry;
    fifo_record[RECORD_LANE_LSB +: 3] = stage_lane;
    fifo_record[RECORD_SEQ_LSB +: SEQ_W] = stage_sequence;
    fifo_record[RECORD_OFFSET_LSB +: OFFSET_W] = stage_offset;
  end

endmodule

// Deep trie level

module coati_deep_level
  import coati_pkg::*;
#(
  parameter int LEVEL = 6
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      reset,

  input  logic                      walk_in_valid,
  input  logic [NODE_W-1:0]         walk_in_node,
  input  logic [8*GATHER_BYTES-1:0] walk_in_bytes,
  input  logic [GATHER_COUNT_W-1:0] walk_in_count,
  input  logic [OFFSET_W-1:0]       walk_in_offset,
  input  logic [SEQ_W-1:0]          walk_in_sequence,
  input  logic [2:0]                walk_in_lane,

  input  logic                      config_write,
  input  logic [NODE_W-1:0]         config_addr,
  input  logic [63:0]               config_data,

  output logic                      walk_out_valid,
  output logic [NODE_W-1:0]         walk_out_node,
  output logic [8*GATHER_BYTES-1:0] walk_out_bytes,
  output logic [GATHER_COUNT_W-1:0] walk_out_count,
  output logic [OFFSET_W-1:0]       walk_out_offset,
  output logic [SEQ_W-1:0]          walk_out_sequence,
  output logic [2:0]                walk_out_lane,

  output logic                      report_valid,
  output logic [PID_W-1:0]          report_pid,
  output logic [OFFSET_W-1:0]       report_offset,
  output logic [SEQ_W-1:0]          report_sequence,
  output logic [2:0]                report_lane,
  output logic [LANES-1:0]          lane_busy
);

  localparam int DEPTH = LEVEL - LOCAL_LEVELS - 1;

  logic                      gated_clk;
  logic                      stage_valid;
  logic [8*GATHER_BYTES-1:0] stage_bytes;
  logic [GATHER_COUNT_W-1:0] stage_count;
  logic [OFFSET_W-1:0]       stage_offset;
  logic [SEQ_W-1:0]          stage_sequence;
  logic [2:0]                stage_lane;
  logic [63:0]               word;
  logic                      unused_reserved;

  // node SRAM, written only behind the configuration fence
  coati_sram_256x64 u_sram (
    .clk    (clk),
    .enable (walk_in_valid | config_write),
    .write  (config_write),
    .addr   (config_write ? config_addr : walk_in_node),
    .wdata  (config_data),
    .rdata  (word)
  );

  // gate by the arriving walk or the one held here
  coati_clock_gate u_gate (
    .clk         (clk),
    .enable      (walk_in_valid | stage_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= walk_in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (walk_in_valid) begin
      stage_bytes <= walk_in_bytes;
      stage_count <= walk_in_count;
      stage_offset <= walk_in_offset;
      stage_sequence <= walk_in_sequence;
      stage_lane <= walk_in_lane;
    end
  end

  // report the node's own match
  assign report_valid = stage_valid & word[MATCH_BIT];
  assign report_pid = word[PID_LSB +: PID_W];
  assign report_offset = stage_offset + OFFSET_W'(DEPTH);
  assign report_sequence = stage_sequence;
  assign report_lane = stage_lane;
  assign lane_busy = {LANES{stage_valid}} & (LANES'(1) << stage_lane);
  assign unused_reserved = word[63];

  // compare the walk's own byte and select the child
  if (DEPTH < GATHER_BYTES) begin : g_compare
    logic       compare;
    logic [7:0] current;
    logic [2:0] hit;

    assign compare = stage_valid & (stage_count > GATHER_COUNT_W'(DEPTH));
    assign current = stage_bytes[8*DEPTH +: 8];

    always_comb begin
      walk_out_node = '0;
      for (int label = 0; label < 3; label++) begin
        hit[label] = word[LABEL_VALID_LSB + label]
                   & (word[LABEL_LSB + 8*label +: 8] == current);
        walk_out_node = walk_out_node | ({NODE_W{hit[label]}} & word[CHILD_LSB + 8*label +: 8]);
      end
    end

    assign walk_out_valid = compare & (|hit);
  end else begin : g_last
    logic unused_stage;

    assign unused_stage = ^{stage_bytes, stage_count, word[50:0]};
    assign walk_out_valid = 1'b0;
    assign walk_out_node = '0;
  end

  assign walk_out_bytes = stage_bytes;
  assign walk_out_count = stage_count;
  assign walk_out_offset = stage_offset;
  assign walk_out_sequence = stage_sequence;
  assign walk_out_lane = stage_lane;

endmodule

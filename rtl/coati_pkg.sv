// Coati-SME package

package coati_pkg;

  // trie depth split
  localparam int LOCAL_LEVELS = 5;
  localparam int TOTAL_LEVELS = 9;
  localparam int DEEP_LEVELS = TOTAL_LEVELS - LOCAL_LEVELS;
  localparam int GATHER_BYTES = DEEP_LEVELS - 1;
  localparam int GATHER_COUNT_W = $clog2(GATHER_BYTES + 1);

  // lanes
  localparam int PARTITIONS = 4;
  localparam int LANES_PER_PARTITION = 2;
  localparam int LANES = PARTITIONS * LANES_PER_PARTITION;

  // field widths
  localparam int NODE_W = 8;
  localparam int PID_W = 11;
  localparam int SEQ_W = 8;
  localparam int OFFSET_W = 14;
  localparam int ENTRY_W = 39;
  localparam int TABLE_W = 4;
  localparam int CFG_ADDR_W = 11;

  // node word layout
  localparam int LABEL_LSB = 0;
  localparam int CHILD_LSB = 24;
  localparam int LABEL_VALID_LSB = 48;
  localparam int MATCH_BIT = 51;
  localparam int PID_LSB = 52;

  // root word layout
  localparam int ROOT_VALID_BIT = 8;

  // report bundle layout, one lane
  localparam int REPORT_PID_LSB = 0;
  localparam int REPORT_VALID_LSB = LOCAL_LEVELS * PID_W;
  localparam int REPORT_OFFSET_LSB = REPORT_VALID_LSB + LOCAL_LEVELS;
  localparam int REPORT_SEQ_LSB = REPORT_OFFSET_LSB + OFFSET_W;
  localparam int REPORT_W = REPORT_SEQ_LSB + SEQ_W;

  // hand-off walk layout
  localparam int HANDOFF_NODE_LSB = 0;
  localparam int HANDOFF_BYTES_LSB = NODE_W;
  localparam int HANDOFF_COUNT_LSB = HANDOFF_BYTES_LSB + 8 * GATHER_BYTES;
  localparam int HANDOFF_OFFSET_LSB = HANDOFF_COUNT_LSB + GATHER_COUNT_W;
  localparam int HANDOFF_SEQ_LSB = HANDOFF_OFFSET_LSB + OFFSET_W;
  localparam int HANDOFF_LANE_BIT = HANDOFF_SEQ_LSB + SEQ_W;
  localparam int HANDOFF_W = HANDOFF_LANE_BIT + 1;

  // configuration tables
  localparam logic [TABLE_W-1:0] TABLE_ROOT = 4'd0;
  localparam logic [TABLE_W-1:0] TABLE_PATTERN = 4'd10;
  localparam logic [TABLE_W-1:0] TABLE_LANE_ENABLE = 4'd11;

  // match record layout
  localparam int RECORD_LANE_LSB = ENTRY_W;
  localparam int RECORD_SEQ_LSB = RECORD_LANE_LSB + 3;
  localparam int RECORD_OFFSET_LSB = RECORD_SEQ_LSB + SEQ_W;
  localparam logic [ENTRY_W-1:0] MARKER_ENTRY = '1;

  // scan chains
  localparam int PARTITION_CHAINS = 2;
  localparam int TOP_CHAINS = 10;

endpackage

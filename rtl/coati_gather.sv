// Deep byte gathering

module coati_gather
  import coati_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // walk that hit at the last local level, arrive_node is its level 6 node
  input  logic                      arrive,
  input  logic [NODE_W-1:0]         arrive_node,

  // lane step and broadcast byte
  input  logic                      compare,
  input  logic                      hold,
  input  logic                      flush,
  input  logic [7:0]                byte_value,
  input  logic                      byte_last,
  input  logic [OFFSET_W-1:0]       byte_offset,
  input  logic [SEQ_W-1:0]          byte_seq,

  // complete walk, without the lane bit
  output logic                      leave,
  output logic [HANDOFF_W-2:0]      leave_walk,

  output logic [GATHER_COUNT_W-1:0] walks,
  output logic                      occupied
);

  localparam int STAGES = GATHER_BYTES;
  localparam int BYTES_W = 8 * GATHER_BYTES;

  // Stage s holds a walk that has been through s lane steps, so a byte
  // captured there always lands in byte position s. A walk that ended
  // earlier keeps zeros in the later positions.
  logic [STAGES-1:0]                     stage_clk;
  logic [STAGES-1:0]                     valid;
  logic [STAGES-1:0]                     ended;
  logic [STAGES-1:0][GATHER_COUNT_W-1:0] count;
  logic [STAGES-1:0][NODE_W-1:0]         node;
  logic [STAGES-1:0][BYTES_W-1:0]        bytes;
  logic [STAGES-1:0][OFFSET_W-1:0]       offset;
  logic [STAGES-1:0][SEQ_W-1:0]          seq;

  logic [STAGES-1:0]                     advance;
  logic [STAGES-1:0]                     capture;
  logic [STAGES-1:0]                     next_ended;
  logic [STAGES-1:0][GATHER_COUNT_W-1:0] next_count;
  logic [STAGES-1:0][BYTES_W-1:0]        next_bytes;

  logic [STAGES-1:0]                     incoming;
  logic [STAGES-1:0]                     incoming_ended;
  logic [STAGES-1:0][GATHER_COUNT_W-1:0] incoming_count;
  logic [STAGES-1:0][NODE_W-1:0]         incoming_node;
  logic [STAGES-1:0][BYTES_W-1:0]        incoming_bytes;
  logic [STAGES-1:0][OFFSET_W-1:0]       incoming_offset;
  logic [STAGES-1:0][SEQ_W-1:0]          incoming_seq;

  // Step every walk. An ended walk moves on even while the lane holds, so a
  // finished packet's walk never waits for the next packet's bytes.
  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      advance[stage] = valid[stage] && (!hold || ended[stage]);
      capture[stage] = valid[stage] && compare && !ended[stage];
      next_ended[stage] = ended[stage] || (capture[stage] && byte_last) || flush;
      next_count[stage] = count[stage] + GATHER_COUNT_W'(capture[stage]);
      next_bytes[stage] = bytes[stage] | ({BYTES_W{capture[stage]}} & (BYTES_W'(byte_value) << (8 * stage)));
    end
  end

  // feed each stage from the one before
  always_comb begin
    incoming[0] = arrive;
    incoming_ended[0] = byte_last;
    incoming_count[0] = '0;
    incoming_node[0] = arrive_node;
    incoming_bytes[0] = '0;
    incoming_offset[0] = byte_offset;
    incoming_seq[0] = byte_seq;
    for (int stage = 1; stage < STAGES; stage++) begin
      incoming[stage] = advance[stage - 1];
      incoming_ended[stage] = next_ended[stage - 1];
      incoming_count[stage] = next_count[stage - 1];
      incoming_node[stage] = node[stage - 1];
      incoming_bytes[stage] = next_bytes[stage - 1];
      incoming_offset[stage] = offset[stage - 1];
      incoming_seq[stage] = seq[stage - 1];
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic                      walk_valid;
    logic                      walk_ended;
    logic [GATHER_COUNT_W-1:0] walk_count;
    logic [NODE_W-1:0]         walk_node;
    logic [BYTES_W-1:0]        walk_bytes;
    logic [OFFSET_W-1:0]       walk_offset;
    logic [SEQ_W-1:0]          walk_seq;

    // clock a stage that fills or empties
    coati_clock_gate u_gate (
      .clk         (clk),
      .enable      (incoming[stage] || advance[stage] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );

    always_ff @(posedge stage_clk[stage]) begin
      if (!rst_n) begin
        walk_valid <= 1'b0;
      end else begin
        walk_valid <= incoming[stage];
      end
    end

    always_ff @(posedge stage_clk[stage]) begin
      walk_ended <= incoming_ended[stage];
      walk_count <= incoming_count[stage];
      walk_node <= incoming_node[stage];
      walk_bytes <= incoming_bytes[stage];
      walk_offset <= incoming_offset[stage];
      walk_seq <= incoming_seq[stage];
    end

    assign valid[stage] = walk_valid;
    assign ended[stage] = walk_ended;
    assign count[stage] = walk_count;
    assign node[stage] = walk_node;
    assign bytes[stage] = walk_bytes;
    assign offset[stage] = walk_offset;
    assign seq[stage] = walk_seq;
  end

  // hand the oldest walk to the queue
  assign leave = advance[STAGES-1];
  assign leave_walk = {
    seq[STAGES-1],
    offset[STAGES-1],
    next_count[STAGES-1],
    next_bytes[STAGES-1],
    node[STAGES-1]
  };

  always_comb begin
    walks = '0;
    for (int stage = 0; stage < STAGES; stage++) begin
      walks = walks + GATHER_COUNT_W'(valid[stage]);
    end
  end

  assign occupied = |valid;

endmodule

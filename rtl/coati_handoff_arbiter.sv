// Hand-off arbiter

module coati_handoff_arbiter
  import coati_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            reset,

  input  logic [PARTITIONS-1:0]           handoff_valid,
  input  logic [PARTITIONS*HANDOFF_W-1:0] handoff_data,
  output logic [PARTITIONS-1:0]           handoff_ready,

  input  logic                            can_take,
  output logic                            walk_valid,
  output logic [NODE_W-1:0]               walk_node,
  output logic [8*GATHER_BYTES-1:0]       walk_bytes,
  output logic [GATHER_COUNT_W-1:0]       walk_count,
  output logic [OFFSET_W-1:0]             walk_offset,
  output logic [SEQ_W-1:0]                walk_sequence,
  output logic [2:0]                      walk_lane,
  output logic [LANES-1:0]                lane_busy
);

  logic                  gated_clk;
  logic [HANDOFF_W-1:0]  head [PARTITIONS];
  logic [HANDOFF_W-1:0]  spare [PARTITIONS];
  logic [PARTITIONS-1:0] head_valid;
  logic [PARTITIONS-1:0] spare_valid;
  logic [PARTITIONS-1:0] take;
  logic [PARTITIONS-1:0] pop;
  logic [PARTITIONS-1:0] advance;
  logic [PARTITIONS-1:0] head_valid_next;
  logic [PARTITIONS-1:0] spare_valid_next;
  logic [PARTITIONS-1:0] masked;
  logic [PARTITIONS-1:0] grant;
  logic [PARTITIONS-1:0] grant_mask;
  logic [HANDOFF_W-1:0]  walk;
  logic [1:0]            walk_partition;

  coati_clock_gate u_gate (
    .clk         (clk),
    .enable      ((|handoff_valid) | ~(&handoff_ready) | (|head_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // skid per partition
  assign take = handoff_valid & handoff_ready;
  assign advance = pop | ~head_valid;

  always_comb begin
    for (int part = 0; part < PARTITIONS; part++) begin
      head_valid_next[part] = head_valid[part];
      spare_valid_next[part] = spare_valid[part];
      if (advance[part]) begin
        head_valid_next[part] = spare_valid[part] | take[part];
        spare_valid_next[part] = spare_valid[part] & take[part];
      end else if (take[part]) begin
        spare_valid_next[part] = 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      head_valid <= '0;
      spare_valid <= '0;
      handoff_ready <= '0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      handoff_ready <= ~(head_valid_next & spare_valid_next);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < PARTITIONS; part++) begin
      if (advance[part] && (spare_valid[part] || take[part])) begin
        head[part] <= spare_valid[part] ? spare[part] : handoff_data[part*HANDOFF_W +: HANDOFF_W];
      end
      if (take[part] && (spare_valid[part] || !advance[part])) begin
        spare[part] <= handoff_data[part*HANDOFF_W +: HANDOFF_W];
      end
    end
  end

  // round robin, one walk per cycle while the report queue has room
  assign masked = head_valid & grant_mask;
  assign grant = can_take ? ((masked != '0) ? (masked & (~masked + 1'b1))
                                            : (head_valid & (~head_valid + 1'b1)))
                          : '0;
  assign pop = grant;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      grant_mask <= '0;
    end else if (grant != '0) begin
      grant_mask <= ~((grant << 1) - 1'b1);
    end
  end

  // walk to level 6
  always_comb begin
    walk = '0;
    walk_partition = '0;
    for (int part = 0; part < PARTITIONS; part++) begin
      walk = walk | ({HANDOFF_W{grant[part]}} & head[part]);
      walk_partition = walk_partition | ({2{grant[part]}} & 2'(part));
    end
  end

  assign walk_valid = (grant != '0);
  assign walk_node = walk[HANDOFF_NODE_LSB +: NODE_W];
  assign walk_bytes = walk[HANDOFF_BYTES_LSB +: 8*GATHER_BYTES];
  assign walk_count = walk[HANDOFF_COUNT_LSB +: GATHER_COUNT_W];
  assign walk_offset = walk[HANDOFF_OFFSET_LSB +: OFFSET_W];
  assign walk_sequence = walk[HANDOFF_SEQ_LSB +: SEQ_W];
  assign walk_lane = {walk_partition, walk[HANDOFF_LANE_BIT]};

  // lanes with a walk waiting here
  always_comb begin
    lane_busy = '0;
    for (int part = 0; part < PARTITIONS; part++) begin
      if (head_valid[part]) begin
        lane_busy[2*part + int'(head[part][HANDOFF_LANE_BIT])] = 1'b1;
      end
      if (spare_valid[part]) begin
        lane_busy[2*part + int'(spare[part][HANDOFF_LANE_BIT])] = 1'b1;
      end
    end
  end

endmodule

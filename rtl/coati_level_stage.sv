// Trie level stage

module coati_level_stage
  import coati_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // walk from the level above, arrive_node is zero without arrive
  input  logic              arrive,
  input  logic [NODE_W-1:0] arrive_node,
  input  logic              arrive_ended,

  // lane step
  input  logic              compare,
  input  logic              hold,
  input  logic [7:0]        byte_value,

  // configuration write
  input  logic              cfg_write,
  input  logic [NODE_W-1:0] cfg_addr,
  input  logic [63:0]       cfg_data,

  // walk to the level below, child is zero without hit
  output logic              hit,
  output logic [NODE_W-1:0] child,

  // match of the node read in this cycle
  output logic              report,
  output logic [PID_W-1:0]  report_pid,

  // state seen by the lane
  output logic              occupied,
  output logic              first_read,
  output logic              live
);

  logic              stage_clk;
  logic              sram_clk;
  logic              valid;
  logic              first;
  logic              ended;
  logic [NODE_W-1:0] node;
  logic              stay;
  logic              read_enable;
  logic [NODE_W-1:0] read_node;
  logic [63:0]       word;
  logic              compare_live;
  logic [2:0]        label_hit;

  // keep a waiting walk on its node
  assign stay = hold && valid && !ended;

  // The SRAM address is the configuration address during a write, and else
  // the arriving child or the held node, of which at most one is non-zero.
  // A write made by the core reset's flush can meet a walk that arrives or
  // waits here; the write then goes to its own node, and the walk, whose
  // reports the top discards, reads that node. cfg_write comes from a
  // register, so the arriving child, the one term that depends on the level
  // above in this cycle, still passes a single AND-OR.
  assign read_node = ({NODE_W{!cfg_write}} & (arrive_node | ({NODE_W{stay}} & node)))
                   | ({NODE_W{cfg_write}} & cfg_addr);
  assign read_enable = arrive || stay || cfg_write;

  // clock the SRAM only for an access
  coati_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  coati_sram_256x64 u_sram (
    .clk    (sram_clk),
    .enable (read_enable),
    .write  (cfg_write),
    .addr   (read_node),
    .wdata  (cfg_data),
    .rdata  (word)
  );

  // clock the walk while one arrives or is here
  coati_clock_gate u_gate (
    .clk         (clk),
    .enable      (arrive || valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= arrive || stay;
    end
  end

  always_ff @(posedge stage_clk) begin
    first <= arrive;
    ended <= arrive && arrive_ended;
    node <= read_node;
  end

  // compare the labels
  assign compare_live = compare && valid && !ended;

  always_comb begin
    for (int label = 0; label < 3; label++) begin
      label_hit[label] = compare_live
                       && word[LABEL_VALID_LSB + label]
                       && (word[LABEL_LSB + 8 * label +: 8] == byte_value);
    end
  end

  assign hit = |label_hit;

  // select the child, labels of one node differ
  always_comb begin
    child = '0;
    for (int label = 0; label < 3; label++) begin
      child = child | ({NODE_W{label_hit[label]}} & word[CHILD_LSB + NODE_W * label +: NODE_W]);
    end
  end

  // report on the first read only
  assign report = valid && first && word[MATCH_BIT];
  assign report_pid = {PID_W{report}} & word[PID_LSB +: PID_W];

  assign occupied = valid;
  assign first_read = valid && first;
  assign live = valid && !ended;

endmodule

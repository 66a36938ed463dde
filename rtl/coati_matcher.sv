// Matcher partition

module coati_matcher
  import coati_pkg::*;
(
  input  logic                                    core_clk,
  input  logic                                    rst_n,

  input  logic [LANES_PER_PARTITION-1:0]          lane_in_valid,
  input  logic [8*LANES_PER_PARTITION-1:0]        lane_in_data,
  input  logic [LANES_PER_PARTITION-1:0]          lane_in_last,
  output logic [LANES_PER_PARTITION-1:0]          lane_in_ready,
  output logic [LANES_PER_PARTITION-1:0]          lane_in_idle,

  output logic [LANES_PER_PARTITION-1:0]          report_valid,
  output logic [REPORT_W*LANES_PER_PARTITION-1:0] report_data,
  input  logic [LANES_PER_PARTITION-1:0]          report_ready,

  output logic                                    handoff_valid,
  output logic [HANDOFF_W-1:0]                    handoff_data,
  input  logic                                    handoff_ready,

  input  logic                                    cfg_valid,
  input  logic [TABLE_W-1:0]                      cfg_table,
  input  logic [NODE_W-1:0]                       cfg_addr,
  input  logic [63:0]                             cfg_data,
  input  logic                                    cfg_fence,

  input  logic                                    scan_en,
  // verilator lint_off UNUSED
  // Test mode and the chain inputs only gain loads when scan is inserted.
  input  logic                                    test_mode,
  input  logic [PARTITION_CHAINS-1:0]             scan_in,
  // verilator lint_on UNUSED
  output logic [PARTITION_CHAINS-1:0]             scan_out
);

  // Four bundles in the FIFO and one in the output register keep every
  // local match within 8 cycles. Eight hand-off entries a lane cover the
  // four bytes in flight and a few walks waiting for the arbiter.
  localparam int REPORT_DEPTH = 4;
  localparam int HANDOFF_SHARE = 8;
  localparam int HANDOFF_COUNT_W = $clog2(HANDOFF_SHARE + 1);

  logic                                                partition_clk;
  logic [LANES_PER_PARTITION-1:0]                      lane_active;
  logic                                                handoff_active;
  logic                                                cfg_data_clk;
  logic                                                cfg_control_clk;
  logic [LOCAL_LEVELS:0]                               cfg_select;
  logic [LOCAL_LEVELS:0]                               cfg_write;
  logic [NODE_W-1:0]                                   cfg_addr_q;
  logic [63:0]                                         cfg_data_q;

  logic [LANES_PER_PARTITION-1:0]                      handoff_write;
  logic [LANES_PER_PARTITION*(HANDOFF_W-1)-1:0]        handoff_walk;
  logic [LANES_PER_PARTITION*HANDOFF_COUNT_W-1:0]      handoff_count;
  logic [LANES_PER_PARTITION-1:0]                      handoff_leave;

  // Stop the whole partition's tree while it holds nothing and nothing
  // arrives. Every clock gate below is enabled only inside these terms, so
  // no register or SRAM misses an edge that it would take from core_clk.
  // The gate is clocked at the port, ahead of the registers that the port
  // budgets count from, so the configuration ports join the other terms,
  // kept as one net, in the gate's last OR.
  (* keep *) logic held_active;
  assign held_active = (|lane_active) || handoff_active || (|cfg_write) || !rst_n;

  coati_clock_gate u_partition_gate (
    .clk         (core_clk),
    .enable      (held_active || cfg_valid || cfg_fence),
    .test_enable (scan_en),
    .gated_clk   (partition_clk)
  );

  // decode the table
  always_comb begin
    for (int table_index = 0; table_index <= LOCAL_LEVELS; table_index++) begin
      cfg_select[table_index] = cfg_valid && (cfg_table == TABLE_W'(table_index));
    end
  end

  // Register the configuration port before the SRAMs, because its budget
  // leaves little of the cycle. The write lands one cycle after cfg_valid,
  // still inside the fence.
  coati_clock_gate u_cfg_data_gate (
    .clk         (partition_clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (cfg_data_clk)
  );

  always_ff @(posedge cfg_data_clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  coati_clock_gate u_cfg_control_gate (
    .clk         (partition_clk),
    .enable      (cfg_valid || (|cfg_write) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_control_clk)
  );

  always_ff @(posedge cfg_control_clk) begin
    if (!rst_n) begin
      cfg_write <= '0;
    end else begin
      cfg_write <= cfg_select;
    end
  end

  // lanes
  for (genvar lane = 0; lane < LANES_PER_PARTITION; lane++) begin : g_lane
    coati_lane #(
      .REPORT_DEPTH  (REPORT_DEPTH),
      .HANDOFF_SHARE (HANDOFF_SHARE)
    ) u_lane (
      .clk           (partition_clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_valid      (lane_in_valid[lane]),
      .in_data       (lane_in_data[8 * lane +: 8]),
      .in_last       (lane_in_last[lane]),
      .in_ready      (lane_in_ready[lane]),
      .in_idle       (lane_in_idle[lane]),
      .active        (lane_active[lane]),
      .report_valid  (report_valid[lane]),
      .report_data   (report_data[REPORT_W * lane +: REPORT_W]),
      .report_ready  (report_ready[lane]),
      .handoff_write (handoff_write[lane]),
      .handoff_walk  (handoff_walk[(HANDOFF_W - 1) * lane +: HANDOFF_W - 1]),
      .handoff_count (handoff_count[HANDOFF_COUNT_W * lane +: HANDOFF_COUNT_W]),
      .handoff_leave (handoff_leave[lane]),
      .cfg_write     (cfg_write),
      .cfg_addr      (cfg_addr_q),
      .cfg_data      (cfg_data_q),
      .cfg_fence     (cfg_fence)
    );
  end

  // shared hand-off queue
  coati_handoff_queue #(
    .SHARE (HANDOFF_SHARE)
  ) u_handoff (
    .clk           (partition_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (handoff_write),
    .write_walk    (handoff_walk),
    .handoff_valid (handoff_valid),
    .handoff_data  (handoff_data),
    .handoff_ready (handoff_ready),
    .lane_count    (handoff_count),
    .lane_leave    (handoff_leave),
    .active        (handoff_active)
  );

  // chains are stitched at scan insertion
  assign scan_out = '0;

endmodule

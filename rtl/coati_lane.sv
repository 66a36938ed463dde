// Matcher lane

module coati_lane
  import coati_pkg::*;
#(
  parameter int REPORT_DEPTH = 4,
  parameter int HANDOFF_SHARE = 8,
  localparam int HANDOFF_COUNT_W = $clog2(HANDOFF_SHARE + 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // lane port
  input  logic                       in_valid,
  input  logic [7:0]                 in_data,
  input  logic                       in_last,
  output logic                       in_ready,
  output logic                       in_idle,
  output logic                       active,

  // report port
  output logic                       report_valid,
  output logic [REPORT_W-1:0]        report_data,
  input  logic                       report_ready,

  // hand-off queue
  output logic                       handoff_write,
  output logic [HANDOFF_W-2:0]       handoff_walk,
  input  logic [HANDOFF_COUNT_W-1:0] handoff_count,
  input  logic                       handoff_leave,

  // configuration
  input  logic [LOCAL_LEVELS:0]      cfg_write,
  input  logic [NODE_W-1:0]          cfg_addr,
  input  logic [63:0]                cfg_data,
  input  logic                       cfg_fence
);

  localparam int REPORT_OCCUPANCY_W = $clog2(REPORT_DEPTH + 2);

  logic                                accept;
  logic                                byte_wanted;
  logic                                deep_wanted;
  logic                                input_valid;
  logic [7:0]                          input_byte;
  logic                                compare;
  logic                                hold;
  logic                                flush;
  logic [7:0]                          broadcast_byte;
  logic [7:0]                          deep_byte;
  logic                                broadcast_last;
  logic [OFFSET_W-1:0]                 broadcast_offset;
  logic [SEQ_W-1:0]                    broadcast_seq;
  logic [OFFSET_W-1:0]                 report_offset;
  logic [SEQ_W-1:0]                    report_seq;

  logic [LOCAL_LEVELS:0]               stage_hit;
  logic [LOCAL_LEVELS:0][NODE_W-1:0]   stage_child;
  logic [LOCAL_LEVELS:1]               level_report;
  logic [LOCAL_LEVELS:1][PID_W-1:0]    level_pid;
  logic [LOCAL_LEVELS:1]               level_occupied;
  logic [LOCAL_LEVELS:1]               level_first;
  logic [LOCAL_LEVELS:1][7:0]          level_byte;
  logic [LOCAL_LEVELS:1]               level_live;

  logic [REPORT_W-1:0]                 bundle;
  logic [REPORT_OCCUPANCY_W-1:0]       report_occupancy;
  logic [GATHER_COUNT_W-1:0]           gather_walks;
  logic                                gather_occupied;
  logic                                busy;

  // A byte loaded into the broadcast register is compared in the next cycle
  // at level 1 only by a walk that the root starts now or one held there.
  // Levels 2 to 5 and the gathering pipeline compare it only for a walk that
  // level 1 passes on now, or one that they hold or pass on.
  assign byte_wanted = stage_hit[0] || level_live[1];
  assign deep_wanted = stage_hit[1] || (|level_live[LOCAL_LEVELS:2]) || gather_occupied;

  // input register and broadcast
  coati_lane_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_last          (in_last),
    .in_ready         (in_ready),
    .accept           (accept),
    .cfg_fence        (cfg_fence),
    .byte_wanted      (byte_wanted),
    .deep_wanted      (deep_wanted),
    .input_valid      (input_valid),
    .input_byte       (input_byte),
    .compare          (compare),
    .hold             (hold),
    .flush            (flush),
    .broadcast_byte   (broadcast_byte),
    .deep_byte        (deep_byte),
    .broadcast_last   (broadcast_last),
    .broadcast_offset (broadcast_offset),
    .broadcast_seq    (broadcast_seq),
    .report_offset    (report_offset),
    .report_seq       (report_seq)
  );

  // level 0, read with the byte that enters the broadcast register
  coati_root_stage u_root (
    .clk       (clk),
    .scan_en   (scan_en),
    .read      (input_valid),
    .read_byte (input_byte),
    .compare   (compare),
    .cfg_write (cfg_write[0]),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data[31:0]),
    .hit       (stage_hit[0]),
    .child     (stage_child[0])
  );

  // level 1 compares the broadcast byte, the deeper levels its copy
  assign level_byte[1] = broadcast_byte;
  for (genvar level = 2; level <= LOCAL_LEVELS; level++) begin : g_level_byte
    assign level_byte[level] = deep_byte;
  end

  // local levels
  for (genvar level = 1; level <= LOCAL_LEVELS; level++) begin : g_level
    coati_level_stage u_stage (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .arrive       (stage_hit[level - 1]),
      .arrive_node  (stage_child[level - 1]),
      .arrive_ended (broadcast_last),
      .compare      (compare),
      .hold         (hold),
      .byte_value   (level_byte[level]),
      .cfg_write    (cfg_write[level]),
      .cfg_addr     (cfg_addr),
      .cfg_data     (cfg_data),
      .hit          (stage_hit[level]),
      .child        (stage_child[level]),
      .report       (level_report[level]),
      .report_pid   (level_pid[level]),
      .occupied     (level_occupied[level]),
      .first_read   (level_first[level]),
      .live         (level_live[level])
    );
  end

  // gather the deep bytes
  coati_gather u_gather (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .arrive      (stage_hit[LOCAL_LEVELS]),
    .arrive_node (stage_child[LOCAL_LEVELS]),
    .compare     (compare),
    .hold        (hold),
    .flush       (flush),
    .byte_value  (deep_byte),
    .byte_last   (broadcast_last),
    .byte_offset (broadcast_offset),
    .byte_seq    (broadcast_seq),
    .leave       (handoff_write),
    .leave_walk  (handoff_walk),
    .walks       (gather_walks),
    .occupied    (gather_occupied)
  );

  // bundle of the reads in this cycle
  always_comb begin
    bundle = '0;
    for (int level = 1; level <= LOCAL_LEVELS; level++) begin
      bundle[REPORT_PID_LSB + PID_W * (level - 1) +: PID_W] = level_pid[level];
      bundle[REPORT_VALID_LSB + level - 1] = level_report[level];
    end
    // The offset changes with every byte, so it enters the bundle only
    // with a report, and the report FIFO's inputs stay still without one.
    bundle[REPORT_OFFSET_LSB +: OFFSET_W] = {OFFSET_W{|level_report}} & report_offset;
    bundle[REPORT_SEQ_LSB +: SEQ_W] = report_seq;
  end

  coati_report_fifo #(
    .DEPTH (REPORT_DEPTH)
  ) u_reports (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (|level_report),
    .write_bundle (bundle),
    .report_valid (report_valid),
    .report_data  (report_data),
    .report_ready (report_ready),
    .occupancy    (report_occupancy)
  );

  // ready and idle
  assign busy = input_valid
             || compare
             || (|level_occupied)
             || gather_occupied
             || (report_occupancy != '0)
             || (handoff_count != '0);

  coati_lane_credit #(
    .REPORT_DEPTH  (REPORT_DEPTH),
    .HANDOFF_SHARE (HANDOFF_SHARE)
  ) u_credit (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .accept           (accept),
    .input_valid      (input_valid),
    .compare          (compare),
    .report_slot      (|level_first),
    .report_occupancy (report_occupancy),
    .report_leave     (report_valid && report_ready),
    .last_level_live  (level_live[LOCAL_LEVELS]),
    .gather_walks     (gather_walks),
    .handoff_count    (handoff_count),
    .handoff_leave    (handoff_leave),
    .busy             (busy),
    .in_ready         (in_ready),
    .in_idle          (in_idle)
  );

  // The partition's clock runs while a byte is offered, while the lane
  // holds anything, and until ready and idle have settled. Every clock
  // gate of the lane is enabled only inside these terms.
  assign active = in_valid
               || busy
               || report_valid
               || !in_idle
               || !in_ready;

endmodule

// Matcher partition testbench

`timescale 1ns/1ps

module coati_matcher_tb;

  import coati_pkg::*;

  localparam int MAX_BYTES = 65536;
  localparam int MAX_ITEMS = 65536;
  localparam int MAX_WRITES = 16384;
  localparam int RESET_CYCLES = 4;
  localparam int SHORT_RESET_CYCLES = 1;
  localparam int LATENCY_LIMIT = 8;
  localparam int STUCK_LIMIT = 5000;
  localparam int DRAIN_LIMIT = 5000;
  localparam int QUIET_CYCLES = 64;
  localparam int PROGRESS_CYCLES = 2000;
  localparam int MAX_ERRORS = 8;

  localparam int EVENT_NONE = 0;
  localparam int EVENT_FENCE = 1;
  localparam int EVENT_RESET = 2;
  localparam int EVENT_SHORT_FENCE = 3;
  localparam int EVENT_SHORT_RESET = 4;
  localparam int EVENT_END = 15;

  typedef enum int {
    PHASE_RESET,
    PHASE_FENCE_RAISE,
    PHASE_FENCE_WAIT,
    PHASE_FENCE_WRITE,
    PHASE_PULSE_WAIT,
    PHASE_PULSE_RAISE,
    PHASE_PULSE_DROP,
    PHASE_RUN,
    PHASE_DRAIN,
    PHASE_END_WAIT,
    PHASE_END_QUIET
  } phase_t;

  // partition ports
  logic                     core_clk;
  logic                     rst_n;
  logic [1:0]               lane_in_valid;
  logic [15:0]              lane_in_data;
  logic [1:0]               lane_in_last;
  logic [1:0]               lane_in_ready;
  logic [1:0]               lane_in_idle;
  logic [1:0]               report_valid;
  logic [2*REPORT_W-1:0]    report_data;
  logic [1:0]               report_ready;
  logic                     handoff_valid;
  logic [HANDOFF_W-1:0]     handoff_data;
  logic                     handoff_ready;
  logic                     cfg_valid;
  logic [TABLE_W-1:0]       cfg_table;
  logic [NODE_W-1:0]        cfg_addr;
  logic [63:0]              cfg_data;
  logic                     cfg_fence;
  logic                     scan_en;
  logic                     test_mode;
  logic [PARTITION_CHAINS-1:0] scan_in;
  logic [PARTITION_CHAINS-1:0] scan_out;

  coati_matcher dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .lane_in_valid (lane_in_valid),
    .lane_in_data  (lane_in_data),
    .lane_in_last  (lane_in_last),
    .lane_in_ready (lane_in_ready),
    .lane_in_idle  (lane_in_idle),
    .report_valid  (report_valid),
    .report_data   (report_data),
    .report_ready  (report_ready),
    .handoff_valid (handoff_valid),
    .handoff_data  (handoff_data),
    .handoff_ready (handoff_ready),
    .cfg_valid     (cfg_valid),
    .cfg_table     (cfg_table),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_fence     (cfg_fence),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // test case
  string       test_name;
  string       case_dir;
  logic [31:0] case_counts [0:7];
  logic [79:0] config_lines [0:MAX_WRITES-1];
  logic [23:0] lane0_lines [0:MAX_BYTES-1];
  logic [23:0] lane1_lines [0:MAX_BYTES-1];
  logic [95:0] report0_lines [0:MAX_ITEMS-1];
  logic [95:0] report1_lines [0:MAX_ITEMS-1];
  logic [63:0] handoff0_lines [0:MAX_ITEMS-1];
  logic [63:0] handoff1_lines [0:MAX_ITEMS-1];
  int          config_count;
  int          config_groups;
  int          byte_count [2];
  int          payload_count [2];
  int          report_count [2];
  int          handoff_count [2];

  // run state
  real         period_ns;
  int unsigned cycle;
  bit          reset_at_edge;
  phase_t      phase;
  int unsigned phase_start;
  int          phase_left;
  int          errors;
  bit          finished;
  int          segment;
  int          config_group;
  int          config_next;
  int          fences;
  int          short_fences;
  int          resets;
  int          reset_length;
  int unsigned run_start;
  int unsigned run_end;

  // lane feed
  int          lane_index [2];
  int          lane_gap [2];
  bit          lane_event_done [2];
  int          lane_sequence [2];
  int          lane_offset [2];
  int unsigned lane_waiting [2];
  int          lane_bytes [2];
  int unsigned lane_first_accept [2];
  int unsigned lane_last_accept [2];
  int unsigned lane_stall_cycles [2];
  int unsigned reset_release;
  int unsigned idle_due [2];
  logic [1:0]  report_valid_before;
  logic        handoff_valid_before;
  logic        handoff_lane_before;
  bit          reset_byte_pending [2];

  // expected bundles
  int          report_head [2];
  int          report_attach [2];
  int          report_moved [2];
  bit          report_bound [2][MAX_ITEMS];
  bit          report_shown [2][MAX_ITEMS];
  bit          report_overdue [2][MAX_ITEMS];
  int unsigned report_accept_cycle [2][MAX_ITEMS];
  int unsigned report_accept_stalls [2][MAX_ITEMS];
  int unsigned stall_total [2];
  int          latency_max [2];
  bit          report_last_valid [2];
  logic [SEQ_W+OFFSET_W-1:0] report_last_key [2];

  // expected walks
  int          handoff_head [2];
  int          handoff_attach [2];
  bit          handoff_bound [2][MAX_ITEMS];
  int unsigned handoff_accept_cycle [2][MAX_ITEMS];
  int          handoff_moved [2];
  bit          handoff_last_valid [2];
  logic [SEQ_W+OFFSET_W-1:0] handoff_last_key [2];

  // back-pressure patterns, streams 0 and 1 for report_ready, 2 for handoff_ready
  logic [31:0] random_state;
  int          ready_high_min [3];
  int          ready_high_max [3];
  int          ready_low_min [3];
  int          ready_low_max [3];
  bit          ready_level [3];
  int          ready_left [3];

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    reset_at_edge = !rst_n;
  end

  // main sequence
  initial begin
    start_run();
    forever begin
      @(negedge core_clk);
      tick();
    end
  end

  // reporting

  task automatic fail(string message);
    if (finished) return;
    errors++;
    $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, message);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic stop(string message);
    if (finished) return;
    errors++;
    $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, message);
    finish_run();
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    for (int k = 0; k < 2; k++) begin
      $display("lane %0d: %0d of %0d bytes, %0d of %0d bundles, %0d of %0d walks, max report latency %0d",
               k, lane_bytes[k], payload_count[k], report_moved[k], report_count[k],
               handoff_moved[k], handoff_count[k], latency_max[k]);
    end
    $display("summary test=%s: %0d cycles, %0d fences, %0d one-cycle fences, %0d resets, %0d errors",
             test_name, cycle, fences, short_fences, resets, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  function automatic string describe_bundle(logic [REPORT_W-1:0] bundle);
    string text;
    text = $sformatf("seq %0d offset %0d", bundle[REPORT_SEQ_LSB +: SEQ_W], bundle[REPORT_OFFSET_LSB +: OFFSET_W]);
    for (int d = 1; d <= LOCAL_LEVELS; d++) begin
      if (bundle[REPORT_VALID_LSB + d - 1]) begin
        text = {text, $sformatf(" L%0d:%0d", d, bundle[(d - 1) * PID_W +: PID_W])};
      end
    end
    return text;
  endfunction

  function automatic string describe_walk(logic [HANDOFF_W-1:0] walk);
    return $sformatf("lane %0d seq %0d offset %0d node %0d bytes %06h count %0d",
                     walk[HANDOFF_LANE_BIT], walk[HANDOFF_SEQ_LSB +: SEQ_W],
                     walk[HANDOFF_OFFSET_LSB +: OFFSET_W], walk[HANDOFF_NODE_LSB +: NODE_W],
                     walk[HANDOFF_BYTES_LSB +: 8 * GATHER_BYTES], walk[HANDOFF_COUNT_LSB +: GATHER_COUNT_W]);
  endfunction

  // test case files

  function automatic int count_lines(string file_name);
    int    handle;
    int    lines;
    string line;
    bit    blank;

    handle = $fopen(file_name, "r");
    if (handle == 0) return -1;
    lines = 0;
    while ($fgets(line, handle) != 0) begin
      blank = 1'b1;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "/" && i + 1 < line.len() && line[i + 1] == "/") break;
        if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") begin
          blank = 1'b0;
        end
      end
      if (!blank) lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic check_file(string name, int expected, int limit);
    int lines;
    lines = count_lines({case_dir, name});
    if (lines < 0) begin
      stop($sformatf("cannot open %s%s", case_dir, name));
    end else if (lines != expected) begin
      stop($sformatf("%s%s holds %0d lines, counts.hex says %0d", case_dir, name, lines, expected));
    end else if (expected > limit) begin
      stop($sformatf("%s%s holds %0d lines, the bench takes at most %0d", case_dir, name, expected, limit));
    end
  endtask

  task automatic load_case();
    int lines;

    case_dir = {"tests/cases/matcher_", test_name, "/"};
    $display("reading %s", case_dir);
    lines = count_lines({case_dir, "counts.hex"});
    if (lines < 8) begin
      stop($sformatf("%scounts.hex is missing or holds %0d lines, 8 needed", case_dir, lines));
      return;
    end
    $readmemh({case_dir, "counts.hex"}, case_counts, 0, 7);
    config_count = case_counts[0];
    byte_count[0] = case_counts[1];
    byte_count[1] = case_counts[2];
    report_count[0] = case_counts[3];
    report_count[1] = case_counts[4];
    handoff_count[0] = case_counts[5];
    handoff_count[1] = case_counts[6];
    config_groups = case_counts[7];

    check_file("config.hex", config_count, MAX_WRITES);
    check_file("lane0.hex", byte_count[0], MAX_BYTES);
    check_file("lane1.hex", byte_count[1], MAX_BYTES);
    check_file("reports0.hex", report_count[0], MAX_ITEMS);
    check_file("reports1.hex", report_count[1], MAX_ITEMS);
    check_file("handoff0.hex", handoff_count[0], MAX_ITEMS);
    check_file("handoff1.hex", handoff_count[1], MAX_ITEMS);
    if (finished) return;

    if (config_count > 0) $readmemh({case_dir, "config.hex"}, config_lines, 0, config_count - 1);
    if (byte_count[0] > 0) $readmemh({case_dir, "lane0.hex"}, lane0_lines, 0, byte_count[0] - 1);
    if (byte_count[1] > 0) $readmemh({case_dir, "lane1.hex"}, lane1_lines, 0, byte_count[1] - 1);
    if (report_count[0] > 0) $readmemh({case_dir, "reports0.hex"}, report0_lines, 0, report_count[0] - 1);
    if (report_count[1] > 0) $readmemh({case_dir, "reports1.hex"}, report1_lines, 0, report_count[1] - 1);
    if (handoff_count[0] > 0) $readmemh({case_dir, "handoff0.hex"}, handoff0_lines, 0, handoff_count[0] - 1);
    if (handoff_count[1] > 0) $readmemh({case_dir, "handoff1.hex"}, handoff1_lines, 0, handoff_count[1] - 1);

    // count the lines that carry a byte
    for (int k = 0; k < 2; k++) begin
      payload_count[k] = 0;
      for (int i = 0; i < byte_count[k]; i++) begin
        if (lane_line(k, i)[15:12] != EVENT_END) payload_count[k]++;
      end
    end

    if (payload_count[0] + payload_count[1] == 0) begin
      stop($sformatf("%s offers no byte on either lane", case_dir));
      return;
    end

    $display("case: %0d configuration writes in %0d groups, bytes %0d/%0d, bundles %0d/%0d, walks %0d/%0d",
             config_count, config_groups, payload_count[0], payload_count[1],
             report_count[0], report_count[1], handoff_count[0], handoff_count[1]);
  endtask

  function automatic logic [23:0] lane_line(int k, int i);
    return (k == 0) ? lane0_lines[i] : lane1_lines[i];
  endfunction

  function automatic int lane_event(int k);
    if (lane_index[k] >= byte_count[k]) return EVENT_END;
    return lane_line(k, lane_index[k])[15:12];
  endfunction

  function automatic logic [95:0] expected_report(int k, int i);
    return (k == 0) ? report0_lines[i] : report1_lines[i];
  endfunction

  function automatic bit report_in_segment(int k, int i);
    return expected_report(k, i)[87:84] == segment[3:0];
  endfunction

  function automatic bit report_optional(int k, int i);
    return expected_report(k, i)[88];
  endfunction

  function automatic logic [63:0] expected_walk(int k, int i);
    return (k == 0) ? handoff0_lines[i] : handoff1_lines[i];
  endfunction

  function automatic bit walk_in_segment(int k, int i);
    return expected_walk(k, i)[59:57] == segment[2:0];
  endfunction

  function automatic bit walk_optional(int k, int i);
    return expected_walk(k, i)[60];
  endfunction

  // back-pressure

  function automatic int random_range(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % (high - low + 1));
  endfunction

  task automatic set_pattern(int stream, int high_min, int high_max, int low_min, int low_max);
    ready_high_min[stream] = high_min;
    ready_high_max[stream] = high_max;
    ready_low_min[stream] = low_min;
    ready_low_max[stream] = low_max;
    ready_level[stream] = 1'b0;
    ready_left[stream] = 0;
  endtask

  function automatic bit next_ready(int stream);
    if (ready_low_max[stream] == 0) return 1'b1;
    if (ready_left[stream] == 0) begin
      ready_level[stream] = !ready_level[stream];
      if (ready_level[stream]) begin
        ready_left[stream] = random_range(ready_high_min[stream], ready_high_max[stream]);
      end else begin
        ready_left[stream] = random_range(ready_low_min[stream], ready_low_max[stream]);
      end
    end
    ready_left[stream]--;
    return ready_level[stream];
  endfunction

  task automatic choose_patterns();
    int unsigned seed;

    seed = 32'h2545f491;
    for (int i = 0; i < test_name.len(); i++) begin
      seed = seed * 32'd16777619 ^ int'(test_name[i]);
    end
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed == 0) ? 32'h1 : seed;

    // high run lengths, then low run lengths, in cycles
    case (test_name)
      "workload": begin
        set_pattern(0, 1, 1, 0, 0);
        set_pattern(1, 1, 1, 0, 0);
        set_pattern(2, 1, 1, 0, 0);
      end
      "contention": begin
        set_pattern(0, 1, 1, 0, 0);
        set_pattern(1, 1, 1, 0, 0);
        set_pattern(2, 1, 4, 1, 12);
      end
      "handoff_bp": begin
        set_pattern(0, 4, 40, 50, 300);
        set_pattern(1, 1, 16, 1, 2);
        set_pattern(2, 1, 6, 1, 6);
      end
      "nested": begin
        set_pattern(0, 1, 6, 1, 6);
        set_pattern(1, 1, 6, 1, 6);
        set_pattern(2, 1, 8, 1, 4);
      end
      "lastbyte": begin
        set_pattern(0, 1, 4, 1, 8);
        set_pattern(1, 1, 4, 1, 8);
        set_pattern(2, 1, 4, 1, 8);
      end
      "isolated": begin
        set_pattern(0, 1, 20, 1, 3);
        set_pattern(1, 1, 20, 1, 3);
        set_pattern(2, 1, 20, 1, 3);
      end
      // slow ports keep reports and walks queued when the reset comes
      "reset": begin
        set_pattern(0, 1, 3, 2, 10);
        set_pattern(1, 1, 3, 2, 10);
        set_pattern(2, 1, 3, 2, 10);
      end
      "fence": begin
        set_pattern(0, 1, 6, 1, 6);
        set_pattern(1, 1, 10, 1, 3);
        set_pattern(2, 1, 6, 1, 6);
      end
      default: begin
        set_pattern(0, 1, 12, 1, 4);
        set_pattern(1, 1, 12, 1, 4);
        set_pattern(2, 1, 8, 1, 6);
      end
    endcase
    $display("back-pressure seed %08h", random_state);
  endtask

  // start

  task automatic start_run();
    rst_n = 1'b0;
    lane_in_valid = '0;
    lane_in_data = '0;
    lane_in_last = '0;
    report_ready = '0;
    handoff_ready = 1'b0;
    cfg_valid = 1'b0;
    cfg_table = '0;
    cfg_addr = '0;
    cfg_data = '0;
    cfg_fence = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    cycle = 0;
    reset_at_edge = 1'b0;
    errors = 0;
    finished = 1'b0;
    segment = 0;
    config_group = 0;
    config_next = 0;
    fences = 0;
    short_fences = 0;
    resets = 0;
    reset_length = RESET_CYCLES;
    run_start = 0;
    run_end = 0;
    reset_release = 0;
    report_valid_before = 2'b00;
    handoff_valid_before = 1'b0;
    handoff_lane_before = 1'b0;
    config_count = 0;
    config_groups = 0;
    for (int k = 0; k < 2; k++) begin
      byte_count[k] = 0;
      payload_count[k] = 0;
      report_count[k] = 0;
      handoff_count[k] = 0;
      lane_index[k] = 0;
      lane_gap[k] = 0;
      lane_event_done[k] = 1'b0;
      lane_sequence[k] = 0;
      lane_offset[k] = 0;
      lane_waiting[k] = 0;
      lane_bytes[k] = 0;
      lane_first_accept[k] = 0;
      lane_last_accept[k] = 0;
      lane_stall_cycles[k] = 0;
      reset_byte_pending[k] = 1'b0;
      idle_due[k] = 0;
      report_head[k] = 0;
      report_attach[k] = 0;
      report_moved[k] = 0;
      stall_total[k] = 0;
      latency_max[k] = 0;
      report_last_valid[k] = 1'b0;
      report_last_key[k] = '0;
      handoff_head[k] = 0;
      handoff_attach[k] = 0;
      handoff_moved[k] = 0;
      handoff_last_valid[k] = 1'b0;
      handoff_last_key[k] = '0;
      for (int i = 0; i < MAX_ITEMS; i++) begin
        report_bound[k][i] = 1'b0;
        report_shown[k][i] = 1'b0;
        report_overdue[k][i] = 1'b0;
        report_accept_cycle[k][i] = 0;
        report_accept_stalls[k][i] = 0;
        handoff_bound[k][i] = 1'b0;
        handoff_accept_cycle[k][i] = 0;
      end
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      stop("no +test=NAME given");
      return;
    end
    $display("test=%s, core_clk period %0.3f ns", test_name, period_ns);
    load_case();
    if (finished) return;
    choose_patterns();

    // start with a reset, then configuration group 0
    $display("phase reset at cycle 0");
    phase = PHASE_RESET;
    phase_start = 0;
    phase_left = RESET_CYCLES;
  endtask

  // Drive inputs and sample outputs at the falling edge. Every output comes
  // from a register, so what is seen here is what the next rising edge takes.

  task automatic tick();
    if (finished || cycle == 0) return;

    check_reset_outputs();
    check_idle();
    for (int k = 0; k < 2; k++) watch_reports(k);
    if (finished) return;

    if (phase == PHASE_DRAIN && segment_done()) begin
      begin_reset();
    end

    drive_ready();
    for (int k = 0; k < 2; k++) begin
      if (report_valid[k] && report_ready[k]) take_report(k);
    end
    if (handoff_valid && handoff_ready) take_walk();
    for (int k = 0; k < 2; k++) begin
      if (report_valid[k] && !report_ready[k]) stall_total[k]++;
    end
    if (finished) return;

    sequence_step();
    if (finished) return;

    if (cycle % PROGRESS_CYCLES == 0) begin
      $display("cycle %0d: lane 0 %0d/%0d bytes %0d/%0d bundles %0d/%0d walks, lane 1 %0d/%0d bytes %0d/%0d bundles %0d/%0d walks",
               cycle, lane_bytes[0], payload_count[0], report_moved[0], report_count[0], handoff_moved[0], handoff_count[0],
               lane_bytes[1], payload_count[1], report_moved[1], report_count[1], handoff_moved[1], handoff_count[1]);
    end
    if (cycle > 400000) begin
      stop("watchdog: run longer than 400000 cycles");
    end
  endtask

  // check outputs low in reset
  task automatic check_reset_outputs();
    if (!reset_at_edge) return;
    if (lane_in_ready != 2'b00 || report_valid != 2'b00 || handoff_valid != 1'b0) begin
      fail($sformatf("outputs not low in reset: lane_in_ready %b report_valid %b handoff_valid %b",
                     lane_in_ready, report_valid, handoff_valid));
    end
  endtask

  // a lane that holds a byte, a report or a hand-off entry is not idle
  task automatic check_idle();
    if (!rst_n || reset_at_edge) begin
      idle_due[0] = 0;
      idle_due[1] = 0;
      report_valid_before = 2'b00;
      handoff_valid_before = 1'b0;
      return;
    end
    for (int k = 0; k < 2; k++) begin
      if (idle_due[k] != 0) begin
        if (!lane_in_idle[k]) begin
          idle_due[k] = 0;
        end else if (cycle >= idle_due[k]) begin
          fail($sformatf("lane %0d lane_in_idle stayed high after it took a byte at cycle %0d", k, idle_due[k] - 1));
          idle_due[k] = 0;
        end
      end
      if (report_valid[k] && report_valid_before[k] && lane_in_idle[k]) begin
        fail($sformatf("lane %0d lane_in_idle high while it holds a report bundle", k));
      end
      if (lane_in_idle[k]) check_owed(k);
      if (handoff_valid && handoff_valid_before && handoff_data[HANDOFF_LANE_BIT] == k[0]
          && handoff_lane_before == k[0] && lane_in_idle[k]) begin
        fail($sformatf("lane %0d lane_in_idle high while it holds a hand-off walk", k));
      end
    end
    report_valid_before = report_valid;
    handoff_valid_before = handoff_valid;
    handoff_lane_before = handoff_data[HANDOFF_LANE_BIT];
  endtask

  // An item whose byte the lane took and that has not left yet is held
  // somewhere in the lane, so the lane must not be idle.
  task automatic check_owed(int k);
    for (int i = report_head[k]; i < report_attach[k]; i++) begin
      if (report_in_segment(k, i) && !report_optional(k, i) && report_bound[k][i]
          && report_accept_cycle[k][i] < cycle) begin
        fail($sformatf("lane %0d lane_in_idle high while bundle %0d (%s) of a byte it took at cycle %0d is still owed",
                       k, i, describe_bundle(expected_report(k, i)[REPORT_W-1:0]), report_accept_cycle[k][i]));
        return;
      end
    end
    for (int i = handoff_head[k]; i < handoff_attach[k]; i++) begin
      if (walk_in_segment(k, i) && !walk_optional(k, i) && handoff_bound[k][i]
          && handoff_accept_cycle[k][i] < cycle) begin
        fail($sformatf("lane %0d lane_in_idle high while walk %0d (%s) of a byte it took at cycle %0d is still owed",
                       k, i, describe_walk(expected_walk(k, i)[HANDOFF_W-1:0]), handoff_accept_cycle[k][i]));
        return;
      end
    end
  endtask

  task automatic drive_ready();
    if (!rst_n) begin
      report_ready = 2'b00;
      handoff_ready = 1'b0;
      return;
    end
    report_ready[0] = next_ready(0);
    report_ready[1] = next_ready(1);
    handoff_ready = next_ready(2);
  endtask

  // report bundles

  function automatic logic [REPORT_W-1:0] report_key(logic [REPORT_W-1:0] bundle);
    logic [REPORT_W-1:0] key;
    key = bundle;
    for (int d = 0; d < LOCAL_LEVELS; d++) begin
      if (!bundle[REPORT_VALID_LSB + d]) key[d * PID_W +: PID_W] = '0;
    end
    return key;
  endfunction

  // the expected bundle that this one stands for, skipping optional ones that were lost
  function automatic int find_report(int k, logic [REPORT_W-1:0] key);
    int i;
    i = report_head[k];
    while (i < report_count[k] && report_in_segment(k, i)) begin
      if (report_key(expected_report(k, i)[REPORT_W-1:0]) == key) return i;
      if (!report_optional(k, i)) return -1;
      i++;
    end
    return -1;
  endfunction

  // Count the rising edges since the byte was taken, less those at which the
  // port held a bundle that report_ready refused.
  function automatic int report_latency(int k, int i);
    return int'(cycle - report_accept_cycle[k][i]) - int'(stall_total[k] - report_accept_stalls[k][i]);
  endfunction

  task automatic watch_reports(int k);
    logic [REPORT_W-1:0] key;
    int i;
    int latency;

    // time the first presentation
    if (report_valid[k]) begin
      key = report_key(report_data[k * REPORT_W +: REPORT_W]);
      i = find_report(k, key);
      if (i >= 0 && !report_shown[k][i]) begin
        report_shown[k][i] = 1'b1;
        if (!report_bound[k][i]) begin
          fail($sformatf("lane %0d bundle %0d (%s) presented before its byte was accepted",
                         k, i, describe_bundle(key)));
        end else begin
          latency = report_latency(k, i);
          if (latency > latency_max[k]) latency_max[k] = latency;
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("lane %0d bundle %0d (%s) presented %0d counted cycles after its byte (accepted at cycle %0d), limit %0d",
                           k, i, describe_bundle(key), latency, report_accept_cycle[k][i], LATENCY_LIMIT));
          end
        end
      end
    end

    // time out the oldest owed bundle
    i = report_head[k];
    while (i < report_count[k] && report_in_segment(k, i) && (report_shown[k][i] || report_optional(k, i))) i++;
    if (i < report_count[k] && report_in_segment(k, i) && report_bound[k][i] && !report_overdue[k][i]) begin
      latency = report_latency(k, i);
      if (latency > LATENCY_LIMIT) begin
        report_overdue[k][i] = 1'b1;
        fail($sformatf("lane %0d bundle %0d (%s) not presented within %0d counted cycles of its byte (accepted at cycle %0d)",
                       k, i, describe_bundle(expected_report(k, i)[REPORT_W-1:0]), LATENCY_LIMIT,
                       report_accept_cycle[k][i]));
      end
    end
  endtask

  task automatic take_report(int k);
    logic [REPORT_W-1:0] key;
    logic [SEQ_W+OFFSET_W-1:0] position;
    int i;

    key = report_key(report_data[k * REPORT_W +: REPORT_W]);
    position = {key[REPORT_SEQ_LSB +: SEQ_W], key[REPORT_OFFSET_LSB +: OFFSET_W]};
    if (report_last_valid[k] && position == report_last_key[k]) begin
      fail($sformatf("lane %0d duplicate bundle (%s)", k, describe_bundle(key)));
      return;
    end

    i = find_report(k, key);
    if (i >= 0) begin
      report_head[k] = i + 1;
      report_moved[k]++;
      report_last_valid[k] = 1'b1;
      report_last_key[k] = position;
      return;
    end

    // a later expected bundle means the ones before it were skipped
    i = report_head[k];
    for (int j = i + 1; j < report_count[k] && j <= i + 64 && report_in_segment(k, j); j++) begin
      if (report_key(expected_report(k, j)[REPORT_W-1:0]) == key) begin
        fail($sformatf("lane %0d bundles %0d to %0d never came, first one (%s), before bundle %0d (%s)", k, i, j - 1,
                       describe_bundle(report_key(expected_report(k, i)[REPORT_W-1:0])), j, describe_bundle(key)));
        report_head[k] = j + 1;
        report_moved[k]++;
        report_last_valid[k] = 1'b1;
        report_last_key[k] = position;
        return;
      end
    end

    if (i < report_count[k] && report_in_segment(k, i)) begin
      fail($sformatf("lane %0d bundle %0d: expected (%s), got (%s)", k, i,
                     describe_bundle(report_key(expected_report(k, i)[REPORT_W-1:0])), describe_bundle(key)));
      // step past an expected bundle of the same byte so that later ones line up
      if (expected_report(k, i)[REPORT_SEQ_LSB +: SEQ_W] == key[REPORT_SEQ_LSB +: SEQ_W]
          && expected_report(k, i)[REPORT_OFFSET_LSB +: OFFSET_W] == key[REPORT_OFFSET_LSB +: OFFSET_W]) begin
        report_head[k] = i + 1;
        report_last_valid[k] = 1'b1;
        report_last_key[k] = position;
      end
    end else begin
      fail($sformatf("lane %0d extra bundle (%s), none expected in segment %0d", k, describe_bundle(key), segment));
    end
  endtask

  // hand-off walks

  function automatic int find_walk(int k, logic [HANDOFF_W-1:0] walk);
    int i;
    i = handoff_head[k];
    while (i < handoff_count[k] && walk_in_segment(k, i)) begin
      if (expected_walk(k, i)[HANDOFF_W-1:0] == walk) return i;
      if (!walk_optional(k, i)) return -1;
      i++;
    end
    return -1;
  endfunction

  task automatic take_walk();
    logic [HANDOFF_W-1:0] walk;
    logic [SEQ_W+OFFSET_W-1:0] position;
    int k;
    int i;

    walk = handoff_data;
    k = walk[HANDOFF_LANE_BIT];
    position = {walk[HANDOFF_SEQ_LSB +: SEQ_W], walk[HANDOFF_OFFSET_LSB +: OFFSET_W]};
    if (handoff_last_valid[k] && position == handoff_last_key[k]) begin
      fail($sformatf("duplicate walk (%s)", describe_walk(walk)));
      return;
    end

    i = find_walk(k, walk);
    if (i >= 0) begin
      handoff_head[k] = i + 1;
      handoff_moved[k]++;
      handoff_last_valid[k] = 1'b1;
      handoff_last_key[k] = position;
      return;
    end

    // a later expected walk means the ones before it were skipped
    i = handoff_head[k];
    for (int j = i + 1; j < handoff_count[k] && j <= i + 64 && walk_in_segment(k, j); j++) begin
      if (expected_walk(k, j)[HANDOFF_W-1:0] == walk) begin
        fail($sformatf("lane %0d walks %0d to %0d never came, first one (%s), before walk %0d (%s)", k, i, j - 1,
                       describe_walk(expected_walk(k, i)[HANDOFF_W-1:0]), j, describe_walk(walk)));
        handoff_head[k] = j + 1;
        handoff_moved[k]++;
        handoff_last_valid[k] = 1'b1;
        handoff_last_key[k] = position;
        return;
      end
    end

    if (i < handoff_count[k] && walk_in_segment(k, i)) begin
      fail($sformatf("lane %0d walk %0d: expected (%s), got (%s)", k, i,
                     describe_walk(expected_walk(k, i)[HANDOFF_W-1:0]), describe_walk(walk)));
      if (expected_walk(k, i)[HANDOFF_OFFSET_LSB +: SEQ_W + OFFSET_W] == walk[HANDOFF_OFFSET_LSB +: SEQ_W + OFFSET_W]) begin
        handoff_head[k] = i + 1;
        handoff_last_valid[k] = 1'b1;
        handoff_last_key[k] = position;
      end
    end else begin
      fail($sformatf("extra walk (%s), none expected in segment %0d", describe_walk(walk), segment));
    end
  endtask

  // progress of the expected items

  function automatic bit segment_done();
    int i;
    for (int k = 0; k < 2; k++) begin
      for (i = report_head[k]; i < report_count[k] && report_in_segment(k, i); i++) begin
        if (!report_optional(k, i)) return 1'b0;
      end
      for (i = handoff_head[k]; i < handoff_count[k] && walk_in_segment(k, i); i++) begin
        if (!walk_optional(k, i)) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit all_done();
    for (int k = 0; k < 2; k++) begin
      for (int i = report_head[k]; i < report_count[k]; i++) begin
        if (!report_optional(k, i)) return 1'b0;
      end
      for (int i = handoff_head[k]; i < handoff_count[k]; i++) begin
        if (!walk_optional(k, i)) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic report_missing();
    int i;
    for (int k = 0; k < 2; k++) begin
      for (i = report_head[k]; i < report_count[k] && report_optional(k, i); i++);
      if (i < report_count[k]) begin
        fail($sformatf("lane %0d bundle %0d (%s, segment %0d) never arrived", k, i,
                       describe_bundle(expected_report(k, i)[REPORT_W-1:0]), expected_report(k, i)[87:84]));
      end
      for (i = handoff_head[k]; i < handoff_count[k] && walk_optional(k, i); i++);
      if (i < handoff_count[k]) begin
        fail($sformatf("lane %0d walk %0d (%s, segment %0d) never arrived", k, i,
                       describe_walk(expected_walk(k, i)[HANDOFF_W-1:0]), expected_walk(k, i)[59:57]));
      end
    end
  endtask

  // every expected bundle of the segment must have been tied to an accepted byte
  task automatic check_bound();
    int i;
    for (int k = 0; k < 2; k++) begin
      i = report_attach[k];
      if (i < report_count[k] && report_in_segment(k, i)) begin
        fail($sformatf("lane %0d bundle %0d (%s) names a byte that was never accepted in segment %0d",
                       k, i, describe_bundle(expected_report(k, i)[REPORT_W-1:0]), segment));
      end
    end
  endtask

  // lanes

  // true when an expected bundle names a byte before the one now accepted
  function automatic bit byte_passed(int k, int i);
    logic [SEQ_W-1:0] distance;
    distance = lane_sequence[k][SEQ_W-1:0] - expected_report(k, i)[REPORT_SEQ_LSB +: SEQ_W];
    if (distance == 0) return expected_report(k, i)[REPORT_OFFSET_LSB +: OFFSET_W] < lane_offset[k][OFFSET_W-1:0];
    return distance < 128;
  endfunction

  // true when an expected walk names a byte before the one now accepted
  function automatic bit walk_passed(int k, int i);
    logic [SEQ_W-1:0] distance;
    distance = lane_sequence[k][SEQ_W-1:0] - expected_walk(k, i)[HANDOFF_SEQ_LSB +: SEQ_W];
    if (distance == 0) return expected_walk(k, i)[HANDOFF_OFFSET_LSB +: OFFSET_W] < lane_offset[k][OFFSET_W-1:0];
    return distance < 128;
  endfunction

  task automatic accept_byte(int k);
    int i;
    logic [23:0] line;

    line = lane_line(k, lane_index[k]);
    while (report_attach[k] < report_count[k] && report_in_segment(k, report_attach[k]) && byte_passed(k, report_attach[k])) begin
      fail($sformatf("lane %0d bundle %0d (%s) names no byte that the lane file gave in segment %0d",
                     k, report_attach[k], describe_bundle(expected_report(k, report_attach[k])[REPORT_W-1:0]), segment));
      report_attach[k]++;
    end
    i = report_attach[k];
    if (i < report_count[k] && report_in_segment(k, i)
        && expected_report(k, i)[REPORT_SEQ_LSB +: SEQ_W] == lane_sequence[k][SEQ_W-1:0]
        && expected_report(k, i)[REPORT_OFFSET_LSB +: OFFSET_W] == lane_offset[k][OFFSET_W-1:0]) begin
      report_bound[k][i] = 1'b1;
      report_accept_cycle[k][i] = cycle + 1;
      report_accept_stalls[k][i] = stall_total[k];
      report_attach[k] = i + 1;
    end

    // tie the walk that level 5 starts on this byte to it
    while (handoff_attach[k] < handoff_count[k] && walk_in_segment(k, handoff_attach[k])
           && walk_passed(k, handoff_attach[k])) begin
      handoff_attach[k]++;
    end
    i = handoff_attach[k];
    if (i < handoff_count[k] && walk_in_segment(k, i)
        && expected_walk(k, i)[HANDOFF_SEQ_LSB +: SEQ_W] == lane_sequence[k][SEQ_W-1:0]
        && expected_walk(k, i)[HANDOFF_OFFSET_LSB +: OFFSET_W] == lane_offset[k][OFFSET_W-1:0]) begin
      handoff_bound[k][i] = 1'b1;
      handoff_accept_cycle[k][i] = cycle + 1;
      handoff_attach[k] = i + 1;
    end

    // idle is registered, so allow it one cycle to fall
    if (idle_due[k] == 0) idle_due[k] = cycle + 2;

    if (lane_bytes[k] == 0) lane_first_accept[k] = cycle + 1;
    lane_last_accept[k] = cycle + 1;
    lane_bytes[k]++;
    if (reset_byte_pending[k]) begin
      $display("lane %0d took its first byte %0d cycles after the reset release", k, cycle + 1 - reset_release);
      reset_byte_pending[k] = 1'b0;
    end

    if (line[8]) begin
      lane_sequence[k]++;
      lane_offset[k] = 0;
    end else begin
      lane_offset[k]++;
    end

    lane_index[k]++;
    lane_event_done[k] = 1'b0;
    lane_waiting[k] = 0;
    if (lane_index[k] < byte_count[k] && lane_event(k) == EVENT_NONE) begin
      lane_gap[k] = lane_line(k, lane_index[k])[23:16];
    end else begin
      lane_gap[k] = 0;
    end
  endtask

  function automatic bit lane_at_event(int k);
    return lane_event(k) != EVENT_NONE && !lane_event_done[k];
  endfunction

  task automatic drive_lanes();
    logic [23:0] line;

    lane_in_valid = 2'b00;
    lane_in_data = '0;
    lane_in_last = 2'b00;
    for (int k = 0; k < 2; k++) begin
      if (lane_at_event(k)) continue;
      if (lane_gap[k] > 0) begin
        lane_gap[k]--;
        continue;
      end
      line = lane_line(k, lane_index[k]);
      lane_in_valid[k] = 1'b1;
      lane_in_data[8 * k +: 8] = line[7:0];
      lane_in_last[k] = line[8];
      if (lane_in_ready[k]) begin
        accept_byte(k);
      end else begin
        lane_stall_cycles[k]++;
        lane_waiting[k]++;
        if (lane_waiting[k] > STUCK_LIMIT) begin
          stop($sformatf("lane %0d has not taken byte %0d for %0d cycles", k, lane_index[k], STUCK_LIMIT));
        end
      end
    end
  endtask

  // events

  task automatic begin_reset();
    check_bound();
    resets++;
    $display("reset %0d at cycle %0d, rst_n low for %0d cycles", resets, cycle, reset_length);

    // drop what the old segment still owes, all of it optional by now
    for (int k = 0; k < 2; k++) begin
      while (report_head[k] < report_count[k] && report_in_segment(k, report_head[k])) report_head[k]++;
      while (report_attach[k] < report_count[k] && report_in_segment(k, report_attach[k])) report_attach[k]++;
      while (handoff_head[k] < handoff_count[k] && walk_in_segment(k, handoff_head[k])) handoff_head[k]++;
      while (handoff_attach[k] < handoff_count[k] && walk_in_segment(k, handoff_attach[k])) handoff_attach[k]++;
      report_last_valid[k] = 1'b0;
      handoff_last_valid[k] = 1'b0;
      lane_sequence[k] = 0;
      lane_offset[k] = 0;
    end
    segment++;

    // count one more step because this cycle's step also counts down
    rst_n = 1'b0;
    phase = PHASE_RESET;
    phase_start = cycle;
    phase_left = reset_length + 1;
  endtask

  task automatic write_group();
    if (config_next < config_count && config_lines[config_next][79:76] == config_group[3:0]) begin
      cfg_valid = 1'b1;
      cfg_table = config_lines[config_next][75:72];
      cfg_addr = config_lines[config_next][71:64];
      cfg_data = config_lines[config_next][63:0];
      config_next++;
    end else begin
      cfg_valid = 1'b0;
      cfg_table = '0;
      cfg_addr = '0;
      cfg_data = '0;
      cfg_fence = 1'b0;
      phase = PHASE_RUN;
      phase_start = cycle;
    end
  endtask

  task automatic start_lanes(bit event_taken, bit keep_gap);
    for (int k = 0; k < 2; k++) begin
      lane_event_done[k] = event_taken && lane_event(k) != EVENT_NONE;
      lane_waiting[k] = 0;
      if (keep_gap && lane_index[k] < byte_count[k] && (event_taken || lane_event(k) == EVENT_NONE)) begin
        lane_gap[k] = lane_line(k, lane_index[k])[23:16];
      end else begin
        lane_gap[k] = 0;
      end
    end
  endtask

  task automatic sequence_step();
    int event_code;

    lane_in_valid = 2'b00;
    lane_in_last = 2'b00;
    lane_in_data = '0;

    case (phase)
      PHASE_RESET: begin
        phase_left--;
        if (phase_left == 0) begin
          rst_n = 1'b1;
          reset_release = cycle + 1;
          if (resets == 0) begin
            phase = PHASE_FENCE_RAISE;
          end else begin
            // offer the byte in the first cycle after the release
            start_lanes(1'b1, 1'b0);
            reset_byte_pending[0] = lane_index[0] < byte_count[0];
            reset_byte_pending[1] = lane_index[1] < byte_count[1];
            phase = PHASE_RUN;
            phase_start = cycle;
            drive_lanes();
          end
        end
      end

      PHASE_FENCE_RAISE: begin
        if (config_group >= config_groups) begin
          stop($sformatf("fence %0d has no configuration group, the case holds %0d", config_group, config_groups));
          return;
        end
        // a fence ends an unfinished packet
        for (int k = 0; k < 2; k++) begin
          if (lane_offset[k] != 0) begin
            lane_sequence[k]++;
            lane_offset[k] = 0;
          end
        end
        cfg_fence = 1'b1;
        phase = PHASE_FENCE_WAIT;
        phase_start = cycle;
      end

      PHASE_FENCE_WAIT: begin
        if (lane_in_idle == 2'b11) begin
          $display("configuration group %0d at cycle %0d, lanes idle after %0d cycles",
                   config_group, cycle, cycle - phase_start);
          phase = PHASE_FENCE_WRITE;
          phase_start = cycle;
        end else if (cycle - phase_start > DRAIN_LIMIT) begin
          stop($sformatf("lane_in_idle is %b %0d cycles after cfg_fence rose", lane_in_idle, DRAIN_LIMIT));
        end
      end

      PHASE_FENCE_WRITE: begin
        if (lane_in_idle != 2'b11) begin
          fail($sformatf("lane_in_idle fell to %b while configuration group %0d was written", lane_in_idle, config_group));
        end
        write_group();
        if (phase == PHASE_RUN) begin
          config_group++;
          if (run_start == 0) run_start = cycle;
          start_lanes(config_group > 1, 1'b1);
          drive_lanes();
        end
      end

      // A byte offered in the step that reached the event is taken at the next
      // edge, so skip one cycle to keep the fence clear of the input register.
      PHASE_PULSE_WAIT: begin
        phase = PHASE_PULSE_RAISE;
      end

      PHASE_PULSE_RAISE: begin
        for (int k = 0; k < 2; k++) begin
          if (lane_offset[k] != 0) begin
            lane_sequence[k]++;
            lane_offset[k] = 0;
          end
        end
        cfg_fence = 1'b1;
        phase = PHASE_PULSE_DROP;
      end

      PHASE_PULSE_DROP: begin
        cfg_fence = 1'b0;
        phase = PHASE_RUN;
        phase_start = cycle;
        start_lanes(1'b1, 1'b0);
        drive_lanes();
      end

      PHASE_RUN: begin
        drive_lanes();
        if (finished) return;
        if (lane_at_event(0) && lane_at_event(1)) begin
          event_code = lane_event(0);
          if (lane_event(1) != event_code) begin
            stop($sformatf("lane files disagree on the event: lane 0 line %0d has %0d, lane 1 line %0d has %0d",
                           lane_index[0], event_code, lane_index[1], lane_event(1)));
            return;
          end
          case (event_code)
            EVENT_FENCE: begin
              fences++;
              $display("fence %0d at cycle %0d", fences, cycle);
              phase = PHASE_FENCE_RAISE;
              phase_start = cycle;
            end
            EVENT_SHORT_FENCE: begin
              short_fences++;
              $display("one-cycle fence %0d at cycle %0d", short_fences, cycle);
              phase = PHASE_PULSE_WAIT;
              phase_start = cycle;
            end
            EVENT_RESET, EVENT_SHORT_RESET: begin
              reset_length = (event_code == EVENT_RESET) ? RESET_CYCLES : SHORT_RESET_CYCLES;
              $display("draining before reset at cycle %0d", cycle);
              phase = PHASE_DRAIN;
              phase_start = cycle;
            end
            EVENT_END: begin
              $display("stream ended at cycle %0d, draining", cycle);
              check_bound();
              phase = PHASE_END_WAIT;
              phase_start = cycle;
            end
            default: begin
              stop($sformatf("unknown event %0d at lane 0 line %0d", event_code, lane_index[0]));
            end
          endcase
        end
      end

      PHASE_DRAIN: begin
        if (cycle - phase_start > DRAIN_LIMIT) begin
          report_missing();
          stop($sformatf("items of segment %0d still missing %0d cycles before reset %0d", segment, DRAIN_LIMIT, resets + 1));
        end
      end

      PHASE_END_WAIT: begin
        if (all_done() && lane_in_idle == 2'b11) begin
          run_end = cycle;
          phase = PHASE_END_QUIET;
          phase_start = cycle;
        end else if (cycle - phase_start > DRAIN_LIMIT) begin
          report_missing();
          if (lane_in_idle != 2'b11) begin
            fail($sformatf("lane_in_idle is %b %0d cycles after the stream ended", lane_in_idle, DRAIN_LIMIT));
          end
          stop("stream did not drain");
        end
      end

      PHASE_END_QUIET: begin
        if (report_valid != 2'b00 || handoff_valid) begin
          fail($sformatf("item offered after the stream drained: report_valid %b handoff_valid %b",
                         report_valid, handoff_valid));
        end
        if (cycle - phase_start >= QUIET_CYCLES) begin
          if (config_next != config_count) begin
            fail($sformatf("only %0d of %0d configuration writes were used", config_next, config_count));
          end
          finish_workload();
          finish_run();
        end
      end

      default: begin
        stop("bench sequence in an unknown phase");
      end
    endcase
  endtask

  task automatic finish_workload();
    int span;
    $display("all items arrived, %0d cycles from the first offered byte to the last item", run_end - run_start);
    for (int k = 0; k < 2; k++) begin
      span = lane_last_accept[k] - lane_first_accept[k] + 1;
      if (lane_bytes[k] > 0) begin
        $display("lane %0d: %0d bytes in %0d cycles, %0.3f bytes per cycle, %0d cycles offered and not taken",
                 k, lane_bytes[k], span, real'(lane_bytes[k]) / real'(span), lane_stall_cycles[k]);
      end
    end
    if (test_name == "workload") begin
      $display("FIGURE cycles %0d", run_end - run_start);
    end
  endtask

endmodule

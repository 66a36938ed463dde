// Clock gates at rest

// level at rest, seen at its ports
module coati_gate_rest #(
  parameter int SETTLE_CYCLES = 1
) (
  input logic       clock,
  input logic [1:0] resets_n,
  input logic       busy
);

  // Judge nothing until each reset has been low at two edges. The gate-level
  // runs start every register at random, and one edge can find a gate's
  // latch shut.
  bit [1:0]    reset_before = '0;
  bit [1:0]    reset_seen = '0;
  int unsigned quiet_cycles = 0;
  bit          settled = 1'b0;
  longint      cycles = 0;
  longint      rest_cycles = 0;

  // count the quiet cycles in a row
  always @(posedge clock) begin
    reset_before <= ~resets_n;
    reset_seen <= reset_seen | (~resets_n & reset_before);
    if (busy) begin
      quiet_cycles <= 0;
      settled <= 1'b0;
    end else begin
      if (quiet_cycles < SETTLE_CYCLES) begin
        quiet_cycles <= quiet_cycles + 1;
      end
      settled <= (&reset_seen) && (quiet_cycles + 1 >= SETTLE_CYCLES);
    end
  end

  always @(posedge clock) begin
    cycles <= cycles + 1;
    if (settled && !busy) begin
      rest_cycles <= rest_cycles + 1;
    end
  end

  final $display("GATE REST level %m: %0d of %0d cycles at rest", rest_cycles, cycles);

endmodule

// one clock gate
module coati_gate_check (
  input logic clock,
  input logic enable,
  input logic test_enable
);

  longint judged = 0;

  // Sample on the gate's own input clock, so that a gate below a shut gate is
  // judged only while its clock runs. The level is read by name from
  // registers and ports alone, because Verilator kept a continuous
  // assignment read that way at its start value until its inputs changed.
  shut_at_rest : assert property (@(posedge clock)
      !(u_gate_rest.settled && !u_gate_rest.busy && !test_enable && enable))
    else $error("clock gate enabled while its level is at rest");

  always @(posedge clock) begin
    if (u_gate_rest.settled && !u_gate_rest.busy && !test_enable) begin
      judged <= judged + 1;
    end
  end

  final $display("GATE REST gate %m: %0d cycles judged", judged);

endmodule

// Each gate takes the nearest level above it by name. Both levels use the
// one monitor module, because Verilator resolves such a name to the right
// instance only when the candidates share a module.

// A configuration write lands one cycle after cfg_valid, hence one quiet
// cycle before the partition is at rest.
bind coati_matcher coati_gate_rest #(
  .SETTLE_CYCLES (1)
) u_gate_rest (
  .clock    (core_clk),
  .resets_n ({rst_n, rst_n}),
  .busy     (!rst_n
             || scan_en
             || (|lane_in_valid)
             || !(&lane_in_idle)
             || !(&lane_in_ready)
             || (|report_valid)
             || handoff_valid
             || cfg_valid
             || cfg_fence)
);

// The top has no idle port, so it is taken to be at rest once no beat has
// been offered and no record presented for longer than a beat can keep it
// busy.
bind coati_sme coati_gate_rest #(
  .SETTLE_CYCLES (128)
) u_gate_rest (
  .clock    (core_clk),
  .resets_n ({core_rst_n, egress_rst_n}),
  .busy     (!core_rst_n || !egress_rst_n || scan_en || s_axis_tvalid || m_axis_tvalid)
);

bind ICGx1_ASAP7_75t_R coati_gate_check u_gate_check (
  .clock       (CLK),
  .enable      (ENA),
  .test_enable (SE)
);

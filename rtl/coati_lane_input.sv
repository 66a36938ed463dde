// Lane input and byte broadcast

module coati_lane_input
  import coati_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // lane port
  input  logic                in_valid,
  input  logic [7:0]          in_data,
  input  logic                in_last,
  input  logic                in_ready,
  output logic                accept,

  input  logic                cfg_fence,

  // byte that enters the broadcast register at the next edge
  output logic                input_valid,
  output logic [7:0]          input_byte,

  // lane step in this cycle
  output logic                compare,
  output logic                hold,
  output logic                flush,

  // broadcast byte and its place in the lane
  output logic [7:0]          broadcast_byte,
  output logic                broadcast_last,
  output logic [OFFSET_W-1:0] broadcast_offset,
  output logic [SEQ_W-1:0]    broadcast_seq,

  // byte compared last, which ends this cycle's reports
  output logic [OFFSET_W-1:0] report_offset,
  output logic [SEQ_W-1:0]    report_seq
);

  logic                control_clk;
  logic                input_clk;
  logic                broadcast_clk;
  logic                counter_clk;
  logic                report_clk;
  logic                broadcast_fresh;
  logic                packet_open;
  logic                input_last;
  logic                close;
  logic [OFFSET_W-1:0] offset_count;
  logic [SEQ_W-1:0]    seq_count;

  assign accept = in_valid && in_ready;

  // A fence ends an unfinished packet once no accepted byte is left ahead
  // of the broadcast register, as if its last byte had been flagged last.
  assign close = cfg_fence && packet_open && !input_valid && !accept;

  // control state
  coati_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (in_valid || input_valid || broadcast_fresh || cfg_fence || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      broadcast_fresh <= 1'b0;
      packet_open <= 1'b0;
    end else begin
      input_valid <= accept;
      broadcast_fresh <= input_valid;
      if (input_valid) begin
        packet_open <= !input_last;
      end else if (close) begin
        packet_open <= 1'b0;
      end
    end
  end

  // input register, the skid behind the registered ready
  coati_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_byte <= in_data;
    input_last <= in_last;
  end

  // broadcast register
  coati_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_byte <= input_byte;
    broadcast_last <= input_last;
    broadcast_offset <= offset_count;
    broadcast_seq <= seq_count;
  end

  // offset and sequence counters
  coati_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (input_valid || close || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      offset_count <= '0;
      seq_count <= '0;
    end else if (close || (input_valid && input_last)) begin
      offset_count <= '0;
      seq_count <= seq_count + 1'b1;
    end else if (input_valid) begin
      offset_count <= offset_count + 1'b1;
    end
  end

  // tag of the byte compared last
  coati_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (broadcast_fresh),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    report_offset <= broadcast_offset;
    report_seq <= broadcast_seq;
  end

  // lane step
  assign compare = broadcast_fresh;
  assign hold = !broadcast_fresh && packet_open;
  assign flush = !broadcast_fresh && !packet_open;

endmodule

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

  // a walk at level 1, or at levels 2 to 5 and gathering, will compare the
  // next byte
  input  logic                byte_wanted,
  input  logic                deep_wanted,

  // byte that enters the broadcast register at the next edge
  output logic                input_valid,
  output logic [7:0]          input_byte,

  // lane step in this cycle
  output logic                compare,
  output logic                hold,
  output logic                flush,

  // broadcast byte and its place in the lane
  output logic [7:0]          broadcast_byte,
  output logic [7:0]          deep_byte,
  output logic                broadcast_last,
  output logic [OFFSET_W-1:0] broadcast_offset,
  output logic [SEQ_W-1:0]    broadcast_seq,

  // byte compared last, which ends this cycle's reports
  output logic [OFFSET_W-1:0] report_offset,
  output logic [SEQ_W-1:0]    report_seq
);

  logic                input_clk;
  logic                packet_clk;
  logic                sequence_clk;
  logic                deep_clk;
  logic                tag_clk;
  logic                broadcast_fresh;
  logic                broadcast_first;
  logic                packet_open;
  logic                input_last;
  logic                close;
  logic [SEQ_W-1:0]    seq_count;
  logic [OFFSET_W-1:0] last_offset;

  assign accept = in_valid && in_ready;

  // A fence ends an unfinished packet once no accepted byte is left ahead
  // of the broadcast register, as if its last byte had been flagged last.
  assign close = cfg_fence && packet_open && !input_valid && !accept;

  // Control state, the input register, the level 1 byte and the broadcast
  // flags and offset share one gate, open while a byte is offered or in
  // flight. A gate of their own for groups of 3 to 16 registers, each open
  // in nearly every cycle of traffic, cost more in its clock buffers than
  // it saved.
  coati_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid || input_valid || broadcast_fresh || cfg_fence || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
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

  // Input register, the skid behind the registered ready. It takes the
  // port in every cycle that the gate is open, since its value is used only
  // in the cycle after an accept (input_valid).
  always_ff @(posedge input_clk) begin
    input_byte <= in_data;
    input_last <= in_last;
  end

  // broadcast byte of level 1, loaded only when a walk there will compare it
  always_ff @(posedge input_clk) begin
    if (input_valid && byte_wanted) begin
      broadcast_byte <= input_byte;
    end
  end

  // The same byte for levels 2 to 5 and the gathering pipeline. On random
  // payload these hold a walk in few cycles, so their copy stays still while
  // level 1 compares every byte.
  coati_clock_gate u_deep_gate (
    .clk         (clk),
    .enable      (input_valid && deep_wanted),
    .test_enable (scan_en),
    .gated_clk   (deep_clk)
  );

  always_ff @(posedge deep_clk) begin
    deep_byte <= input_byte;
  end

  // broadcast flags and offset
  always_ff @(posedge input_clk) begin
    if (input_valid) begin
      broadcast_last <= input_last;
      broadcast_first <= !packet_open;
      broadcast_offset <= packet_open ? broadcast_offset + 1'b1 : '0;
    end
  end

  // Count packets. The gate opens only at a packet's end or in reset, so
  // the count steps on every edge that reaches it.
  coati_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (close || (input_valid && input_last) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (!rst_n) begin
      seq_count <= '0;
    end else begin
      seq_count <= seq_count + 1'b1;
    end
  end

  // sequence tag of the packet's first byte
  coati_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (input_valid && !packet_open),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    broadcast_seq <= seq_count;
    last_offset <= broadcast_offset;
  end

  // Offset of the byte compared last. After a fresh byte it is the one
  // before, which ended the previous packet if the fresh byte starts one.
  always_comb begin
    if (!broadcast_fresh) begin
      report_offset = broadcast_offset;
    end else if (broadcast_first) begin
      report_offset = last_offset;
    end else begin
      report_offset = broadcast_offset - 1'b1;
    end
  end

  // sequence tag of the byte compared last, which changes with its packet
  coati_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (broadcast_fresh && broadcast_first),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    report_seq <= broadcast_seq;
  end

  // lane step
  assign compare = broadcast_fresh;
  assign hold = !broadcast_fresh && packet_open;
  assign flush = !broadcast_fresh && !packet_open;

endmodule

// Lane feeder

module coati_lane_feeder (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [7:0]  beat_keep,
  input  logic [7:0]  beat_last,
  output logic        credit_return,

  input  logic        fence,
  input  logic        enable_write,
  input  logic        enable_value,

  output logic        lane_in_valid,
  output logic [7:0]  lane_in_data,
  output logic        lane_in_last,
  input  logic        lane_in_ready,
  input  logic        lane_in_idle,

  input  logic        report_home,
  output logic        marker_request,
  input  logic        marker_done
);

  localparam int SLOTS = 4;
  localparam logic [2:0] QUIET_CYCLES = 3'd4;

  logic        gated_clk;
  logic        pointer_clk;
  logic        packet_clk;
  logic        active;
  logic        packet_change;
  logic        quiet_clear;
  logic        quiet_count;
  logic [63:0] slot_data [SLOTS];
  logic [7:0]  slot_keep [SLOTS];
  logic [7:0]  slot_last [SLOTS];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  count;
  logic [2:0]  byte_index;
  logic        head_valid;
  logic [7:0]  head_byte;
  logic        head_last;
  logic        head_final;
  logic        lane_enable;
  logic        in_packet;
  logic        packet_enabled;
  logic [7:0]  sequence_number;
  logic        marker_due;
  logic        marker_waiting;
  logic [2:0]  quiet;
  logic        lane_in_final;
  logic        byte_taken;
  logic        output_free;
  logic        starting;
  logic        sending_packet;
  logic        discard;
  logic        send;
  logic        consume;
  logic        packet_end;
  logic        fence_end;
  logic        marker_ready;

  assign active = beat_valid | head_valid | lane_in_valid | credit_return | marker_request
                | enable_write | (fence & in_packet);

  coati_clock_gate u_gate (
    .clk         (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // beat slots, each clocked only when written
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [63:0] data;
    logic [7:0]  keep;
    logic [7:0]  last;

    coati_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (beat_valid && write_index == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= beat_data;
      keep <= beat_keep;
      last <= beat_last;
    end

    assign slot_data[slot] = data;
    assign slot_keep[slot] = keep;
    assign slot_last[slot] = last;
  end

  // head byte
  assign head_valid = (count != '0);
  assign head_byte = slot_data[read_index][byte_index*8 +: 8];
  assign head_last = slot_last[read_index][byte_index];
  assign head_final = (byte_index == 3'd7) || !slot_keep[read_index][byte_index + 3'd1];

  // decide what the head byte does
  assign byte_taken = lane_in_valid & lane_in_ready;
  assign output_free = ~lane_in_valid | lane_in_ready;
  assign starting = ~in_packet;
  assign sending_packet = starting ? (lane_enable & ~marker_due) : packet_enabled;
  assign discard = head_valid & ~fence & ~lane_in_valid & ~(starting ? lane_enable : packet_enabled);
  assign send = head_valid & ~fence & output_free & sending_packet;
  assign consume = discard | send;
  assign packet_end = consume & head_last;
  assign fence_end = fence & in_packet;

  // A wrapped sequence number waits here until the lane has drained and the
  // merge has written the marker record.
  assign marker_ready = head_valid & starting & lane_enable & marker_due & ~marker_waiting
                      & ~fence & ~lane_in_valid & (quiet == QUIET_CYCLES) & lane_in_idle
                      & report_home;

  // slot pointers, clocked when a beat arrives or the head beat leaves
  coati_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (reset | beat_valid | (consume & head_final)),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (beat_valid) begin
        write_index <= write_index + 2'd1;
      end
      if (consume && head_final) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + 3'(beat_valid) - 3'(consume & head_final);
    end
  end

  // head byte and output register
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      byte_index <= '0;
      lane_in_valid <= 1'b0;
      credit_return <= 1'b0;
      in_packet <= 1'b0;
    end else begin
      if (consume) begin
        byte_index <= head_final ? '0 : byte_index + 3'd1;
      end

      if (send) begin
        lane_in_valid <= 1'b1;
      end else if (lane_in_ready) begin
        lane_in_valid <= 1'b0;
      end

      // free a credit once the beat's last byte has left
      credit_return <= (discard & head_final) | (byte_taken & lane_in_final);

      // packet state
      if (packet_end || fence_end) begin
        in_packet <= 1'b0;
      end else if (consume) begin
        in_packet <= 1'b1;
      end
    end
  end

  // The lane enable, packet count, marker handshake and idle count change a
  // few times a packet. Their gate opens only in a cycle in which one of
  // them can change and the feeder's own gate is open.
  assign quiet_clear = (quiet != '0) & (byte_taken | ~lane_in_idle);
  assign quiet_count = (quiet != QUIET_CYCLES) & lane_in_idle & ~byte_taken;
  assign packet_change = enable_write | marker_ready | marker_request | marker_done | fence_end
                       | (consume & (starting | head_last)) | quiet_clear | quiet_count;

  coati_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (reset | (active & packet_change)),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (reset) begin
      lane_enable <= 1'b1;
      packet_enabled <= 1'b0;
      sequence_number <= '0;
      marker_due <= 1'b0;
      marker_waiting <= 1'b0;
      marker_request <= 1'b0;
      quiet <= '0;
    end else begin
      // lane enable
      if (enable_write) begin
        lane_enable <= enable_value;
      end

      // packet state
      if (consume && starting) begin
        packet_enabled <= lane_enable;
      end

      // sequence count
      if ((send && head_last) || (fence_end && packet_enabled)) begin
        sequence_number <= sequence_number + 8'd1;
        if (sequence_number == 8'hff) begin
          marker_due <= 1'b1;
        end
      end

      // marker handshake
      marker_request <= marker_ready;
      if (marker_ready) begin
        marker_waiting <= 1'b1;
      end
      if (marker_done) begin
        marker_waiting <= 1'b0;
        marker_due <= 1'b0;
      end

      // count idle cycles since the last byte left
      if (byte_taken || !lane_in_idle) begin
        quiet <= '0;
      end else if (quiet != QUIET_CYCLES) begin
        quiet <= quiet + 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send) begin
      lane_in_data <= head_byte;
      lane_in_last <= head_last;
      lane_in_final <= head_final;
    end
  end

endmodule

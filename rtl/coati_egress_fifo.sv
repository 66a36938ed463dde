// Egress FIFO

module coati_egress_fifo (
  input  logic        core_clk,
  input  logic        egress_clk,
  input  logic        scan_en,

  input  logic        write,
  input  logic [63:0] record,
  input  logic        clear_write,
  output logic        room,

  input  logic        egress_reset,
  input  logic        read_enable,
  input  logic        clear_read,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 16;

  logic [63:0]      storage [DEPTH];
  logic [DEPTH-1:0] storage_clk;
  logic [4:0]       write_binary;
  logic [4:0]       write_gray;
  logic [4:0]       read_binary;
  logic [4:0]       read_gray;
  logic [4:0]       read_gray_core;
  logic [4:0]       write_gray_egress;
  logic [4:0]       read_binary_core;
  logic [4:0]       occupancy;
  logic             write_clk;
  logic             read_clk;
  logic             output_clk;
  logic             empty;
  logic             load;

  // write side
  coati_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (write | clear_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (clear_write) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary + 5'd1;
      write_gray <= (write_binary + 5'd1) ^ ((write_binary + 5'd1) >> 1);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_storage
    coati_clock_gate u_storage_gate (
      .clk         (core_clk),
      .enable      (write && write_binary[3:0] == 4'(index)),
      .test_enable (scan_en),
      .gated_clk   (storage_clk[index])
    );

    logic [63:0] row;

    always_ff @(posedge storage_clk[index]) begin
      row <= record;
    end

    assign storage[index] = row;
  end

  coati_sync #(.WIDTH(5)) u_read_sync (
    .clk      (core_clk),
    .async_in (read_gray),
    .sync_out (read_gray_core)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      read_binary_core[bit_index] = ^(read_gray_core >> bit_index);
    end
  end

  // Leave room for the record in the merge's table stage and one more.
  assign occupancy = write_binary - read_binary_core;
  assign room = (occupancy < 5'(DEPTH - 1));

  // read side
  coati_sync #(.WIDTH(5)) u_write_sync (
    .clk      (egress_clk),
    .async_in (write_gray),
    .sync_out (write_gray_egress)
  );

  assign empty = (read_gray == write_gray_egress);
  assign load = read_enable & ~empty & (~m_axis_tvalid | m_axis_tready);

  coati_clock_gate u_read_gate (
    .clk         (egress_clk),
    .enable      (load | clear_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (clear_read) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary + 5'd1;
      read_gray <= (read_binary + 5'd1) ^ ((read_binary + 5'd1) >> 1);
    end
  end

  // output register
  always_ff @(posedge egress_clk) begin
    if (egress_reset) begin
      m_axis_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  coati_clock_gate u_output_gate (
    .clk         (egress_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= storage[read_binary[3:0]];
  end

endmodule

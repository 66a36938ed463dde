// Core reset tree

module coati_core_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       test_mode,
  output logic       reset_west,
  output logic       reset_middle,
  output logic       reset_east,
  output logic [3:0] reset_column,
  output logic [3:0] partition_rst_n
);

  logic released;

  coati_reset_sync u_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (released)
  );

  // Give every region and partition a register of its own, placed beside the
  // logic that it resets. Yosys merges flops with equal inputs unless the
  // flop carries keep, which it takes only from an always_ff block, so each
  // register has a block of its own.
  (* keep *) always_ff @(posedge core_clk) begin
    reset_west <= ~released;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    reset_middle <= ~released;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    reset_east <= ~released;
  end

  for (genvar part = 0; part < 4; part++) begin : g_partition
    (* keep *) always_ff @(posedge core_clk) begin
      reset_column[part] <= ~released;
    end

    (* keep *) always_ff @(posedge core_clk) begin
      partition_rst_n[part] <= released;
    end
  end

endmodule

// SRAM wrapper, 2048x39

module coati_sram_2048x39 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  fakeram7_2048x39 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

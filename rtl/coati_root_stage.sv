// Root table stage

module coati_root_stage
  import coati_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,

  // byte that enters the broadcast register at this edge
  input  logic              read,
  input  logic [7:0]        read_byte,

  // broadcast register holds a new byte
  input  logic              compare,

  // configuration write
  input  logic              cfg_write,
  input  logic [NODE_W-1:0] cfg_addr,
  input  logic [31:0]       cfg_data,

  // walk to level 1, child is zero without hit
  output logic              hit,
  output logic [NODE_W-1:0] child
);

  logic [NODE_W-1:0] read_addr;
  logic              read_enable;
  logic              sram_clk;
  logic [31:0]       word;

  // read the entry of the next byte
  assign read_addr = cfg_write ? cfg_addr : read_byte;
  assign read_enable = read || cfg_write;

  // clock the SRAM only for an access
  coati_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  coati_sram_256x32 u_sram (
    .clk    (sram_clk),
    .enable (read_enable),
    .write  (cfg_write),
    .addr   (read_addr),
    .wdata  (cfg_data),
    .rdata  (word)
  );

  // start a walk on a valid entry
  assign hit = compare && word[ROOT_VALID_BIT];
  assign child = {NODE_W{hit}} & word[NODE_W-1:0];

endmodule

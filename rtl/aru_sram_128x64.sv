// 128 x 64 single-port SRAM around the fakeram7_128x64 macro.
module aru_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        scan_en
);

  // Chip enable off during shift so scan data never reaches the array
  logic chip_enable;

  assign chip_enable = ce & ~scan_en;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

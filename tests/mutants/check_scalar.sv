module check_scalar (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic        start,
  input logic [2:0]  start_slot,
  input logic        ms_gnt,
  input logic        ms_rvalid,
  input logic [63:0] ms_rdata
);

  logic mutant_differs;

  aru_scalar dut (.clk, .rst, .scan_en, .start, .start_slot, .ms_gnt, .ms_rvalid, .ms_rdata,
    .busy (), .ms_req (), .ms_addr (), .done (), .res (), .mutant_differs);

  // CLOCK AND RESET
  // The clock toggles at every step, and reset holds for the first two rising edges.
  logic       clk_past = 1'b0;
  logic [1:0] edges = 2'd0;

  always @($global_clock) clk_past <= clk;

  always @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
  end

  always @* begin
    assume (clk != clk_past);
    if (edges < 2'd2) assume (rst);
    if (edges != 2'd0) assert (!mutant_differs);
  end

endmodule

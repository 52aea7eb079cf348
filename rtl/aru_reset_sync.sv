// Reset synchronizer, asserting and releasing on clk.
module aru_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst
);

  // Plain flops with no asynchronous reset, because no ASAP7 scan flop has one
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_async;
    stage2_q <= stage1_q;
  end

  assign rst = ~stage2_q & ~scan_mode;

endmodule

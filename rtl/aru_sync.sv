// Two-flop synchronizer for signals entering the clk domain.
module aru_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_meta <= RESET_VALUE;
      sync_q <= RESET_VALUE;
    end else begin
      sync_meta <= d;
      sync_q <= sync_meta;
    end
  end

  assign q = sync_q;

endmodule

module check_lane (
  input logic          clk,
  input logic          rst,
  input logic          scan_en,
  input logic          lane_valid,
  input logic [127:0]  lane_elem,
  input logic          lane_head,
  input logic [229:0]  params0,
  input logic [229:0]  params1
);

  logic              first_valid;
  logic [15:0]       gold_result;
  logic [15:0]       mutant_result;
  logic [9:0]        first_chain;
  logic [9:0]        gold_valid;
  logic [9:0]        mutant_valid;
  logic [9:0][511:0] gold_stages;
  logic [9:0][511:0] mutant_stages;

  // Lane 0 gives the valid bit that the egress takes, lane 3 the result it stores with it.
  aru_lane_gold first_lane (.clk, .rst, .scan_en, .in_valid (lane_valid), .in_elem (lane_elem), .in_head (lane_head),
    .params0, .params1, .out_valid (first_valid), .out_result (), .probe_valid (first_chain), .probe ());

  aru_lane_gold last_lane (.clk, .rst, .scan_en, .in_valid (lane_valid), .in_elem (lane_elem), .in_head (lane_head),
    .params0, .params1, .out_valid (), .out_result (gold_result), .probe_valid (gold_valid), .probe (gold_stages));

  aru_lane_mutant mutant_lane (.clk, .rst, .scan_en, .in_valid (lane_valid), .in_elem (lane_elem), .in_head (lane_head),
    .params0, .params1, .out_valid (), .out_result (mutant_result), .probe_valid (mutant_valid), .probe (mutant_stages));

  // CLOCK, RESET AND MODE
  // The clock toggles at every step, reset holds for the first two rising edges, and scan_en stays
  // low, since in scan the egress registers would sample the lanes in every cycle.
  logic       clk_past = 1'b0;
  logic [1:0] edges = 2'd0;

  always @($global_clock) clk_past <= clk;

  always @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
  end

  always @* begin
    assume (clk != clk_past);
    assume (!scan_en);
    if (edges < 2'd2) assume (rst);
  end

  // EQUAL RESULTS WHERE THE EGRESS STORES THEM
  always @* begin
    if (edges != 2'd0 && first_valid) assert (gold_result == mutant_result);
  end

  // STAGES THAT HOLD A BEAT ARE EQUAL
  // These make the result check provable by induction over a few steps.
  always @* begin
    if (edges != 2'd0) begin
      assert (gold_valid == first_chain);
      assert ((gold_valid & ~mutant_valid) == 10'd0);
      for (int stage = 0; stage < 10; stage++) begin
        if (gold_valid[stage]) assert (gold_stages[stage] == mutant_stages[stage]);
      end
    end
  end

endmodule

module check_ingress (
  input logic           clk,
  input logic           rst,
  input logic           scan_en,
  input logic           in_valid,
  input logic           in_first,
  input logic [511:0]   in_data,
  input logic [7:0]     in_slot,
  input logic [2:0]     in_device,
  input logic [31:0]    in_max,
  input logic [31:0]    in_sum,
  input logic           enable,
  input logic [7:0]     base_tag,
  input logic [511:0]   bank_rdata,
  input logic [63:0]    pair_rdata,
  input logic           scalar_busy,
  input logic           scalar_done,
  input logic [229:0]   scalar_result,
  input logic           ms_req,
  input logic [6:0]     ms_addr,
  input logic           beat_taken
);

  // INGRESS, SCOREBOARD AND SCHEDULER AS THE TOP CONNECTS THEM
  logic        write_request;
  logic        write_grant;
  logic [7:0]  write_address;
  logic        pair_request;
  logic [6:0]  pair_address;
  logic        arrival_set;
  logic [2:0]  arrival_slot;
  logic [2:0]  arrival_device;
  logic        duplicate_drop;
  logic        range_drop;
  logic        frame_error;
  logic        packet_open;
  logic [7:0]  retire_tag;
  logic [7:0]  retire_base;
  logic [63:0] arrived;
  logic        slot_free;
  logic [7:0]  complete;
  logic        merge_open;
  logic        mutant_differs;

  aru_ingress u_ingress (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .in_valid (in_valid), .in_ready (), .in_first (in_first), .in_data (in_data), .in_slot (in_slot),
    .in_device (in_device), .in_max (in_max), .in_sum (in_sum),
    .enable (enable), .retire_slot (retire_tag[2:0]), .retire_base (retire_base), .slot_free (slot_free),
    .arrived (arrived),
    .write_request (write_request), .write_grant (write_grant), .write_address (write_address), .write_data (),
    .pair_request (pair_request), .pair_address (pair_address), .pair_data (),
    .arrival_set (arrival_set), .arrival_slot (arrival_slot), .arrival_device (arrival_device),
    .duplicate_drop (duplicate_drop), .range_drop (range_drop), .frame_error (frame_error),
    .packet_open (packet_open), .waiting (), .busy (), .mutant_differs (mutant_differs)
  );

  aru_scoreboard u_scoreboard (
    .clk (clk), .rst (rst), .enable (enable), .base_tag (base_tag),
    .arrival_set (arrival_set), .arrival_slot (arrival_slot), .arrival_device (arrival_device),
    .packet_open (packet_open), .duplicate_drop (duplicate_drop), .range_drop (range_drop),
    .frame_error (frame_error), .slot_free (slot_free), .merge_open (merge_open),
    .retire_tag (retire_tag), .retire_base (retire_base), .arrived (arrived), .complete (complete),
    .occupied (), .dup_event (), .range_event (), .frame_event ()
  );

  aru_bank_sched u_bank_sched (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .retire_tag (retire_tag), .complete (complete), .slot_free (slot_free), .merge_open (merge_open),
    .write_request (write_request), .write_grant (write_grant), .write_address (write_address),
    .pair_request (pair_request), .pair_address (pair_address),
    .bank_ce (), .bank_we (), .bank_address (), .bank_rdata (bank_rdata),
    .pair_ce (), .pair_we (), .pair_memory_address (), .pair_rdata (pair_rdata),
    .scalar_start (), .scalar_slot (), .scalar_busy (scalar_busy), .scalar_done (scalar_done),
    .scalar_result (scalar_result), .ms_req (ms_req), .ms_addr (ms_addr), .ms_gnt (), .ms_rvalid (),
    .ms_rdata (), .bank_word (), .rotate (), .lane_valid (), .lane_head (), .params0 (), .params1 (),
    .head_push (), .head_slot (), .head_max (), .head_sum (), .beat_taken (beat_taken),
    .read_issue (), .busy ()
  );

  // RESET AND MODE
  // Every register here is on the core clock or a gate of it. Reset holds for the first two edges.
  logic [1:0] edges = 2'd0;
  logic       clk_past = 1'b0;

  always @($global_clock) clk_past <= clk;

  always @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
  end

  always @* begin
    assume (clk != clk_past);
    assume (!scan_en);
    if (edges < 2'd2) assume (rst);
    if (edges != 2'd0) assert (!mutant_differs);
  end

endmodule

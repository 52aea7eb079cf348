// Rethel-ARU partial-output reducer, top level.
module aru #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,

  // INGRESS
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [511:0] in_data,
  input  logic [7:0]   in_slot,
  input  logic [2:0]   in_device,
  input  logic [31:0]  in_max,
  input  logic [31:0]  in_sum,

  // EGRESS
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_first,
  output logic         out_last,
  output logic [7:0]   out_slot,
  output logic [31:0]  out_max,
  output logic [31:0]  out_sum,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The layout stitches the chains and drives these.
  assign scan_out = '0;

  // RESETS
  logic core_rst;
  logic fab_rst;

  aru_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst)
  );

  aru_reset_sync u_fab_reset (
    .clk         (clk_fab),
    .rst_n_async (rst_fab_n),
    .scan_mode   (scan_mode),
    .rst         (fab_rst)
  );

  // REGISTERS AND CROSSINGS
  logic        fab_enable;
  logic [7:0]  fab_base_tag;
  logic        fab_clear_start;
  logic        fab_core_in_reset;
  logic        fab_clear_busy;
  logic [7:0]  fab_occupied;
  logic        fab_waiting;
  logic        fab_busy;
  logic [15:0] fab_dup_count;
  logic [15:0] fab_range_count;
  logic [15:0] fab_frame_count;
  logic        core_enable;
  logic [7:0]  core_base_tag;
  logic        dup_event;
  logic        range_event;
  logic        frame_event;
  logic [7:0]  occupied;
  logic        waiting;
  logic        busy;

  aru_ahb_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk_fab           (clk_fab),
    .fab_rst           (fab_rst),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .fab_enable        (fab_enable),
    .fab_base_tag      (fab_base_tag),
    .fab_clear_start   (fab_clear_start),
    .fab_core_in_reset (fab_core_in_reset),
    .fab_clear_busy    (fab_clear_busy),
    .fab_occupied      (fab_occupied),
    .fab_waiting       (fab_waiting),
    .fab_busy          (fab_busy),
    .fab_dup_count     (fab_dup_count),
    .fab_range_count   (fab_range_count),
    .fab_frame_count   (fab_frame_count)
  );

  aru_cdc u_cdc (
    .clk_core          (clk_core),
    .core_rst          (core_rst),
    .dup_event         (dup_event),
    .range_event       (range_event),
    .frame_event       (frame_event),
    .stat_occupied     (occupied),
    .stat_waiting      (waiting),
    .stat_busy         (busy),
    .core_enable       (core_enable),
    .core_base_tag     (core_base_tag),
    .clk_fab           (clk_fab),
    .fab_rst           (fab_rst),
    .fab_enable        (fab_enable),
    .fab_base_tag      (fab_base_tag),
    .fab_clear_start   (fab_clear_start),
    .fab_core_in_reset (fab_core_in_reset),
    .fab_clear_busy    (fab_clear_busy),
    .fab_occupied      (fab_occupied),
    .fab_waiting       (fab_waiting),
    .fab_busy          (fab_busy),
    .fab_dup_count     (fab_dup_count),
    .fab_range_count   (fab_range_count),
    .fab_frame_count   (fab_frame_count)
  );

  // INGRESS
  logic            write_request;
  logic            write_grant;
  logic [7:0]      write_address;
  logic [7:0][63:0] write_data;
  logic            pair_request;
  logic [6:0]      pair_address;
  logic [63:0]     pair_data;
  logic            arrival_set;
  logic [2:0]      arrival_slot;
  logic [2:0]      arrival_device;
  logic            duplicate_drop;
  logic            range_drop;
  logic            frame_error;
  logic            packet_open;
  logic            ingress_busy;
  logic [7:0]      retire_tag;
  logic [7:0]      retire_base;
  logic [63:0]     arrived;
  logic            slot_free;
  logic [7:0]      complete;

  aru_ingress u_ingress (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_first       (in_first),
    .in_data        (in_data),
    .in_slot        (in_slot),
    .in_device      (in_device),
    .in_max         (in_max),
    .in_sum         (in_sum),
    .enable         (core_enable),
    .retire_slot    (retire_tag[2:0]),
    .retire_base    (retire_base),
    .slot_free      (slot_free),
    .arrived        (arrived),
    .write_request  (write_request),
    .write_grant    (write_grant),
    .write_address  (write_address),
    .write_data     (write_data),
    .pair_request   (pair_request),
    .pair_address   (pair_address),
    .pair_data      (pair_data),
    .arrival_set    (arrival_set),
    .arrival_slot   (arrival_slot),
    .arrival_device (arrival_device),
    .duplicate_drop (duplicate_drop),
    .range_drop     (range_drop),
    .frame_error    (frame_error),
    .packet_open    (packet_open),
    .waiting        (waiting),
    .busy           (ingress_busy)
  );

  // SCOREBOARD
  logic merge_open;

  aru_scoreboard u_scoreboard (
    .clk            (clk_core),
    .rst            (core_rst),
    .enable         (core_enable),
    .base_tag       (core_base_tag),
    .arrival_set    (arrival_set),
    .arrival_slot   (arrival_slot),
    .arrival_device (arrival_device),
    .packet_open    (packet_open),
    .duplicate_drop (duplicate_drop),
    .range_drop     (range_drop),
    .frame_error    (frame_error),
    .slot_free      (slot_free),
    .merge_open     (merge_open),
    .retire_tag     (retire_tag),
    .retire_base    (retire_base),
    .arrived        (arrived),
    .complete       (complete),
    .occupied       (occupied),
    .dup_event      (dup_event),
    .range_event    (range_event),
    .frame_event    (frame_event)
  );

  // BANK SCHEDULER
  logic [7:0]            bank_ce;
  logic [7:0]            bank_we;
  logic [7:0][7:0]       bank_address;
  logic [7:0][63:0]      bank_rdata;
  logic                  pair_ce;
  logic                  pair_we;
  logic [6:0]            pair_memory_address;
  logic [63:0]           pair_rdata;
  logic                  scalar_start;
  logic [2:0]            scalar_slot;
  logic                  scalar_busy;
  logic                  scalar_done;
  aru_pkg::head_params_t scalar_result;
  logic                  ms_req;
  logic [6:0]            ms_addr;
  logic                  ms_gnt;
  logic                  ms_rvalid;
  logic [63:0]           ms_rdata;
  logic [7:0][63:0]      bank_word;
  logic [2:0]            rotate;
  logic                  lane_valid;
  logic                  lane_head;
  aru_pkg::head_params_t params0;
  aru_pkg::head_params_t params1;
  logic                  head_push;
  logic [7:0]            head_slot;
  logic [31:0]           head_max;
  logic [31:0]           head_sum;
  logic                  beat_taken;
  logic                  read_issue;
  logic                  sched_busy;

  aru_bank_sched #(
    .LANES (LANES)
  ) u_bank_sched (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .retire_tag          (retire_tag),
    .complete            (complete),
    .slot_free           (slot_free),
    .merge_open          (merge_open),
    .write_request       (write_request),
    .write_grant         (write_grant),
    .write_address       (write_address),
    .pair_request        (pair_request),
    .pair_address        (pair_address),
    .bank_ce             (bank_ce),
    .bank_we             (bank_we),
    .bank_address        (bank_address),
    .bank_rdata          (bank_rdata),
    .pair_ce             (pair_ce),
    .pair_we             (pair_we),
    .pair_memory_address (pair_memory_address),
    .pair_rdata          (pair_rdata),
    .scalar_start        (scalar_start),
    .scalar_slot         (scalar_slot),
    .scalar_busy         (scalar_busy),
    .scalar_done         (scalar_done),
    .scalar_result       (scalar_result),
    .ms_req              (ms_req),
    .ms_addr             (ms_addr),
    .ms_gnt              (ms_gnt),
    .ms_rvalid           (ms_rvalid),
    .ms_rdata            (ms_rdata),
    .bank_word           (bank_word),
    .rotate              (rotate),
    .lane_valid          (lane_valid),
    .lane_head           (lane_head),
    .params0             (params0),
    .params1             (params1),
    .head_push           (head_push),
    .head_slot           (head_slot),
    .head_max            (head_max),
    .head_sum            (head_sum),
    .beat_taken          (beat_taken),
    .read_issue          (read_issue),
    .busy                (sched_busy)
  );

  // MEMORIES
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    aru_sram_256x64 u_bank (
      .clk     (clk_core),
      .ce      (bank_ce[bank]),
      .we      (bank_we[bank]),
      .addr    (bank_address[bank]),
      .wdata   (write_data[bank]),
      .rdata   (bank_rdata[bank]),
      .scan_en (scan_en)
    );
  end

  aru_sram_128x64 u_pairs (
    .clk     (clk_core),
    .ce      (pair_ce),
    .we      (pair_we),
    .addr    (pair_memory_address),
    .wdata   (pair_data),
    .rdata   (pair_rdata),
    .scan_en (scan_en)
  );

  // SCALAR UNIT
  aru_scalar u_scalar (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .start      (scalar_start),
    .start_slot (scalar_slot),
    .busy       (scalar_busy),
    .ms_req     (ms_req),
    .ms_addr    (ms_addr),
    .ms_gnt     (ms_gnt),
    .ms_rvalid  (ms_rvalid),
    .ms_rdata   (ms_rdata),
    .done       (scalar_done),
    .res        (scalar_result)
  );

  // LANES
  logic [LANES-1:0][127:0] lane_elem;
  logic [LANES-1:0]        lane_out_valid;
  logic [LANES-1:0][15:0]  lane_result;

  aru_read_rotator #(
    .LANES (LANES)
  ) u_read_rotator (
    .bank_word (bank_word),
    .rotate    (rotate),
    .lane_elem (lane_elem)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    aru_lane u_lane (
      .clk        (clk_core),
      .rst        (core_rst),
      .scan_en    (scan_en),
      .in_valid   (lane_valid),
      .in_elem    (lane_elem[lane]),
      .in_head    (lane_head),
      .params0    (params0),
      .params1    (params1),
      .out_valid  (lane_out_valid[lane]),
      .out_result (lane_result[lane])
    );
  end

  // EGRESS
  logic egress_busy;

  aru_egress #(
    .LANES (LANES)
  ) u_egress (
    .clk         (clk_core),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .lane_valid  (lane_out_valid[0]),
    .lane_result (lane_result),
    .head_push   (head_push),
    .head_slot   (head_slot),
    .head_max    (head_max),
    .head_sum    (head_sum),
    .beat_taken  (beat_taken),
    .busy        (egress_busy),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_slot    (out_slot),
    .out_max     (out_max),
    .out_sum     (out_sum)
  );

  assign busy = ingress_busy || occupied != 8'd0 || sched_busy || scalar_busy || egress_busy;

  // READ LATENCY
  // A read reaches the lane inputs two cycles after it issues and the lane
  // outputs ten cycles later. The egress FIFO and output register add two
  // more when the output is not stalled, 14 cycles in all (15 at two lanes,
  // where the first half waits in the staging register). Reads in flight at
  // a core reset are dropped, so each check waits for its own depth after one.
  if (LANES == 4) begin : g_depth4
    assert property (@(posedge clk_core) disable iff (core_rst !== 1'b0)
                     !($past(core_rst, 1) || $past(core_rst, 2))
                     |-> lane_valid == $past(read_issue, 2))
      else $error("read did not reach the lanes in two cycles");
  end else begin : g_depth2
    assert property (@(posedge clk_core) disable iff (core_rst !== 1'b0)
                     !($past(core_rst, 1) || $past(core_rst, 2) || $past(core_rst, 3))
                     |-> lane_valid == ($past(read_issue, 2) || $past(read_issue, 3)))
      else $error("read did not reach the lanes in two cycles");
  end

  assert property (@(posedge clk_core) disable iff (core_rst !== 1'b0)
                   !($past(core_rst, 1) || $past(core_rst, 2) || $past(core_rst, 3) || $past(core_rst, 4) || $past(core_rst, 5)
                     || $past(core_rst, 6) || $past(core_rst, 7) || $past(core_rst, 8) || $past(core_rst, 9) || $past(core_rst, 10))
                   |-> lane_out_valid == {LANES{$past(lane_valid, 10)}})
    else $error("lane depth is not ten cycles");

endmodule

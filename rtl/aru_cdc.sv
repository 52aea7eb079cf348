// Crossings between the fabric and core clock domains.
module aru_cdc (
  // CORE DOMAIN
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        dup_event,
  input  logic        range_event,
  input  logic        frame_event,
  input  logic [7:0]  stat_occupied,
  input  logic        stat_waiting,
  input  logic        stat_busy,
  output logic        core_enable,
  output logic [7:0]  core_base_tag,

  // FABRIC DOMAIN
  input  logic        clk_fab,
  input  logic        fab_rst,
  input  logic        fab_enable,
  input  logic [7:0]  fab_base_tag,
  input  logic        fab_clear_start,
  output logic        fab_core_in_reset,
  output logic        fab_clear_busy,
  output logic [7:0]  fab_occupied,
  output logic        fab_waiting,
  output logic        fab_busy,
  output logic [15:0] fab_dup_count,
  output logic [15:0] fab_range_count,
  output logic [15:0] fab_frame_count
);

  localparam int COUNTERS = 3;

  // FAB: CONTROL SOURCES
  logic       fab_enable_q;
  logic [7:0] fab_base_tag_q;
  logic       fab_clear_req_q;
  logic       fab_clear_ack;
  logic       fab_in_reset;

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      fab_enable_q <= 1'b0;
      fab_base_tag_q <= '0;
    end else begin
      fab_enable_q <= fab_enable;
      fab_base_tag_q <= fab_base_tag;
    end
  end

  // Clear request
  logic [2:0] fab_clear_settle_q;

  always_ff @(posedge clk_fab) begin
    if (fab_rst) begin
      fab_clear_req_q <= 1'b0;
    end else if (fab_clear_ack) begin
      fab_clear_req_q <= 1'b0;
    end else if (fab_clear_start && !fab_clear_busy) begin
      fab_clear_req_q <= 1'b1;
    end
  end

  // A fabric reset that drops a raised request can leave the core clearing with an
  // acknowledge too short to be seen here. Hold the clear busy for eight cycles after
  // such a reset, longer than the core takes to see the request low and its counts to arrive.
  // While the core is in reset its counts are zero and masked anyway, so the hold is dropped:
  // at power-up the request flop is random and would otherwise show a clear in progress.
  always_ff @(posedge clk_fab) begin
    if (fab_in_reset) begin
      fab_clear_settle_q <= '0;
    end else if (fab_rst) begin
      if (fab_clear_req_q || fab_clear_settle_q != '0) begin
        fab_clear_settle_q <= '1;
      end else begin
        fab_clear_settle_q <= '0;
      end
    end else if (fab_clear_settle_q != '0) begin
      fab_clear_settle_q <= fab_clear_settle_q - 3'd1;
    end
  end

  assign fab_clear_busy = fab_clear_req_q | fab_clear_ack | (fab_clear_settle_q != '0);

  // CORE: CONTROL INPUTS
  logic core_enable_sync;
  logic core_clear_req;
  logic core_in_reset_q;
  logic core_enable_q;
  logic core_clear_ack_q;
  logic core_clear;

  // Reset to 1 so a core reset is only left once the fabric enable has really been seen low
  aru_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_enable_sync (
    .clk (clk_core),
    .rst (core_rst),
    .d   (fab_enable_q),
    .q   (core_enable_sync)
  );

  aru_sync #(
    .WIDTH (8)
  ) u_base_tag_sync (
    .clk (clk_core),
    .rst (core_rst),
    .d   (fab_base_tag_q),
    .q   (core_base_tag)
  );

  aru_sync #(
    .WIDTH (1)
  ) u_clear_req_sync (
    .clk (clk_core),
    .rst (core_rst),
    .d   (fab_clear_req_q),
    .q   (core_clear_req)
  );

  // Enable after reset
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_in_reset_q <= 1'b1;
      core_enable_q <= 1'b0;
    end else begin
      if (!core_enable_sync) begin
        core_in_reset_q <= 1'b0;
      end
      core_enable_q <= core_enable_sync & ~core_in_reset_q;
    end
  end

  assign core_enable = core_enable_q;

  // Clear acknowledge
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_clear_ack_q <= 1'b0;
    end else begin
      core_clear_ack_q <= core_clear_req;
    end
  end

  assign core_clear = core_clear_req & ~core_clear_ack_q;

  // CORE: ERROR COUNTERS
  logic [COUNTERS-1:0]       core_event;
  logic [COUNTERS-1:0][15:0] core_count_q;
  logic [COUNTERS-1:0][15:0] core_count_next;
  logic [COUNTERS-1:0][15:0] core_gray_q;

  assign core_event = {frame_event, range_event, dup_event};

  // A clear in the same cycle as an event wins
  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      core_count_next[i] = core_count_q[i];
      if (core_clear) begin
        core_count_next[i] = '0;
      end else if (core_event[i] && core_count_q[i] != 16'hFFFF) begin
        core_count_next[i] = core_count_q[i] + 16'd1;
      end
    end
  end

  // Gray copy taken from the next count, so both change on the same edge
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_count_q <= '0;
      core_gray_q <= '0;
    end else begin
      core_count_q <= core_count_next;
      for (int i = 0; i < COUNTERS; i++) begin
        core_gray_q[i] <= core_count_next[i] ^ (core_count_next[i] >> 1);
      end
    end
  end

  // CORE: STATUS SOURCES
  logic [9:0] core_status_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_status_q <= '0;
    end else begin
      core_status_q <= {stat_busy, stat_waiting, stat_occupied};
    end
  end

  // FAB: RECEIVERS
  // The synchronizers into the fabric have no reset, so a fabric reset alone keeps
  // tracking the core's counters, status and acknowledge, and never sees a false idle.
  logic [9:0]                fab_status;
  logic [COUNTERS-1:0][15:0] fab_gray;
  logic [COUNTERS-1:0][15:0] fab_count_q;
  logic                      fab_mask;

  aru_sync #(
    .WIDTH (1)
  ) u_clear_ack_sync (
    .clk (clk_fab),
    .rst (1'b0),
    .d   (core_clear_ack_q),
    .q   (fab_clear_ack)
  );

  aru_sync #(
    .WIDTH (1)
  ) u_in_reset_sync (
    .clk (clk_fab),
    .rst (1'b0),
    .d   (core_in_reset_q),
    .q   (fab_in_reset)
  );

  aru_sync #(
    .WIDTH (10)
  ) u_status_sync (
    .clk (clk_fab),
    .rst (1'b0),
    .d   (core_status_q),
    .q   (fab_status)
  );

  aru_sync #(
    .WIDTH (COUNTERS * 16)
  ) u_count_sync (
    .clk (clk_fab),
    .rst (1'b0),
    .d   (core_gray_q),
    .q   (fab_gray)
  );

  assign fab_core_in_reset = fab_in_reset;
  assign fab_occupied = fab_status[7:0];
  assign fab_waiting = fab_status[8];
  assign fab_busy = fab_status[9];

  // Gray to binary
  // The count takes one register more than the mask, so a multi-bit change from a
  // clear or a core reset is always covered by the mask when it reaches the output.
  always_ff @(posedge clk_fab) begin
    for (int i = 0; i < COUNTERS; i++) begin
      for (int b = 0; b < 16; b++) begin
        fab_count_q[i][b] <= ^(fab_gray[i] >> b);
      end
    end
  end

  // Masked counts
  assign fab_mask = fab_in_reset | fab_clear_busy;
  assign fab_dup_count = fab_mask ? 16'd0 : fab_count_q[0];
  assign fab_range_count = fab_mask ? 16'd0 : fab_count_q[1];
  assign fab_frame_count = fab_mask ? 16'd0 : fab_count_q[2];

endmodule

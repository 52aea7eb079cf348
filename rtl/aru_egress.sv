// Egress beat FIFO, head sideband and output register.
module aru_egress #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // LANES
  input  logic                   lane_valid,
  input  logic [LANES-1:0][15:0] lane_result,

  // HEAD SIDEBAND
  input  logic                   head_push,
  input  logic [7:0]             head_slot,
  input  logic [31:0]            head_max,
  input  logic [31:0]            head_sum,

  output logic                   beat_taken,
  output logic                   busy,

  // OUTPUT
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [63:0]            out_data,
  output logic                   out_first,
  output logic                   out_last,
  output logic [7:0]             out_slot,
  output logic [31:0]            out_max,
  output logic [31:0]            out_sum
);

  localparam int DEPTH = 16;

  // STAGING
  logic        push;
  logic [63:0] push_data;

  if (LANES == 4) begin : g_direct
    assign push = lane_valid;
    assign push_data = lane_result;
  end else begin : g_staged
    logic        second_half;
    logic [31:0] staging;
    logic        staging_clock;

    // Elements 4j and 4j+1 leave the lanes one cycle ahead of 4j+2 and 4j+3.
    always_ff @(posedge clk) begin
      if (rst) begin
        second_half <= 1'b0;
      end else if (lane_valid) begin
        second_half <= !second_half;
      end
    end

    aru_clock_gate u_staging_gate (
      .clk     (clk),
      .en      (lane_valid && !second_half),
      .scan_en (scan_en),
      .gclk    (staging_clock)
    );

    always_ff @(posedge staging_clock) begin
      staging <= lane_result;
    end

    assign push = lane_valid && second_half;
    assign push_data = {lane_result, staging};
  end

  // BEAT FIFO
  logic [63:0]      entry [DEPTH];
  logic [DEPTH-1:0] entry_clock;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       count;
  logic             pop;
  logic             out_valid_q;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    aru_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (push && write_pointer == 4'(index)),
      .scan_en (scan_en),
      .gclk    (entry_clock[index])
    );

    logic [63:0] value;

    always_ff @(posedge entry_clock[index]) begin
      value <= push_data;
    end

    assign entry[index] = value;
  end

  assign pop = count != 5'd0 && (!out_valid_q || out_ready);
  assign beat_taken = pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {3'd0, push};
      read_pointer <= read_pointer + {3'd0, pop};
      count <= count + {4'd0, push} - {4'd0, pop};
    end
  end

  // HEAD FIFO
  logic [71:0] head_entry [2];
  logic [1:0]  head_clock;
  logic        head_write_pointer;
  logic        head_read_pointer;
  logic [4:0]  beat;
  logic        head_pop;

  assign head_pop = pop && beat == 5'd0;

  for (genvar index = 0; index < 2; index++) begin : g_head
    aru_clock_gate u_head_gate (
      .clk     (clk),
      .en      (head_push && head_write_pointer == 1'(index)),
      .scan_en (scan_en),
      .gclk    (head_clock[index])
    );

    logic [71:0] value;

    always_ff @(posedge head_clock[index]) begin
      value <= {head_slot, head_max, head_sum};
    end

    assign head_entry[index] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_write_pointer <= 1'b0;
      head_read_pointer <= 1'b0;
      beat <= 5'd0;
    end else begin
      head_write_pointer <= head_write_pointer ^ head_push;
      head_read_pointer <= head_read_pointer ^ head_pop;
      beat <= beat + {4'd0, pop};
    end
  end

  // OUTPUT REGISTER
  logic beat_clock;
  logic sideband_clock;

  aru_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (pop || rst),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  aru_clock_gate u_sideband_gate (
    .clk     (clk),
    .en      (head_pop || rst),
    .scan_en (scan_en),
    .gclk    (sideband_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (rst) begin
      out_data <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_data <= entry[read_pointer];
      out_first <= beat == 5'd0;
      out_last <= beat == 5'd31;
    end
  end

  always_ff @(posedge sideband_clock) begin
    if (rst) begin
      {out_slot, out_max, out_sum} <= '0;
    end else begin
      {out_slot, out_max, out_sum} <= head_entry[head_read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= pop || (out_valid_q && !out_ready);
    end
  end

  assign out_valid = out_valid_q & ~rst;
  assign busy = out_valid_q || count != 5'd0;

  // CHECKS
  // A beat that enters an empty FIFO is in the output register one cycle
  // later unless the output is stalled, so the FIFO adds one stage only.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(rst) && $past(push && count == 5'd0) |-> (pop || (out_valid_q && !out_ready)))
    else $error("egress FIFO delayed a beat");

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && count == 5'(DEPTH) && !pop))
    else $error("egress FIFO overflow");

endmodule

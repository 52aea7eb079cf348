// Arrival bits of the eight slots, retire tag and error events.
module aru_scoreboard (
  input  logic        clk,
  input  logic        rst,

  // CONTROL
  input  logic        enable,
  input  logic [7:0]  base_tag,

  // INGRESS
  input  logic        arrival_set,
  input  logic [2:0]  arrival_slot,
  input  logic [2:0]  arrival_device,
  input  logic        packet_open,
  input  logic        duplicate_drop,
  input  logic        range_drop,
  input  logic        frame_error,

  // SCHEDULER
  input  logic        slot_free,
  input  logic        merge_open,

  output logic [7:0]  retire_tag,
  output logic [7:0]  retire_base,      // BASE_TAG when it is taken at this edge
  output logic [63:0] arrived,          // slot s, device d at bit 8s+d
  output logic [7:0]  complete,
  output logic [7:0]  occupied,

  // EVENTS
  output logic        dup_event,
  output logic        range_event,
  output logic        frame_event
);

  // SLOT STATUS
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      complete[slot] = &arrived[8 * slot +: 8];
      occupied[slot] = |arrived[8 * slot +: 8];
    end
  end

  // ARRIVAL BITS
  logic [63:0] set_mask;
  logic [63:0] free_mask;

  always_comb begin
    set_mask = '0;
    free_mask = '0;
    if (arrival_set) begin
      set_mask[{arrival_slot, arrival_device}] = 1'b1;
    end
    if (slot_free) begin
      free_mask = 64'hff << {retire_tag[2:0], 3'b000};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= '0;
    end else begin
      arrived <= (arrived | set_mask) & ~free_mask;
    end
  end

  // RETIRE TAG
  // BASE_TAG is taken only on an enable edge with nothing buffered, so a
  // packet already written can never change its slot.
  logic enable_q;
  logic base_load;

  assign base_load = enable && !enable_q && arrived == '0 && !merge_open && !packet_open;

  assign retire_base = base_load ? base_tag : retire_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      retire_tag <= 8'd0;
    end else begin
      enable_q <= enable;
      if (base_load) begin
        retire_tag <= base_tag;
      end else if (slot_free) begin
        retire_tag <= retire_tag + 8'd1;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      dup_event <= 1'b0;
      range_event <= 1'b0;
      frame_event <= 1'b0;
    end else begin
      dup_event <= duplicate_drop;
      range_event <= range_drop;
      frame_event <= frame_error;
    end
  end

endmodule

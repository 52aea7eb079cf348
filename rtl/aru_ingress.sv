// Ingress register, packet framing, tag window check and write rotator.
module aru_ingress (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // LINK
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic                 in_first,
  input  logic [511:0]         in_data,
  input  logic [7:0]           in_slot,
  input  logic [2:0]           in_device,
  input  logic [31:0]          in_max,
  input  logic [31:0]          in_sum,

  // SLOT STATE
  input  logic                 enable,
  input  logic [2:0]           retire_slot,
  input  logic [7:0]           retire_base,      // retire tag, or BASE_TAG when it is taken at this edge
  input  logic                 slot_free,
  input  logic [63:0]          arrived,          // slot s, device d at bit 8s+d

  // BANK WRITE
  output logic                 write_request,
  input  logic                 write_grant,
  output logic [7:0]           write_address,
  output logic [7:0][63:0]     write_data,       // one word per bank
  output logic                 pair_request,     // {max, sum} goes with this beat
  output logic [6:0]           pair_address,
  output logic [63:0]          pair_data,

  // SCOREBOARD
  output logic                 arrival_set,
  output logic [2:0]           arrival_slot,
  output logic [2:0]           arrival_device,
  output logic                 duplicate_drop,
  output logic                 range_drop,
  output logic                 frame_error,
  output logic                 packet_open,      // beat 0 written, beat 3 not yet
  output logic                 waiting,
  output logic                 busy
);

  typedef struct packed {
    logic [511:0] data;
    logic [7:0]   slot;
    logic [2:0]   device;
    logic [31:0]  max;
    logic [31:0]  sum;
    logic [1:0]   beat;
    logic         discard;
  } beat_t;

  // ACCEPT SIDE
  logic       ready_q;
  logic       accept;
  logic [1:0] expect_beat;
  logic       discarding;
  logic [7:0] packet_slot;
  logic [2:0] packet_device;

  assign in_ready = ready_q & ~rst;
  assign accept = in_valid & in_ready;

  // Framing
  beat_t      arriving;
  logic       arriving_error;

  always_comb begin
    arriving.data = in_data;
    arriving.slot = in_first ? in_slot : packet_slot;
    arriving.device = in_first ? in_device : packet_device;
    arriving.max = in_max;
    arriving.sum = in_sum;
    arriving.beat = expect_beat;
    arriving.discard = 1'b0;
    arriving_error = 1'b0;
    if (in_first) begin
      arriving.beat = 2'd0;
      arriving_error = !discarding && expect_beat != 2'd0;
    end else if (discarding) begin
      arriving.discard = 1'b1;
    end else if (expect_beat == 2'd0) begin
      arriving.discard = 1'b1;
      arriving_error = 1'b1;
    end
  end

  assign frame_error = accept & arriving_error;

  logic [1:0] expect_next;
  logic       discarding_next;

  always_comb begin
    expect_next = expect_beat;
    discarding_next = discarding;
    if (accept) begin
      if (in_first) begin
        expect_next = 2'd1;
        discarding_next = 1'b0;
      end else if (arriving.discard) begin
        discarding_next = 1'b1;
      end else begin
        expect_next = expect_beat + 2'd1;
      end
    end
  end

  // A reset can leave the link mid-packet, so discard up to the next first beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      expect_beat <= 2'd0;
      discarding <= 1'b1;
    end else begin
      expect_beat <= expect_next;
      discarding <= discarding_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && in_first) begin
      packet_slot <= in_slot;
      packet_device <= in_device;
    end
  end

  // INPUT AND SKID REGISTERS
  beat_t held;
  beat_t skid;
  logic  held_valid;
  logic  skid_valid;
  logic  consume;
  logic  held_free;
  logic  held_load;
  logic  skid_load;
  logic  skid_valid_next;
  logic  held_clock;
  logic  skid_clock;

  assign held_free = !held_valid || consume;
  assign held_load = held_free && (skid_valid || accept);
  assign skid_load = accept && !held_free;

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_load) begin
      skid_valid_next = 1'b1;
    end else if (held_free) begin
      skid_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      held_valid <= !held_free || skid_valid || accept;
      skid_valid <= skid_valid_next;
      ready_q <= !skid_valid_next && (enable || (expect_next != 2'd0 && !discarding_next));
    end
  end

  aru_clock_gate u_held_gate (
    .clk     (clk),
    .en      (held_load),
    .scan_en (scan_en),
    .gclk    (held_clock)
  );

  aru_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= skid_valid ? skid : arriving;
  end

  always_ff @(posedge skid_clock) begin
    skid <= arriving;
  end

  // DISTANCE AND ARRIVAL
  // Both are registered for the beat that will be held next, so the bank-port
  // request is a short path from registers. The late grant only picks one of
  // the three candidates.
  beat_t      candidate [3];
  logic [7:0] candidate_distance [3];
  logic [2:0] candidate_duplicate;
  logic [1:0] source;
  logic [7:0] distance;
  logic       duplicate;

  assign candidate[0] = held;
  assign candidate[1] = skid;
  assign candidate[2] = arriving;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      logic [5:0] key;
      key = {candidate[index].slot[2:0], candidate[index].device};
      candidate_distance[index] = candidate[index].slot - retire_base - {7'd0, slot_free};
      candidate_duplicate[index] = (arrived[key] || (arrival_set && key == {arrival_slot, arrival_device}))
                                   && !(slot_free && key[5:3] == retire_slot);
    end
  end

  always_comb begin
    source = 2'd0;
    if (held_load) begin
      source = skid_valid ? 2'd1 : 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    distance <= candidate_distance[source];
    duplicate <= candidate_duplicate[source];
  end

  // WINDOW CHECK
  logic       in_window;
  logic       behind;
  logic       first_beat;
  logic       head_writable;
  logic       packet_write;

  assign in_window = distance[7:3] == 5'd0;
  assign behind = distance[7];
  assign first_beat = held.beat == 2'd0;
  assign head_writable = in_window && !duplicate;

  assign write_request = held_valid && !held.discard && (first_beat ? head_writable : packet_write);
  assign consume = (write_request && write_grant) || (held_valid && (held.discard || (first_beat ? (behind || (in_window && duplicate)) : !packet_write)));
  assign waiting = held_valid && !held.discard && first_beat && !in_window && !behind;

  assign duplicate_drop = held_valid && !held.discard && first_beat && in_window && duplicate;
  assign range_drop = held_valid && !held.discard && first_beat && behind;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_write <= 1'b0;
      packet_open <= 1'b0;
    end else if (consume && !held.discard) begin
      if (first_beat) begin
        packet_write <= head_writable;
        packet_open <= head_writable;
      end else if (held.beat == 2'd3) begin
        packet_open <= 1'b0;
      end
    end
  end

  // WRITE ROTATOR
  // Bank k takes group word (k - device) mod 8 of the beat.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] word;
      word = 3'(bank) - held.device;
      write_data[bank] = held.data[64 * word +: 64];
    end
  end

  assign write_address = {held.slot[2:0], held.device, held.beat};
  assign pair_request = first_beat;
  assign pair_address = {1'b0, held.slot[2:0], held.device};
  assign pair_data = {held.max, held.sum};

  // ARRIVAL
  assign arrival_set = write_request && write_grant && held.beat == 2'd3;
  assign arrival_slot = held.slot[2:0];
  assign arrival_device = held.device;

  assign busy = held_valid || skid_valid || expect_beat != 2'd0;

endmodule

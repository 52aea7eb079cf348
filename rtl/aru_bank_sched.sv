// Bank port arbitration, merge reads, scalar start and parameter sets.
module aru_bank_sched #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // SLOT STATE
  input  logic [7:0]             retire_tag,
  input  logic [7:0]             complete,
  output logic                   slot_free,
  output logic                   merge_open,

  // INGRESS
  input  logic                   write_request,
  output logic                   write_grant,
  input  logic [7:0]             write_address,
  input  logic                   pair_request,
  input  logic [6:0]             pair_address,

  // BANKS
  output logic [7:0]             bank_ce,
  output logic [7:0]             bank_we,
  output logic [7:0][7:0]        bank_address,
  input  logic [7:0][63:0]       bank_rdata,

  // PAIR MEMORY
  output logic                   pair_ce,
  output logic                   pair_we,
  output logic [6:0]             pair_memory_address,
  input  logic [63:0]            pair_rdata,

  // SCALAR
  output logic                   scalar_start,
  output logic [2:0]             scalar_slot,
  input  logic                   scalar_busy,
  input  logic                   scalar_done,
  input  aru_pkg::head_params_t  scalar_result,
  input  logic                   ms_req,
  input  logic [6:0]             ms_addr,
  output logic                   ms_gnt,
  output logic                   ms_rvalid,
  output logic [63:0]            ms_rdata,

  // LANES
  output logic [7:0][63:0]       bank_word,        // SRAM output registers
  output logic [2:0]             rotate,
  output logic                   lane_valid,
  output logic                   lane_head,
  output aru_pkg::head_params_t  params0,
  output aru_pkg::head_params_t  params1,

  // EGRESS
  output logic                   head_push,
  output logic [7:0]             head_slot,
  output logic [31:0]            head_max,
  output logic [31:0]            head_sum,
  input  logic                   beat_taken,

  output logic                   read_issue,
  output logic                   busy
);

  localparam int CREDITS = 16;
  localparam int DRAIN = 13;

  // SCALAR START AND PARAMETER SETS
  logic       read_pointer;
  logic       write_pointer;
  logic [1:0] loaded;
  logic [3:0] drain [2];
  logic [1:0] started;                    // heads from the retire tag on with a scalar start
  logic       result_pending;
  logic       result_waiting;
  logic       params_load;
  logic [1:0] params_clock;
  logic       read_pointer_next;
  logic [1:0] loaded_next;
  logic       head_ready;                 // parameters of the retire head are loaded

  // The scalar holds its result until the next start, so a start in the cycle
  // that copies the result is safe.
  assign result_waiting = scalar_done || result_pending;
  assign params_load = result_waiting && !loaded[write_pointer] && drain[write_pointer] == 4'd0;
  assign scalar_slot = retire_tag[2:0] + {1'b0, started};
  assign scalar_start = !scalar_busy && (!result_waiting || params_load) && started != 2'd3 && complete[scalar_slot];

  always_comb begin
    loaded_next = loaded;
    read_pointer_next = read_pointer;
    if (params_load) begin
      loaded_next[write_pointer] = 1'b1;
    end
    if (slot_free) begin
      loaded_next[read_pointer] = 1'b0;
      read_pointer_next = !read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 2'd0;
      result_pending <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      loaded <= 2'b00;
      head_ready <= 1'b0;
      drain[0] <= 4'd0;
      drain[1] <= 4'd0;
    end else begin
      started <= started + {1'b0, scalar_start} - {1'b0, slot_free};
      result_pending <= result_waiting && !params_load;
      loaded <= loaded_next;
      read_pointer <= read_pointer_next;
      head_ready <= loaded_next[read_pointer_next];

      if (params_load) begin
        write_pointer <= !write_pointer;
      end

      // Lanes keep using a set until the last element has left them.
      for (int set = 0; set < 2; set++) begin
        if (slot_free && read_pointer == 1'(set)) begin
          drain[set] <= 4'(DRAIN);
        end else if (drain[set] != 4'd0) begin
          drain[set] <= drain[set] - 4'd1;
        end
      end
    end
  end

  aru_clock_gate u_params0_gate (
    .clk     (clk),
    .en      (params_load && !write_pointer),
    .scan_en (scan_en),
    .gclk    (params_clock[0])
  );

  aru_clock_gate u_params1_gate (
    .clk     (clk),
    .en      (params_load && write_pointer),
    .scan_en (scan_en),
    .gclk    (params_clock[1])
  );

  always_ff @(posedge params_clock[0]) begin
    params0 <= scalar_result;
  end

  always_ff @(posedge params_clock[1]) begin
    params1 <= scalar_result;
  end

  // ARBITRATION
  logic       read_ready;
  logic       read_grant;
  logic       last_was_read;
  logic       read_previous;
  logic [4:0] credits;
  logic [4:0] credits_next;
  logic       credit_ready;
  logic [4:0] group;

  assign read_ready = head_ready && credit_ready && (LANES == 4 || !read_previous);
  assign read_grant = read_ready && (!write_request || !last_was_read);
  assign write_grant = write_request && !read_grant;
  assign read_issue = read_grant;
  assign slot_free = read_grant && group == 5'd31;
  assign merge_open = group != 5'd0;

  assign credits_next = credits - {4'd0, read_grant} + {4'd0, beat_taken};

  always_ff @(posedge clk) begin
    if (rst) begin
      last_was_read <= 1'b0;
      read_previous <= 1'b0;
      group <= 5'd0;
      credits <= 5'(CREDITS);
      credit_ready <= 1'b1;
    end else begin
      if (read_grant) begin
        last_was_read <= 1'b1;
      end else if (write_grant) begin
        last_was_read <= 1'b0;
      end
      read_previous <= read_grant;
      group <= group + {4'd0, read_grant};
      credits <= credits_next;
      credit_ready <= credits_next != 5'd0;
    end
  end

  // BANK ADDRESSES
  // Group g = 8b + j of device d sits in bank (d + j) mod 8 at {slot, d, b}.
  logic [7:0][7:0] read_address;
  logic [4:0]      group_next;
  logic [2:0]      slot_next;
  logic            address_load;
  logic            address_clock;

  assign group_next = group + {4'd0, read_grant};
  assign slot_next = retire_tag[2:0] + {2'd0, slot_free};

  // Between merges the retire tag can also move by a BASE_TAG load.
  assign address_load = read_grant || read_address[0][7:5] != retire_tag[2:0];

  aru_clock_gate u_address_gate (
    .clk     (clk),
    .en      (address_load || rst),
    .scan_en (scan_en),
    .gclk    (address_clock)
  );

  always_ff @(posedge address_clock) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (rst) begin
        read_address[bank] <= {3'd0, 3'(bank), 2'd0};
      end else begin
        read_address[bank] <= {slot_next, 3'(bank - group_next[2:0]), group_next[4:3]};
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_ce[bank] = write_grant || read_grant;
      bank_we[bank] = write_grant;
      bank_address[bank] = write_grant ? write_address : read_address[bank];
    end
  end

  // READ PIPELINE
  logic       read_delayed;
  logic [2:0] rotate_delayed;
  logic       head_delayed;
  logic       word_second;
  logic       word_shift;
  logic [7:0] word_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_delayed <= 1'b0;
    end else begin
      read_delayed <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      rotate_delayed <= group[2:0];
      head_delayed <= read_pointer;
    end
    if (read_delayed) begin
      rotate <= rotate_delayed;
      lane_head <= head_delayed;
    end
  end

  // At two lanes the word is held a second cycle with its upper half moved down.
  assign word_shift = LANES == 2 && lane_valid && !word_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      word_second <= 1'b0;
    end else begin
      lane_valid <= read_delayed || word_shift;
      word_second <= word_shift;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_word
    aru_clock_gate u_word_gate (
      .clk     (clk),
      .en      (read_delayed || word_shift),
      .scan_en (scan_en),
      .gclk    (word_clock[bank])
    );

    logic [63:0] word;

    always_ff @(posedge word_clock[bank]) begin
      if (read_delayed) begin
        word <= bank_rdata[bank];
      end else begin
        word[31:0] <= word[63:32];
      end
    end

    assign bank_word[bank] = word;
  end

  // EGRESS HEAD
  aru_pkg::head_params_t current;

  assign current = read_pointer ? params1 : params0;
  assign head_push = read_grant && group == 5'd0;
  assign head_slot = retire_tag;
  assign head_max = current.m_out;
  assign head_sum = current.l_out;

  // PAIR MEMORY PORT
  // A {max, sum} write and a scalar read in one cycle: the write goes first.
  logic pair_write;
  logic pair_read_delayed;
  logic pair_clock;

  assign pair_write = write_grant && pair_request;
  assign pair_ce = pair_write || ms_req;
  assign pair_we = pair_write;
  assign pair_memory_address = pair_write ? pair_address : ms_addr;
  assign ms_gnt = ms_req && !pair_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_read_delayed <= 1'b0;
      ms_rvalid <= 1'b0;
    end else begin
      pair_read_delayed <= ms_gnt;
      ms_rvalid <= pair_read_delayed;
    end
  end

  aru_clock_gate u_pair_gate (
    .clk     (clk),
    .en      (pair_read_delayed),
    .scan_en (scan_en),
    .gclk    (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    ms_rdata <= pair_rdata;
  end

  assign busy = merge_open || started != 2'd0 || result_pending || loaded != 2'b00 || drain[0] != 4'd0 || drain[1] != 4'd0 || credits != 5'(CREDITS) || read_delayed || lane_valid;

endmodule

// Self-checking top-level testbench of the Rethel-ARU reducer.
module aru_tb;

  // SIZES AND REGISTER MAP
  localparam int HEADS = 64;
  localparam int HEAD_WORDS = 297;
  localparam int FILE_WORDS = HEADS * HEAD_WORDS;
  localparam int RESULT_WORD = 264;
  localparam int SCALAR_WORD = 296;
  localparam logic [63:0] EMPTY_WORD = 64'hDEAD_BEEF_0BAD_F00D;
  localparam int RANDOM_FILE = 0;
  localparam int CORNER_FILE = 1;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] BASE_TAG = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] DUP_COUNT = 12'h00C;
  localparam logic [11:0] RANGE_COUNT = 12'h010;
  localparam logic [11:0] FRAME_COUNT = 12'h014;
  localparam logic [11:0] ID = 12'h018;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // TYPES
  typedef struct {
    logic first;
    logic [511:0] data;
    logic [7:0] slot;
    logic [2:0] device;
    logic [31:0] max_value;
    logic [31:0] sum_value;
    int index;        // beat 0..3 of its packet
    int gap;          // idle cycles before it is offered
    int ordinal;      // expected head it belongs to, -1 for a dropped packet
    int wait_cycles;  // in_ready must stay low this long after it is taken
  } beat_t;

  typedef struct {
    int file;
    int head;
    logic [7:0] tag;
    int ordinal;
  } head_t;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic in_first = 1'b0;
  logic [511:0] in_data = '0;
  logic [7:0] in_slot = '0;
  logic [2:0] in_device = '0;
  logic [31:0] in_max = '0;
  logic [31:0] in_sum = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [63:0] out_data;
  logic out_first;
  logic out_last;
  logic [7:0] out_slot;
  logic [31:0] out_max;
  logic [31:0] out_sum;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  aru dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_first(in_first),
    .in_data(in_data),
    .in_slot(in_slot),
    .in_device(in_device),
    .in_max(in_max),
    .in_sum(in_sum),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_slot(out_slot),
    .out_max(out_max),
    .out_sum(out_sum),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  real core_period_ns = 0.941176;
  realtime core_skew = 0.235ns;
  realtime fab_skew = 0.625ns;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_skew = core_period_ns * 0.25 * 1ns;
    forever begin
      #(core_period_ns * 0.5 * 1ns);
      clk_core = ~clk_core;
    end
  end

  always #1.25ns clk_fab = ~clk_fab;

  // INPUT TIMING
  // Inputs change a quarter period after the rising edge, so no input moves on
  // an edge that a gated or buffered clock sees a delta later. Processes set
  // the next values on the edge and these blocks apply them.
  logic next_in_valid = 1'b0;
  logic next_in_first = 1'b0;
  logic [511:0] next_in_data = '0;
  logic [7:0] next_in_slot = '0;
  logic [2:0] next_in_device = '0;
  logic [31:0] next_in_max = '0;
  logic [31:0] next_in_sum = '0;
  logic next_out_ready = 1'b0;
  logic next_rst_core_n = 1'b0;
  logic next_ahb_hsel = 1'b0;
  logic [11:0] next_ahb_haddr = '0;
  logic [1:0] next_ahb_htrans = 2'b00;
  logic next_ahb_hwrite = 1'b0;
  logic [2:0] next_ahb_hsize = 3'd2;
  logic [31:0] next_ahb_hwdata = '0;
  logic next_ahb_hready = 1'b1;
  logic next_rst_fab_n = 1'b0;

  always @(posedge clk_core) begin
    #(core_skew);
    in_valid = next_in_valid;
    in_first = next_in_first;
    in_data = next_in_data;
    in_slot = next_in_slot;
    in_device = next_in_device;
    in_max = next_in_max;
    in_sum = next_in_sum;
    out_ready = next_out_ready;
    rst_core_n = next_rst_core_n;
  end

  always @(posedge clk_fab) begin
    #(fab_skew);
    ahb_hsel = next_ahb_hsel;
    ahb_haddr = next_ahb_haddr;
    ahb_htrans = next_ahb_htrans;
    ahb_hwrite = next_ahb_hwrite;
    ahb_hsize = next_ahb_hsize;
    ahb_hwdata = next_ahb_hwdata;
    ahb_hready = next_ahb_hready;
    rst_fab_n = next_rst_fab_n;
  end

  // RANDOM NUMBERS
  logic [63:0] test_random = 64'h2545_F491_4F6C_DD1D;
  logic [63:0] junk_random = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] ready_random = 64'hD1B5_4A32_D192_ED03;
  logic [63:0] ahb_random = 64'h8CB9_2BA7_2F3D_8DD7;

  function automatic logic [31:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic int below(inout logic [63:0] state, input int limit);
    logic [31:0] value;
    value = next_random(state);
    return int'(value % limit);
  endfunction

  // LANE COUNT
  // The DUT keeps its own LANES, so a build of the two-lane variant names it here.
  int lanes = 4;
  logic [31:0] id_value = 32'h4152_0104;

  // FAILURES
  string test_name = "shuffle";
  int failures = 0;
  longint core_cycle = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s at core cycle %0d: %s", test_name, core_cycle, message);
    $error("%s", message);
    if (failures >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  // VECTORS
  logic [63:0] random_words [FILE_WORDS];
  logic [63:0] corner_words [FILE_WORDS];

  int file_heads [2] = '{HEADS, HEADS};
  int file_words = FILE_WORDS;   // a variable, so the simulator keeps the loops rolled
  int saturation_beats = 65540;
  int devices = 8;
  int words_per_beat = 8;
  int stream_beats = 600;
  int storm_beats = 120;

  function automatic logic [63:0] vector_word(int file, int head, int index);
    int address;
    address = (head % file_heads[file]) * HEAD_WORDS + index;
    return file == CORNER_FILE ? corner_words[address] : random_words[address];
  endfunction

  task automatic load_file(int file, string name);
    int words;
    if (file == CORNER_FILE) begin
      $readmemh(name, corner_words);
      words = 0;
      while (words < file_words && corner_words[words] !== EMPTY_WORD && !$isunknown(corner_words[words])) words++;
    end else begin
      $readmemh(name, random_words);
      words = 0;
      while (words < file_words && random_words[words] !== EMPTY_WORD && !$isunknown(random_words[words])) words++;
    end
    file_heads[file] = words / HEAD_WORDS;
    if (words % HEAD_WORDS != 0 || file_heads[file] < 16)
      fail($sformatf("vector file %s missing or cut short: %0d words", name, words));
    if (file_heads[file] < 1) file_heads[file] = 1;
  endtask

  // the numeric run puts its two files where the random and corner files go
  task automatic load_vectors(string test);
    string name;
    for (int i = 0; i < file_words; i++) begin
      random_words[i] = EMPTY_WORD;
      corner_words[i] = EMPTY_WORD;
    end
    if (test == "numeric") begin
      name = "tests/cases/heads_numeric_even.memh";
      void'($value$plusargs("even_vectors=%s", name));
      load_file(RANDOM_FILE, name);
      name = "tests/cases/heads_numeric_odd.memh";
      void'($value$plusargs("odd_vectors=%s", name));
      load_file(CORNER_FILE, name);
    end else if (test == "corner") begin
      name = "tests/cases/heads_corner.memh";
      void'($value$plusargs("corner_vectors=%s", name));
      load_file(CORNER_FILE, name);
    end else begin
      name = "tests/cases/heads_random.memh";
      void'($value$plusargs("random_vectors=%s", name));
      load_file(RANDOM_FILE, name);
    end
  endtask

  // INGRESS DRIVER
  beat_t beat_queue [$];
  beat_t offered;
  logic offered_loaded = 1'b0;
  int gap_left = 0;
  int gap_percent = 0;
  int gap_longest = 4;
  int hold_before_beat = -1;  // park the link before this beat index
  logic holding = 1'b0;
  logic forbid_first = 1'b0;  // no packet may be accepted
  logic forbid_beats = 1'b0;  // no beat may be accepted
  int blocked_left = 0;
  int blocked_skip = 0;
  longint beats_in = 0;
  longint packets_in = 0;
  int started [int];
  int next_ordinal = 0;

  function automatic logic [511:0] junk_data();
    logic [511:0] value;
    for (int i = 0; i < 2 * words_per_beat; i++) value[32*i +: 32] = next_random(junk_random);
    return value;
  endfunction

  task automatic drive_junk_ingress();
    logic [31:0] value;
    value = next_random(junk_random);
    next_in_valid = 1'b0;
    next_in_first = value[0];
    next_in_slot = value[15:8];
    next_in_device = value[18:16];
    next_in_max = next_random(junk_random);
    next_in_sum = next_random(junk_random);
    next_in_data = junk_data();
  endtask

  always @(posedge clk_core) begin
    // waiting ahead of the window
    if (blocked_left > 0) begin
      if (blocked_skip > 0) blocked_skip--;
      else begin
        if (in_ready === 1'b1) fail("in_ready high while a packet waits ahead of the window");
        blocked_left--;
      end
    end

    // transfer
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      beats_in++;
      if (forbid_beats) fail($sformatf("beat %0d of tag %0d accepted before the restart", offered.index, offered.slot));
      if (in_first) begin
        packets_in++;
        if (forbid_first) fail($sformatf("packet (tag %0d device %0d) accepted while the ingress must refuse it", in_slot, in_device));
      end
      if (offered.index == 0 && offered.ordinal >= 0) begin
        if (started.exists(offered.ordinal)) started[offered.ordinal]++;
        else started[offered.ordinal] = 1;
      end
      if (offered.wait_cycles > 0) begin
        blocked_skip = 1;
        blocked_left = offered.wait_cycles;
      end
      offered_loaded = 1'b0;
    end

    // next beat
    if (!offered_loaded && beat_queue.size() > 0 && beat_queue[0].index != hold_before_beat) begin
      offered = beat_queue.pop_front();
      offered_loaded = 1'b1;
      gap_left = offered.gap;
      if (gap_percent > 0 && below(junk_random, 100) < gap_percent) gap_left += 1 + below(junk_random, gap_longest);
    end
    holding = !offered_loaded && beat_queue.size() > 0 && beat_queue[0].index == hold_before_beat;

    // drive
    if (offered_loaded && gap_left == 0) begin
      next_in_valid = 1'b1;
      next_in_first = offered.first;
      next_in_data = offered.data;
      next_in_slot = offered.slot;
      next_in_device = offered.device;
      next_in_max = offered.max_value;
      next_in_sum = offered.sum_value;
    end else begin
      if (gap_left > 0) gap_left--;
      drive_junk_ingress();
    end
  end

  task automatic flush_ingress();
    beat_queue.delete();
    offered_loaded = 1'b0;
    gap_left = 0;
  endtask

  // PACKETS
  function automatic beat_t make_beat(int file, int head, int device, logic [7:0] tag, int index, logic first,
                                      logic [63:0] corrupt, int ordinal);
    beat_t beat;
    logic [63:0] scalars;
    for (int j = 0; j < words_per_beat; j++) beat.data[64*j +: 64] = vector_word(file, head, device * 33 + 8 * index + j) ^ corrupt;
    scalars = vector_word(file, head, device * 33 + 32) ^ corrupt;
    if (index == 0) begin
      beat.slot = tag;
      beat.device = 3'(device);
      beat.max_value = scalars[63:32];
      beat.sum_value = scalars[31:0];
    end else begin
      // sideband is sampled on beat 0 only
      beat.slot = 8'(next_random(junk_random));
      beat.device = 3'(next_random(junk_random));
      beat.max_value = next_random(junk_random);
      beat.sum_value = next_random(junk_random);
    end
    beat.first = first;
    beat.index = index;
    beat.gap = 0;
    beat.ordinal = ordinal;
    beat.wait_cycles = 0;
    return beat;
  endfunction

  task automatic queue_beats(int file, int head, int device, logic [7:0] tag, int first_index, int last_index,
                             logic mark_first = 1'b1, logic [63:0] corrupt = '0, int ordinal = -1);
    for (int index = first_index; index <= last_index; index++)
      beat_queue.push_back(make_beat(file, head, device, tag, index, mark_first && index == 0, corrupt, ordinal));
  endtask

  task automatic queue_packet(int file, int head, int device, logic [7:0] tag, int ordinal = -1,
                              logic [63:0] corrupt = '0);
    queue_beats(file, head, device, tag, 0, 3, 1'b1, corrupt, ordinal);
  endtask

  // packets of neighbouring heads interleaved, every packet of tag t before any of tag t + 8
  task automatic queue_heads(int file, int first_head, int count, logic [7:0] first_tag, int first_ordinal, int spread);
    int order [256][8];
    int sent [256];
    int low;
    int top;
    int pick;
    int swap;
    int other;
    for (int h = 0; h < count; h++) begin
      sent[h] = 0;
      for (int d = 0; d < devices; d++) order[h][d] = d;
      for (int d = devices - 1; d > 0; d--) begin
        other = below(test_random, d + 1);
        swap = order[h][d];
        order[h][d] = order[h][other];
        order[h][other] = swap;
      end
    end
    low = 0;
    while (low < count) begin
      top = low + (spread > 7 ? 7 : spread);
      if (top > count - 1) top = count - 1;
      pick = low + below(test_random, top - low + 1);
      while (sent[pick] == 8) pick = pick == top ? low : pick + 1;
      queue_packet(file, first_head + pick, order[pick][sent[pick]], first_tag + 8'(pick), first_ordinal + pick);
      sent[pick]++;
      while (low < count && sent[low] == 8) low++;
    end
  endtask

  // EGRESS READY
  int ready_mode = READY_HIGH;
  int ready_percent = 70;

  always @(posedge clk_core) begin
    case (ready_mode)
      READY_HIGH: next_out_ready = 1'b1;
      READY_LOW: next_out_ready = 1'b0;
      default: next_out_ready = below(ready_random, 100) < ready_percent;
    endcase
  end

  // EGRESS AND RESET CHECKER
  head_t expected_heads [$];
  int out_beat = 0;
  longint heads_out = 0;
  longint beats_out = 0;
  longint first_cycles [$];
  longint last_cycles [$];
  logic core_armed = 1'b0;
  logic forbid_out_valid = 1'b0;
  logic [2:0] core_reset_history = 3'b111;
  logic [63:0] held_data = '0;
  logic held_first = 1'b0;
  logic held_last = 1'b0;
  logic [7:0] held_slot = '0;
  logic [31:0] held_max = '0;
  logic [31:0] held_sum = '0;
  logic previous_valid = 1'b0;
  logic previous_transfer = 1'b0;
  logic [63:0] previous_data = '0;
  logic previous_first = 1'b0;
  logic previous_last = 1'b0;
  logic [7:0] previous_slot = '0;
  logic [31:0] previous_max = '0;
  logic [31:0] previous_sum = '0;
  longint in_ready_low_run = 0;

  function automatic void check_beat();
    head_t head;
    logic [63:0] want;
    logic [63:0] scalars;
    string difference;
    if (expected_heads.size() == 0) begin
      fail($sformatf("unexpected egress beat: slot %0d first %0d data %h", out_slot, out_first, out_data));
      return;
    end
    head = expected_heads[0];
    want = vector_word(head.file, head.head, RESULT_WORD + out_beat);
    scalars = vector_word(head.file, head.head, SCALAR_WORD);
    difference = "";
    if (out_data !== want) difference = {difference, $sformatf(" out_data %h expected %h", out_data, want)};
    if (out_first !== (out_beat == 0)) difference = {difference, $sformatf(" out_first %b", out_first)};
    if (out_last !== (out_beat == 31)) difference = {difference, $sformatf(" out_last %b", out_last)};
    if (out_slot !== head.tag) difference = {difference, $sformatf(" out_slot %0d expected %0d", out_slot, head.tag)};
    if (out_max !== scalars[63:32]) difference = {difference, $sformatf(" out_max %h expected %h", out_max, scalars[63:32])};
    if (out_sum !== scalars[31:0]) difference = {difference, $sformatf(" out_sum %h expected %h", out_sum, scalars[31:0])};
    if (difference != "")
      fail($sformatf("egress head %0d (file %0d head %0d) tag %0d beat %0d:%s", heads_out, head.file, head.head, head.tag,
                     out_beat, difference));
  endfunction

  always @(posedge clk_core) begin
    logic gated;
    logic cleared;
    logic outputs_moved;
    core_cycle++;
    gated = core_reset_history[1] == 1'b0;
    cleared = core_reset_history[2] == 1'b0;
    if (cleared) core_armed = 1'b1;

    if (core_armed) begin
      if (scan_out !== 16'h0000) fail($sformatf("scan_out %h in functional mode", scan_out));
      if ($isunknown(in_ready) || $isunknown(out_valid)) fail("in_ready or out_valid unknown");

      // reset gating
      if (gated && in_ready !== 1'b0) fail("in_ready high during a core reset");
      if (gated && out_valid !== 1'b0) fail("out_valid high during a core reset");
      if (cleared) begin
        expected_heads.delete();
        out_beat = 0;
        held_data = '0;
        held_first = 1'b0;
        held_last = 1'b0;
        held_slot = '0;
        held_max = '0;
        held_sum = '0;
        previous_valid = 1'b0;
        previous_transfer = 1'b0;
      end

      // egress beats
      outputs_moved = out_data !== previous_data || out_first !== previous_first || out_last !== previous_last ||
                      out_slot !== previous_slot || out_max !== previous_max || out_sum !== previous_sum;
      if (out_valid === 1'b1) begin
        if (forbid_out_valid) fail("out_valid high while the buffer must be empty");
        if (previous_valid && !previous_transfer && outputs_moved) fail("egress beat changed before its transfer");
        check_beat();
        if (out_ready === 1'b1) begin
          beats_out++;
          if (out_beat == 0) first_cycles.push_back(core_cycle);
          held_data = out_data;
          held_first = out_first;
          held_last = out_last;
          held_slot = out_slot;
          held_max = out_max;
          held_sum = out_sum;
          out_beat++;
          if (out_beat == 32) last_cycles.push_back(core_cycle);
          if (out_beat == 32) begin
            out_beat = 0;
            heads_out++;
            if (expected_heads.size() > 0) void'(expected_heads.pop_front());
          end
        end
      end else if (!(gated && !cleared)) begin
        if (out_data !== held_data || out_first !== held_first || out_last !== held_last || out_slot !== held_slot ||
            out_max !== held_max || out_sum !== held_sum)
          fail($sformatf("egress outputs moved while out_valid low: data %h first %b last %b slot %0d max %h sum %h",
                         out_data, out_first, out_last, out_slot, out_max, out_sum));
      end
      previous_valid = out_valid === 1'b1;
      previous_transfer = out_valid === 1'b1 && out_ready === 1'b1;
      previous_data = out_data;
      previous_first = out_first;
      previous_last = out_last;
      previous_slot = out_slot;
      previous_max = out_max;
      previous_sum = out_sum;
      if (in_valid === 1'b1 && in_ready === 1'b0) in_ready_low_run++;
      else in_ready_low_run = 0;
    end
    core_reset_history = {core_reset_history[1:0], rst_core_n};
  end

  // AHB CHECKER
  logic [2:0] fab_reset_history = 3'b111;
  logic fab_armed = 1'b0;
  logic read_phase = 1'b0;

  always @(posedge clk_fab) begin
    logic gated;
    gated = fab_reset_history[1] == 1'b0;
    if (fab_reset_history[2] == 1'b0) fab_armed = 1'b1;
    if (fab_armed) begin
      if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout not 1");
      if (ahb_hresp !== 1'b0) fail("ahb_hresp not 0");
      if ($isunknown(ahb_hrdata)) fail("ahb_hrdata unknown");
      else if (!read_phase && ahb_hrdata !== 32'h0) fail($sformatf("ahb_hrdata %h outside a read data phase", ahb_hrdata));
    end
    // a read that meets the start of a fab reset may give either value
    read_phase = (ahb_hsel && ahb_htrans[1] && ahb_hready && !ahb_hwrite && !gated) || (fab_reset_history[0] == 1'b0 && !gated);
    fab_reset_history = {fab_reset_history[1:0], rst_fab_n};
  end

  // AHB MASTER
  logic ctrl_enable = 1'b0;

  task automatic drive_idle_bus();
    logic [31:0] value;
    value = next_random(ahb_random);
    next_ahb_hsel = value[0];
    next_ahb_htrans = {1'b0, value[1]};
    next_ahb_hwrite = value[2];
    next_ahb_hsize = value[5:3];
    next_ahb_haddr = value[17:6];
    next_ahb_hready = 1'b1;
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, input logic [2:0] size = 3'd2);
    @(posedge clk_fab);
    next_ahb_hsel = 1'b1;
    next_ahb_htrans = 2'b10;
    next_ahb_haddr = address;
    next_ahb_hwrite = write;
    next_ahb_hsize = size;
    next_ahb_hready = 1'b1;
    next_ahb_hwdata = next_random(ahb_random);
    @(posedge clk_fab);
    drive_idle_bus();
    next_ahb_hwdata = write ? write_data : next_random(ahb_random);
    @(posedge clk_fab);
    read_data = ahb_hrdata;
    next_ahb_hwdata = next_random(ahb_random);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] value, logic [2:0] size = 3'd2);
    logic [31:0] unused;
    ahb_access(1'b1, address, value, unused, size);
    if (address == CTRL) ctrl_enable = value[0];
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    ahb_access(1'b0, address, '0, value);
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, string what, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  // EXPECTED COUNTERS
  int expected_dup = 0;
  int expected_range = 0;
  int expected_frame = 0;

  function automatic logic [31:0] saturated(int count);
    return count > 65535 ? 32'd65535 : 32'(count);
  endfunction

  task automatic settle();
    repeat (40) @(posedge clk_core);
    repeat (8) @(posedge clk_fab);
  endtask

  task automatic check_counters(string when);
    ahb_expect(DUP_COUNT, saturated(expected_dup), {when, ": DUP_COUNT"});
    ahb_expect(RANGE_COUNT, saturated(expected_range), {when, ": RANGE_COUNT"});
    ahb_expect(FRAME_COUNT, saturated(expected_frame), {when, ": FRAME_COUNT"});
  endtask

  task automatic clear_counters();
    logic [31:0] value;
    int polls;
    ahb_write(CTRL, {30'b0, 1'b1, ctrl_enable});
    polls = 0;
    do begin
      ahb_read(CTRL, value);
      polls++;
    end while (value[1] && polls < 100);
    if (value[1]) fail("counter clear never finished");
    expected_dup = 0;
    expected_range = 0;
    expected_frame = 0;
  endtask

  // BLOCK CONTROL
  task automatic wait_core_ready();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      ahb_read(STATUS, value);
      polls++;
    end while (value[0] && polls < 100);
    if (value[0]) fail("STATUS.CORE_IN_RESET never cleared");
  endtask

  task automatic enable_block(logic [7:0] base);
    ahb_write(BASE_TAG, {24'b0, base});
    wait_core_ready();
    ahb_write(CTRL, 32'h1);
  endtask

  task automatic release_resets();
    repeat (12) @(posedge clk_core);
    next_rst_core_n = 1'b1;
    @(posedge clk_fab);
    next_rst_fab_n = 1'b1;
    repeat (4) @(posedge clk_fab);
  endtask

  task automatic expect_heads(int file, int first_head, int count, logic [7:0] first_tag, int first_ordinal);
    head_t head;
    for (int h = 0; h < count; h++) begin
      head.file = file;
      head.head = first_head + h;
      head.tag = first_tag + 8'(h);
      head.ordinal = first_ordinal + h;
      expected_heads.push_back(head);
    end
  endtask

  // expected heads in tag order, queued with interleaving
  task automatic send_heads(int file, int first_head, int count, logic [7:0] first_tag, int spread);
    expect_heads(file, first_head, count, first_tag, next_ordinal);
    queue_heads(file, first_head, count, first_tag, next_ordinal, spread);
    next_ordinal += count;
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // every expected head out, no egress progress for this long is a hang
  task automatic wait_heads_out(int patience = 4000);
    longint last_beats;
    int idle;
    last_beats = beats_out;
    idle = 0;
    while (expected_heads.size() > 0 && idle < patience) begin
      @(posedge clk_core);
      if (beats_out != last_beats) idle = 0;
      else idle++;
      last_beats = beats_out;
    end
    if (expected_heads.size() > 0)
      fail($sformatf("hang: %0d heads still expected, next tag %0d, %0d beats of it out, ingress queue %0d",
                     expected_heads.size(), expected_heads[0].tag, out_beat, beat_queue.size()));
  endtask

  task automatic wait_ingress_empty(int patience = 4000);
    int cycles;
    cycles = 0;
    while ((beat_queue.size() > 0 || offered_loaded) && cycles < patience) begin
      @(posedge clk_core);
      cycles++;
    end
    if (beat_queue.size() > 0 || offered_loaded) fail($sformatf("ingress stuck, %0d beats left", beat_queue.size()));
  endtask

  // heads at the front whose eight packets have all started
  function automatic int complete_heads();
    int count;
    count = 0;
    while (count < expected_heads.size() && started.exists(expected_heads[count].ordinal) &&
           started[expected_heads[count].ordinal] >= 8)
      count++;
    return count;
  endfunction

  task automatic wait_heads(longint target, int patience = 4000);
    int cycles;
    cycles = 0;
    while (heads_out < target && cycles < patience) begin
      @(posedge clk_core);
      cycles++;
    end
    if (heads_out < target) fail($sformatf("only %0d of %0d heads left the block", heads_out, target));
  endtask

  task automatic wait_out_beat(int beat, int patience = 4000);
    int cycles;
    cycles = 0;
    while (!(out_beat == beat && out_valid === 1'b1) && cycles < patience) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles >= patience) fail($sformatf("egress beat %0d never seen", beat));
  endtask

  task automatic finish_run();
    wait_heads_out();
    wait_ingress_empty();
    settle();
    check_counters("end of run");
    ahb_expect(STATUS, 32'h0, "idle STATUS at end of run");
    wait_cycles(50);
    $display("RUN test=%s heads=%0d beats_in=%0d beats_out=%0d cycles=%0d dup=%0d range=%0d frame=%0d failures=%0d",
             test_name, heads_out, beats_in, beats_out, core_cycle, expected_dup, expected_range, expected_frame,
             failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endtask

  // TEST: SHUFFLED ARRIVALS
  task automatic test_shuffle(int file);
    logic [7:0] base;
    base = 8'(8'hE0 + below(test_random, 32));
    release_resets();
    enable_block(base);
    gap_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    send_heads(file, 0, file_heads[file], base, 7);
    finish_run();
  endtask

  // TEST: NUMERIC HEADS
  // Both files in one stream, the odd seed indices after the even ones.
  task automatic test_numeric();
    logic [7:0] base;
    base = 8'(below(test_random, 256));
    release_resets();
    enable_block(base);
    gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    send_heads(RANDOM_FILE, 0, file_heads[RANDOM_FILE], base, 7);
    send_heads(CORNER_FILE, 0, file_heads[CORNER_FILE], base + 8'(file_heads[RANDOM_FILE]), 7);
    finish_run();
  endtask

  // TEST: PROTOCOL MODEL CASES
  // The counterexamples of the slot protocol models, in the order 6, 5, 1, 4, 2, 3.
  task automatic status_watch(int reads, output logic seen_reset);
    seen_reset = 1'b0;
    @(posedge clk_fab);
    next_ahb_hsel = 1'b1;
    next_ahb_htrans = 2'b10;
    next_ahb_haddr = STATUS;
    next_ahb_hwrite = 1'b0;
    next_ahb_hsize = 3'd2;
    next_ahb_hready = 1'b1;
    for (int k = 0; k < reads; k++) begin
      @(posedge clk_fab);
      if (k > 0 && ahb_hrdata[0] === 1'b1) seen_reset = 1'b1;
    end
    drive_idle_bus();
    @(posedge clk_fab);
    if (ahb_hrdata[0] === 1'b1) seen_reset = 1'b1;
  endtask

  task automatic pulse_core_reset(int cycles);
    @(posedge clk_core);
    next_rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    next_rst_core_n = 1'b1;
    ctrl_enable = 1'b0;
  endtask

  // software restarts at tag base after a core reset
  task automatic restart_block(logic [7:0] base);
    ahb_expect(CTRL, 32'h0, "CTRL.ENABLE after a core reset");
    ahb_write(BASE_TAG, {24'b0, base});
    wait_core_ready();
    expected_dup = 0;
    expected_range = 0;
    expected_frame = 0;
    forbid_beats = 1'b0;
    forbid_first = 1'b0;
    forbid_out_valid = 1'b0;
    ahb_write(CTRL, 32'h1);
  endtask

  task automatic test_protocol();
    longint scalar_spacing;
    logic [7:0] base;
    logic [7:0] tag;
    logic seen_reset;
    int ordinal;
    int waited;
    base = 8'(below(test_random, 256));
    ready_mode = READY_LOW;
    release_resets();
    enable_block(base);

    // case 6: out_ready low from reset, reads stop when the egress FIFO is full
    send_heads(RANDOM_FILE, 0, 2, base, 1);
    wait_ingress_empty();
    wait_cycles(300);
    if (out_valid !== 1'b1) fail("no egress beat offered after 300 cycles of out_ready low");
    ahb_expect(STATUS, 32'h4, "STATUS with the egress FIFO full", 32'h6);
    ready_mode = READY_HIGH;
    wait_heads_out();

    // case 5: nine heads back to back with out_ready low, tag base + 10 waits for slot base + 2
    ready_mode = READY_LOW;
    send_heads(RANDOM_FILE, 2, 9, base + 8'd2, 1);
    waited = 0;
    while (in_ready_low_run < 64 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (in_ready_low_run < 64) fail("the ingress never waited with nine heads queued and out_ready low");
    ahb_expect(STATUS, 32'h6, "STATUS with tag base + 10 waiting", 32'h7);
    wait_cycles(200);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_heads_out();
    wait_ingress_empty();

    // case 1: tag + 8 waits until head tag has left, and is written after it
    tag = base + 8'd11;
    ready_mode = READY_LOW;
    ordinal = next_ordinal;
    expect_heads(RANDOM_FILE, 11, 9, tag, ordinal);
    next_ordinal += 9;
    send_packets_of(11, ordinal, tag);
    queue_packet(RANDOM_FILE, 19, 0, tag + 8'd8, ordinal + 8);
    beat_queue[beat_queue.size() - 4].wait_cycles = 200;
    while (!(blocked_left > 0)) @(posedge clk_core);
    repeat (5) @(posedge clk_fab);
    ahb_expect(STATUS, 32'h6, "STATUS while tag + 8 waits", 32'h7);
    while (blocked_left > 0) @(posedge clk_core);
    check_counters("while tag + 8 waits");
    ready_mode = READY_HIGH;
    wait_heads(heads_out + 1);
    for (int h = 1; h < 8; h++) send_packets_of(11 + h, ordinal + h, tag + 8'(h));
    for (int d = 1; d < devices; d++) queue_packet(RANDOM_FILE, 19, d, tag + 8'd8, ordinal + 8);
    wait_heads_out();
    wait_ingress_empty();
    settle();
    check_counters("after tag + 8 was written");

    // case 4: a stream that breaks the upstream rule stalls until a core reset
    tag = tag + 8'd9;
    queue_packet(RANDOM_FILE, 20, 0, tag + 8'd8, -1);
    beat_queue[beat_queue.size() - 4].wait_cycles = 150;
    forbid_out_valid = 1'b1;
    while (!(blocked_left > 0)) @(posedge clk_core);
    repeat (5) @(posedge clk_fab);
    ahb_expect(STATUS, 32'h6, "STATUS of a stalled stream", 32'h0000_FF07);
    while (blocked_left > 0) @(posedge clk_core);
    pulse_core_reset(8);
    flush_ingress();
    forbid_beats = 1'b1;
    wait_cycles(10);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    restart_block(tag);
    send_heads(RANDOM_FILE, 21, 2, tag, 2);
    wait_heads_out();
    wait_ingress_empty();

    // case 2: a one-cycle core reset while the link sends a copy of the packet it cut
    tag = tag + 8'd2;
    queue_packet(RANDOM_FILE, 23, 0, tag, -1);
    wait_ingress_empty();
    ordinal = next_ordinal;
    queue_packet(RANDOM_FILE, 23, 0, tag, ordinal);
    beat_queue[beat_queue.size() - 4].gap = 3;
    pulse_core_reset(1);
    @(posedge clk_core);
    forbid_beats = 1'b1;
    status_watch(12, seen_reset);
    if (!seen_reset) fail("STATUS.CORE_IN_RESET never read 1 after a one-cycle core reset");
    wait_cycles(60);
    expect_heads(RANDOM_FILE, 23, 1, tag, ordinal);
    next_ordinal += 1;
    restart_block(tag);
    for (int d = 1; d < devices; d++) queue_packet(RANDOM_FILE, 23, d, tag, ordinal);
    wait_heads_out();
    wait_ingress_empty();

    // case 3: the same reset while device 1 is at beat 1, then its tail and a copy of device 0
    tag = tag + 8'd1;
    queue_packet(RANDOM_FILE, 24, 0, tag, -1);
    wait_ingress_empty();
    hold_before_beat = 2;
    queue_packet(RANDOM_FILE, 24, 1, tag, -1);
    while (!holding) @(posedge clk_core);
    pulse_core_reset(1);
    @(posedge clk_core);
    forbid_beats = 1'b1;
    hold_before_beat = -1;
    ordinal = next_ordinal;
    queue_packet(RANDOM_FILE, 24, 0, tag, ordinal);
    wait_cycles(60);
    expect_heads(RANDOM_FILE, 24, 1, tag, ordinal);
    next_ordinal += 1;
    restart_block(tag);
    for (int d = 1; d < devices; d++) queue_packet(RANDOM_FILE, 24, d, tag, ordinal);
    wait_heads_out();
    wait_ingress_empty();

    // case 7: a result done just after the other parameter set was freed is copied at once
    // (Slots and scheduling, merge order and bank ports). Three complete heads A, B and C wait, so
    // C's scalar work starts when B's result is copied and the scalar unit sets the spacing of B's
    // and C's first egress beats. The first round measures that spacing with no other traffic.
    // Then, from B's first egress beat on, packets of a fourth head D contend with B's reads, so that
    // B's set is freed later, shortly before C's result is done. C's reads must then start once B's
    // last read has issued and C's result is done: freeing B's set delays nothing in the other set.
    // Each packet of D may refuse one read of the scalar unit, which adds one cycle to C's result.
    // A fifth head in every other round alternates which set A takes, so both sets are tried.
    ready_mode = READY_HIGH;
    tag = tag + 8'd1;
    for (int round = 0; round < 14; round++) begin
      int packets;
      int heads;
      int first_head_out;
      longint b_first;
      longint b_last;
      longint c_first;
      longint bound;
      packets = round / 2;
      heads = round % 2 == 0 ? 5 : 4;
      ordinal = next_ordinal;
      expect_heads(RANDOM_FILE, 25, heads, tag, ordinal);
      next_ordinal += heads;
      first_head_out = first_cycles.size();
      for (int h = 0; h < 3; h++) send_packets_of(25 + h, ordinal + h, tag + 8'(h));
      while (first_cycles.size() < first_head_out + 2) @(posedge clk_core);
      for (int d = 0; d < packets; d++) queue_packet(RANDOM_FILE, 28, d, tag + 8'd3, ordinal + 3);
      while (first_cycles.size() < first_head_out + 3) @(posedge clk_core);
      for (int d = packets; d < devices; d++) queue_packet(RANDOM_FILE, 28, d, tag + 8'd3, ordinal + 3);
      if (heads == 5) send_packets_of(29, ordinal + 4, tag + 8'd4);
      wait_heads_out();
      wait_ingress_empty();
      b_first = first_cycles[first_head_out + 1];
      b_last = last_cycles[first_head_out + 1];
      c_first = first_cycles[first_head_out + 2];
      if (round == 0) scalar_spacing = c_first - b_first;
      bound = b_first + scalar_spacing + packets;
      if (b_last + 2 > bound) bound = b_last + 2;
      $display("NOTE parameter sets: round %0d, %0d packets of D, B's beats %0d to %0d, C's first beat %0d, bound %0d",
               round, packets, b_first, b_last, c_first, bound);
      if (c_first > bound)
        fail($sformatf("parameter sets: C's first egress beat %0d cycles after B's, more than %0d (B's last beat at %0d)",
                       c_first - b_first, bound - b_first, b_last - b_first));
      tag = tag + 8'(heads);
    end

    finish_run();
  endtask

  // TEST: EGRESS BACK-PRESSURE
  task automatic test_backpressure();
    logic [7:0] base;
    logic blocked;
    longint stall_end;
    base = 8'(below(test_random, 256));
    release_resets();
    enable_block(base);
    ready_mode = READY_HIGH;
    send_heads(RANDOM_FILE, 0, 40, base, 2);
    wait_heads(2);
    wait_out_beat(7);
    ready_mode = READY_LOW;
    blocked = 1'b0;
    stall_end = core_cycle + 500;
    while (core_cycle < stall_end && !blocked) begin
      @(posedge clk_core);
      if (in_ready_low_run >= 64) begin
        // the window is full and beat 0 of tag retire + 8 waits
        blocked = 1'b1;
        blocked_skip = 0;
        blocked_left = int'(stall_end - core_cycle) - 2;
      end
    end
    if (blocked) ahb_expect(STATUS, 32'h6, "STATUS with the window full", 32'h7);
    while (core_cycle < stall_end) @(posedge clk_core);
    if (!blocked) $display("NOTE backpressure: the window did not fill within 500 cycles");
    blocked_left = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    wait_heads_out();

    // a duplicate every cycle while eight complete slots drain, so slots are freed as duplicates arrive
    ready_mode = READY_LOW;
    send_heads(RANDOM_FILE, 40, 8, base + 8'd40, 1);
    wait_ingress_empty();
    wait_cycles(20);
    for (int i = 0; i < storm_beats; i++) queue_beats(RANDOM_FILE, 47, 0, base + 8'd47, 0, 0, 1'b1, 64'h4, -1);
    queue_beats(RANDOM_FILE, 47, 0, base + 8'd47, 1, 3, 1'b1, 64'h4, -1);
    expected_dup += storm_beats;
    expected_frame += storm_beats - 1;
    ready_mode = READY_HIGH;
    finish_run();
  endtask

  // TEST: ERRORS AND COUNTERS
  task automatic test_errors();
    logic [7:0] base;
    logic [31:0] value;
    longint stream_start;
    longint at_write;
    longint at_done;
    longint low;
    longint high;
    int polls;
    int ordinal;
    base = 8'(below(test_random, 256));
    release_resets();
    enable_block(base);
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    ordinal = next_ordinal;
    expect_heads(RANDOM_FILE, 0, 8, base, ordinal);
    next_ordinal += 8;

    // duplicates while their heads are incomplete
    for (int d = 0; d < devices - 1; d++) queue_packet(RANDOM_FILE, 0, d, base, ordinal);
    queue_packet(RANDOM_FILE, 0, 2, base, -1, 64'h0101_0101_0101_0101);
    for (int d = 0; d < devices; d++) begin
      queue_packet(RANDOM_FILE, 1, d, base + 8'd1, ordinal + 1);
      if (d == 3) queue_packet(RANDOM_FILE, 1, 3, base + 8'd1, -1, 64'h8000_0000_8000_0000);
    end
    queue_packet(RANDOM_FILE, 0, 0, base, -1, 64'hFFFF_FFFF_FFFF_FFFF);
    queue_packet(RANDOM_FILE, 0, 7, base, ordinal);
    expected_dup += 3;
    wait_heads(2);
    settle();
    check_counters("after duplicates");

    // late copies, retire_tag is base + 2 now
    queue_packet(RANDOM_FILE, 0, 5, base, -1, 64'h0F0F_0F0F_0F0F_0F0F);
    queue_packet(RANDOM_FILE, 1, 0, base + 8'd1, -1, 64'h0F0F_0F0F_0F0F_0F0F);
    queue_packet(RANDOM_FILE, 2, 1, base + 8'd130, -1, 64'h00FF_00FF_00FF_00FF);
    queue_packet(RANDOM_FILE, 2, 6, base + 8'd158, -1, 64'h00FF_00FF_00FF_00FF);
    expected_range += 4;
    for (int d = 0; d < devices; d++) begin
      queue_packet(RANDOM_FILE, 2, d, base + 8'd2, ordinal + 2);
      // same slot, eight tags behind: the device bit is set for d = 0 and clear for d = 4
      if (d == 0) queue_packet(RANDOM_FILE, 2, 0, base - 8'd6, -1, 64'h1111_1111_1111_1111);
      if (d == 3) queue_packet(RANDOM_FILE, 2, 4, base - 8'd6, -1, 64'h2222_2222_2222_2222);
    end
    expected_range += 2;
    send_packets_of(3, ordinal + 3, base + 8'd3);
    wait_heads(4);
    settle();
    check_counters("after late copies");

    // framing: beat 0 without in_first, a lone tail, in_first in mid-packet
    queue_beats(RANDOM_FILE, 4, 0, base + 8'd4, 0, 3, 1'b0, 64'h3333_3333_3333_3333);
    queue_packet(RANDOM_FILE, 4, 0, base + 8'd4, ordinal + 4);
    queue_beats(RANDOM_FILE, 4, 1, base + 8'd4, 1, 3, 1'b1, 64'h4444_4444_4444_4444);
    queue_packet(RANDOM_FILE, 4, 1, base + 8'd4, ordinal + 4);
    queue_beats(RANDOM_FILE, 4, 2, base + 8'd4, 0, 1, 1'b1, 64'h5555_5555_5555_5555);
    queue_packet(RANDOM_FILE, 4, 2, base + 8'd4, ordinal + 4);
    queue_beats(RANDOM_FILE, 4, 3, base + 8'd4, 0, 2, 1'b1, 64'h6666_6666_6666_6666);
    for (int d = 4; d < devices; d++) queue_packet(RANDOM_FILE, 4, d, base + 8'd4, ordinal + 4);
    queue_packet(RANDOM_FILE, 4, 3, base + 8'd4, ordinal + 4);
    expected_frame += 4;
    wait_heads(5);
    settle();
    check_counters("after framing errors");

    // saturation: back-to-back beat 0s of a duplicate, then of a late copy, count twice a cycle
    gap_percent = 0;
    queue_packet(RANDOM_FILE, 5, 0, base + 8'd5, ordinal + 5);
    for (int i = 0; i < saturation_beats; i++) queue_beats(RANDOM_FILE, 5, 0, base + 8'd5, 0, 0, 1'b1, 64'h1, -1);
    queue_beats(RANDOM_FILE, 5, 0, base + 8'd5, 1, 3, 1'b1, 64'h1, -1);
    for (int i = 0; i < saturation_beats; i++) queue_beats(RANDOM_FILE, 5, 1, base - 8'd3, 0, 0, 1'b1, 64'h2, -1);
    queue_beats(RANDOM_FILE, 5, 1, base - 8'd3, 1, 3, 1'b1, 64'h2, -1);
    for (int d = 1; d < devices; d++) queue_packet(RANDOM_FILE, 5, d, base + 8'd5, ordinal + 5);
    expected_dup += saturation_beats;
    expected_range += saturation_beats;
    expected_frame += 2 * (saturation_beats - 1);
    wait_heads(6, 150000);
    settle();
    check_counters("after saturation");

    // a clear while framing errors count every cycle
    stream_start = beats_in;
    for (int i = 0; i < stream_beats; i++) queue_beats(RANDOM_FILE, 6, 0, base + 8'd6, 0, 0, 1'b1, '0, -1);
    queue_beats(RANDOM_FILE, 6, 0, base + 8'd6, 1, 3, 1'b1, '0, -1);
    started[ordinal + 6] = 1;
    for (int d = 1; d < devices; d++) queue_packet(RANDOM_FILE, 6, d, base + 8'd6, ordinal + 6);
    wait_cycles(150);
    at_write = beats_in;
    ahb_write(CTRL, 32'h3);
    ahb_expect(FRAME_COUNT, 32'h0, "FRAME_COUNT masked while a clear is in progress");
    polls = 0;
    do begin
      ahb_read(CTRL, value);
      polls++;
    end while (value[1] && polls < 100);
    if (value[1]) fail("counter clear never finished");
    at_done = beats_in;
    if (at_done >= stream_start + stream_beats) fail("the error stream ended before the clear finished");
    wait_heads(7);
    settle();
    ahb_read(FRAME_COUNT, value);
    // beats taken after the clear finished all count, beats taken before it was written never do
    low = stream_start + stream_beats - at_done - 2;
    high = stream_start + stream_beats - at_write + 2;
    if (value < low || value > high)
      fail($sformatf("FRAME_COUNT %0d after a clear under load, expected %0d to %0d", value, low, high));
    expected_frame = int'(value);
    ahb_expect(DUP_COUNT, 32'h0, "DUP_COUNT after the clear");
    ahb_expect(RANGE_COUNT, 32'h0, "RANGE_COUNT after the clear");
    expected_dup = 0;
    expected_range = 0;

    send_packets_of(7, ordinal + 7, base + 8'd7);
    finish_run();
  endtask

  task automatic send_packets_of(int head, int ordinal, logic [7:0] tag);
    for (int d = 0; d < devices; d++) queue_packet(RANDOM_FILE, head, d, tag, ordinal);
  endtask

  // TEST: WINDOW AND WAITING
  task automatic test_window();
    int ordinal;
    release_resets();
    enable_block(8'd0);
    ready_mode = READY_HIGH;
    ordinal = next_ordinal;
    expect_heads(RANDOM_FILE, 0, 16, 8'd0, ordinal);
    next_ordinal += 16;

    // tag 9 must wait while slot 1 still holds tag 1
    for (int d = 0; d < devices - 1; d++) queue_packet(RANDOM_FILE, 0, d, 8'd0, ordinal);
    send_packets_of(1, ordinal + 1, 8'd1);
    queue_packet(RANDOM_FILE, 0, 7, 8'd0, ordinal);
    queue_packet(RANDOM_FILE, 9, 0, 8'd9, ordinal + 9);
    beat_queue[beat_queue.size() - 4].wait_cycles = 40;
    send_packets_of(8, ordinal + 8, 8'd8);
    for (int h = 2; h < 8; h++) send_packets_of(h, ordinal + h, 8'(h));
    for (int d = 1; d < devices; d++) queue_packet(RANDOM_FILE, 9, d, 8'd9, ordinal + 9);
    for (int h = 10; h < 16; h++) send_packets_of(h, ordinal + h, 8'(h));
    while (!(blocked_left > 0)) @(posedge clk_core);
    repeat (5) @(posedge clk_fab);
    ahb_expect(STATUS, 32'h0000_0306, "STATUS while tag 9 waits", 32'h0000_FF07);
    wait_heads_out();
    wait_ingress_empty();

    // wrap at 256 with a reloaded BASE_TAG
    ahb_write(CTRL, 32'h0);
    wait_cycles(20);
    ahb_write(BASE_TAG, 32'hFA);
    ahb_write(CTRL, 32'h1);
    gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    send_heads(RANDOM_FILE, 16, 16, 8'hFA, 7);
    finish_run();
  endtask

  // TEST: ENABLE
  task automatic test_enable();
    logic [7:0] base;
    logic [7:0] reload;
    logic [31:0] value;
    longint target;
    base = 8'(below(test_random, 256));
    release_resets();
    enable_block(base);
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 80;

    // drop in mid-packet
    send_heads(RANDOM_FILE, 0, 6, base, 3);
    while (packets_in < 20) @(posedge clk_core);
    hold_before_beat = 2;
    while (!holding) @(posedge clk_core);
    ahb_write(CTRL, 32'h0);
    wait_cycles(6);
    forbid_first = 1'b1;
    hold_before_beat = -1;
    target = beats_in + 2;
    wait_cycles(60);
    if (beats_in < target) fail("a started packet did not complete after the enable dropped");
    wait_heads(heads_out + complete_heads());
    wait_cycles(30);
    forbid_out_valid = 1'b1;
    wait_cycles(200);
    forbid_out_valid = 1'b0;
    ahb_read(STATUS, value);
    // a BASE_TAG write must not move a non-empty window
    reload = value[15:8] != 0 ? base ^ 8'h5A : expected_heads[0].tag;
    ahb_write(BASE_TAG, {24'b0, reload});
    forbid_first = 1'b0;
    ahb_write(CTRL, 32'h1);

    // drop in mid-merge with every queued head complete
    ready_percent = 25;
    send_heads(RANDOM_FILE, 6, 6, base + 8'd6, 3);
    wait_ingress_empty(8000);
    if (expected_heads.size() < 2) fail("the egress drained before the enable could drop in mid-merge");
    wait_out_beat(9);
    ahb_write(CTRL, 32'h0);
    wait_cycles(6);
    forbid_first = 1'b1;
    wait_heads_out();
    wait_cycles(20);

    // enable rising on an empty buffer loads BASE_TAG
    reload = base + 8'd100;
    ahb_write(BASE_TAG, {24'b0, reload});
    ready_percent = 80;
    send_heads(RANDOM_FILE, 12, 8, reload, 4);
    wait_cycles(100);
    forbid_first = 1'b0;
    ahb_write(CTRL, 32'h1);
    finish_run();
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    logic [7:0] base;
    logic [7:0] next_base;
    beat_t parked [$];
    base = 8'(below(test_random, 256));
    release_resets();
    enable_block(base);
    gap_percent = 15;
    ready_mode = READY_RANDOM;
    ready_percent = 85;

    // counts to lose
    queue_packet(RANDOM_FILE, 3, 3, base - 8'd20, -1);
    expected_range += 1;
    wait_ingress_empty();
    settle();
    check_counters("before the core reset");

    // reset in mid-packet and mid-merge
    send_heads(RANDOM_FILE, 0, 12, base, 3);
    wait_heads(3);
    hold_before_beat = 2;
    while (!holding) @(posedge clk_core);
    wait_out_beat(10);
    @(posedge clk_core);
    next_rst_core_n = 1'b0;
    forbid_first = 1'b1;
    wait_cycles(12);
    ahb_expect(STATUS, 32'h1, "STATUS during the core reset", 32'h1);
    ahb_expect(CTRL, 32'h0, "CTRL.ENABLE cleared by the core reset");
    ahb_write(CTRL, 32'h1);
    ahb_expect(CTRL, 32'h0, "CTRL.ENABLE written during the core reset");
    ahb_expect(RANGE_COUNT, 32'h0, "RANGE_COUNT during the core reset");
    next_base = base + 8'd77;
    ahb_write(BASE_TAG, {24'b0, next_base});
    ahb_expect(BASE_TAG, {24'b0, next_base}, "BASE_TAG written during the core reset");
    @(posedge clk_core);
    // the link finishes the parked packet, then starts on the new tags
    while (beat_queue.size() > 0 && beat_queue[0].index != 0) parked.push_back(beat_queue.pop_front());
    flush_ingress();
    foreach (parked[i]) beat_queue.push_back(parked[i]);
    hold_before_beat = -1;
    expected_dup = 0;
    expected_range = 0;
    expected_frame = 0;
    @(posedge clk_core);
    next_rst_core_n = 1'b1;
    queue_heads(RANDOM_FILE, 20, 8, next_base, next_ordinal, 5);
    repeat (5) @(posedge clk_core);
    expect_heads(RANDOM_FILE, 20, 8, next_base, next_ordinal);
    next_ordinal += 8;
    forbid_out_valid = 1'b1;
    enable_block(next_base);
    forbid_first = 1'b0;
    forbid_out_valid = 1'b0;
    check_counters("after the core reset");
    wait_heads_out();

    // a reset of two cycles in mid-merge
    send_heads(RANDOM_FILE, 30, 10, next_base + 8'd8, 4);
    wait_heads(heads_out + 3);
    wait_out_beat(5);
    @(posedge clk_core);
    next_rst_core_n = 1'b0;
    repeat (2) @(posedge clk_core);
    next_rst_core_n = 1'b1;
    flush_ingress();
    next_base = next_base + 8'd131;
    queue_heads(RANDOM_FILE, 40, 8, next_base, next_ordinal, 6);
    @(posedge clk_core);
    forbid_first = 1'b1;
    forbid_out_valid = 1'b1;
    repeat (4) @(posedge clk_core);
    expect_heads(RANDOM_FILE, 40, 8, next_base, next_ordinal);
    next_ordinal += 8;
    ahb_write(BASE_TAG, {24'b0, next_base});
    repeat (8) @(posedge clk_fab);
    wait_core_ready();
    ahb_expect(CTRL, 32'h0, "CTRL.ENABLE after a two-cycle core reset");
    ahb_write(CTRL, 32'h1);
    forbid_first = 1'b0;
    forbid_out_valid = 1'b0;
    finish_run();
  endtask

  // TEST: FAB RESET
  task automatic test_fab_reset();
    logic [7:0] base;
    logic [31:0] value;
    longint target;
    int polls;
    base = 8'(below(test_random, 256));
    release_resets();
    enable_block(base);
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 85;

    // an odd number of clears, counts left standing
    for (int i = 0; i < 3; i++) begin
      for (int c = 0; c <= i; c++) queue_packet(RANDOM_FILE, c, 1, base - 8'd1 - 8'(c), -1);
      expected_range += i + 1;
      wait_ingress_empty();
      settle();
      check_counters($sformatf("before clear %0d", i + 1));
      clear_counters();
      check_counters($sformatf("after clear %0d", i + 1));
    end
    queue_packet(RANDOM_FILE, 9, 2, base - 8'd9, -1);
    queue_packet(RANDOM_FILE, 9, 3, base - 8'd10, -1);
    queue_beats(RANDOM_FILE, 9, 4, base, 2, 2, 1'b1, '0, -1);
    expected_range += 2;
    expected_frame += 1;

    // reset in mid-traffic
    send_heads(RANDOM_FILE, 0, 14, base, 3);
    wait_heads(3);
    @(posedge clk_fab);
    next_rst_fab_n = 1'b0;
    repeat (3) @(posedge clk_fab);
    ahb_write(BASE_TAG, 32'h33);
    ahb_write(CTRL, 32'h1);
    ahb_expect(CTRL, 32'h0, "CTRL read during the fab reset");
    wait_cycles(6);
    forbid_first = 1'b1;
    target = heads_out + complete_heads();
    @(posedge clk_fab);
    next_rst_fab_n = 1'b1;
    repeat (2) @(posedge clk_fab);
    // first access after the synchronized release
    next_ahb_hsel = 1'b1;
    next_ahb_htrans = 2'b10;
    next_ahb_haddr = RANGE_COUNT;
    next_ahb_hwrite = 1'b0;
    next_ahb_hsize = 3'd2;
    @(posedge clk_fab);
    drive_idle_bus();
    @(posedge clk_fab);
    if (ahb_hrdata !== saturated(expected_range))
      fail($sformatf("RANGE_COUNT %h in the first access after the fab reset, expected %h", ahb_hrdata,
                     saturated(expected_range)));
    ctrl_enable = 1'b0;
    ahb_expect(CTRL, 32'h0, "CTRL after the fab reset");
    ahb_expect(BASE_TAG, 32'h0, "BASE_TAG after the fab reset");
    check_counters("after the fab reset");
    wait_heads(target);
    wait_cycles(40);
    target = heads_out;
    forbid_out_valid = complete_heads() == 0;
    wait_cycles(200);
    forbid_out_valid = 1'b0;
    if (heads_out != target) fail("heads left the block past an incomplete one");
    ahb_write(BASE_TAG, {24'b0, expected_heads[0].tag});
    forbid_first = 1'b0;
    ahb_write(CTRL, 32'h1);
    wait_heads_out();
    wait_ingress_empty();

    // a fab reset that cuts a clear short leaves the counts either cleared or kept
    settle();
    check_counters("before a clear cut by a fab reset");
    ahb_write(CTRL, 32'h3);
    @(posedge clk_fab);
    next_rst_fab_n = 1'b0;
    repeat (4) @(posedge clk_fab);
    next_rst_fab_n = 1'b1;
    repeat (2) @(posedge clk_fab);
    ahb_expect(CTRL, 32'h0, "CTRL after a fab reset during a clear", 32'h1);
    polls = 0;
    do begin
      ahb_read(CTRL, value);
      if (value[1]) ahb_expect(RANGE_COUNT, 32'h0, "RANGE_COUNT masked while the clear settles");
      polls++;
    end while (value[1] && polls < 100);
    if (value[1]) fail("counter clear never finished after a fab reset");
    ahb_read(RANGE_COUNT, value);
    if (value !== 32'h0 && value !== saturated(expected_range))
      fail($sformatf("RANGE_COUNT %h after a clear cut by a fab reset, expected 0 or %h", value, saturated(expected_range)));
    ahb_read(FRAME_COUNT, value);
    if (value !== 32'h0 && value !== saturated(expected_frame))
      fail($sformatf("FRAME_COUNT %h after a clear cut by a fab reset, expected 0 or %h", value, saturated(expected_frame)));
    if (value === 32'h0) begin
      expected_dup = 0;
      expected_range = 0;
      expected_frame = 0;
    end
    finish_run();
  endtask

  // TEST: AHB REGISTER MAP
  task automatic test_ahb();
    logic [11:0] unmapped [12];
    logic [31:0] burst_values [6];
    int ordinal;
    unmapped = '{12'h01C, 12'h020, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC, 12'h804, 12'h818,
                 12'h408};
    burst_values = '{32'h42, 32'h0, 32'h0, 32'h0, 32'h0, id_value};
    release_resets();
    wait_core_ready();

    // reset values
    ahb_expect(CTRL, 32'h0, "CTRL reset value");
    ahb_expect(BASE_TAG, 32'h0, "BASE_TAG reset value");
    ahb_expect(STATUS, 32'h0, "STATUS reset value");
    check_counters("reset values");
    ahb_expect(ID, id_value, "ID");
    foreach (unmapped[i]) ahb_expect(unmapped[i], 32'h0, "unmapped address");

    // read and write, every size taken as a word
    ahb_write(BASE_TAG, 32'hFFFF_FF5A);
    ahb_expect(BASE_TAG, 32'h5A, "BASE_TAG write");
    ahb_write(BASE_TAG, 32'h0000_00A5, 3'd0);
    ahb_expect(BASE_TAG, 32'hA5, "BASE_TAG byte write");
    ahb_write(BASE_TAG, 32'h1234_563C, 3'd1);
    ahb_expect(BASE_TAG, 32'h3C, "BASE_TAG halfword write");
    foreach (unmapped[i]) ahb_write(unmapped[i], 32'hFFFF_FFFF);
    ahb_expect(BASE_TAG, 32'h3C, "BASE_TAG after writes to unmapped addresses");
    ahb_expect(CTRL, 32'h0, "CTRL after writes to unmapped addresses");
    foreach (unmapped[i]) ahb_expect(unmapped[i], 32'h0, "unmapped address after a write");
    for (int a = 2; a < 7; a++) ahb_write(12'(4 * a), 32'hFFFF_FFFF);
    ahb_expect(STATUS, 32'h0, "STATUS after a write");
    check_counters("read-only counters after a write");
    ahb_expect(ID, id_value, "ID after a write");

    // transfers the slave must ignore
    @(posedge clk_fab);
    for (int k = 0; k < 4; k++) begin
      next_ahb_hsel = k != 0;
      next_ahb_htrans = k == 1 ? 2'b00 : (k == 2 ? 2'b01 : 2'b10);
      next_ahb_hready = k != 3;
      next_ahb_haddr = BASE_TAG;
      next_ahb_hwrite = 1'b1;
      next_ahb_hsize = 3'd2;
      @(posedge clk_fab);
      next_ahb_hsel = 1'b0;
      next_ahb_htrans = 2'b00;
      next_ahb_hready = 1'b1;
      next_ahb_hwdata = 32'h0000_0077;
      @(posedge clk_fab);
    end
    ahb_expect(BASE_TAG, 32'h3C, "BASE_TAG after ignored transfers");

    // pipelined: a read in the data phase of a write to the same register, then an incrementing burst
    @(posedge clk_fab);
    next_ahb_hsel = 1'b1;
    next_ahb_htrans = 2'b10;
    next_ahb_haddr = BASE_TAG;
    next_ahb_hwrite = 1'b1;
    next_ahb_hsize = 3'd2;
    @(posedge clk_fab);
    next_ahb_hwdata = 32'h42;
    next_ahb_hwrite = 1'b0;
    for (int k = 0; k < 6; k++) begin
      @(posedge clk_fab);
      if (k > 0 && ahb_hrdata !== burst_values[k - 1])
        fail($sformatf("burst read of %h gives %h, expected %h", 12'h004 + 12'(4 * (k - 1)), ahb_hrdata, burst_values[k - 1]));
      if (k == 0) next_ahb_hwdata = next_random(ahb_random);
      next_ahb_htrans = 2'b11;
      next_ahb_haddr = 12'h008 + 12'(4 * k);
      if (k == 5) drive_idle_bus();
    end
    @(posedge clk_fab);
    if (ahb_hrdata !== id_value) fail($sformatf("burst read of ID gives %h", ahb_hrdata));

    // enable, occupancy
    ahb_write(CTRL, 32'h1);
    ahb_expect(CTRL, 32'h1, "CTRL.ENABLE");
    ordinal = next_ordinal;
    expect_heads(RANDOM_FILE, 0, 3, 8'h42, ordinal);
    next_ordinal += 3;
    queue_packet(RANDOM_FILE, 0, 0, 8'h42, ordinal);
    queue_packet(RANDOM_FILE, 2, 1, 8'h44, ordinal + 2);
    queue_packet(RANDOM_FILE, 2, 2, 8'h44, ordinal + 2);
    wait_ingress_empty();
    settle();
    ahb_expect(STATUS, 32'h0000_1400, "STATUS.OCCUPIED with two partial heads", 32'hFFFF_FFFB);

    // one error of each kind, then a clear
    queue_packet(RANDOM_FILE, 0, 0, 8'h42, -1, 64'h9999_9999_9999_9999);
    queue_packet(RANDOM_FILE, 0, 0, 8'h41, -1, 64'h9999_9999_9999_9999);
    queue_beats(RANDOM_FILE, 0, 1, 8'h42, 0, 3, 1'b0, 64'h9999_9999_9999_9999);
    expected_dup += 1;
    expected_range += 1;
    expected_frame += 1;
    wait_ingress_empty();
    settle();
    check_counters("one error of each kind");
    ahb_write(CTRL, 32'h1);
    check_counters("after a CTRL write without CLEAR");
    ahb_write(CTRL, 32'h3);
    ahb_expect(CTRL, 32'h3, "CTRL.CLEAR while the clear runs");
    ahb_expect(DUP_COUNT, 32'h0, "DUP_COUNT during a clear");
    expected_dup = 0;
    expected_range = 0;
    expected_frame = 0;
    repeat (30) @(posedge clk_fab);
    ahb_expect(CTRL, 32'h1, "CTRL after the clear");
    check_counters("after the clear");

    // the rest of the three heads
    for (int d = 1; d < devices; d++) queue_packet(RANDOM_FILE, 0, d, 8'h42, ordinal);
    send_packets_of(1, ordinal + 1, 8'h43);
    queue_packet(RANDOM_FILE, 2, 0, 8'h44, ordinal + 2);
    for (int d = 3; d < devices; d++) queue_packet(RANDOM_FILE, 2, d, 8'h44, ordinal + 2);
    wait_heads_out();
    ahb_write(CTRL, 32'h0);
    ahb_expect(CTRL, 32'h0, "CTRL cleared");
    ahb_expect(ID, id_value, "ID at the end");
    finish_run();
  endtask

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload();
    logic [7:0] base;
    longint span;
    int low;
    int high;
    int head_cycles;
    base = 8'(below(test_random, 256));
    release_resets();
    enable_block(base);
    ready_mode = READY_HIGH;
    gap_percent = 0;
    send_heads(RANDOM_FILE, 0, 128, base, 1);
    wait_heads_out(8000);
    low = 32;
    high = 96;
    if (first_cycles.size() > high) begin
      span = first_cycles[high] - first_cycles[low];
      head_cycles = int'((span + (high - low) - 1) / (high - low));
      $display("FIGURE head_cycles %0d", head_cycles);
      if (head_cycles > 64) fail($sformatf("head_cycles %0d above 64", head_cycles));
    end else fail("too few heads for head_cycles");
    finish_run();
  endtask

  // WATCHDOG
  initial begin
    int limit_us;
    limit_us = 200;
    if ($test$plusargs("test=errors")) limit_us = 600;
    #(limit_us * 1us);
    fail($sformatf("watchdog: run still going after %0d us", limit_us));
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  // MAIN
  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("lanes=%d", lanes)) id_value = 32'h4152_0100 + 32'(lanes);
    if ($value$plusargs("seed=%d", seed)) test_random = test_random ^ 64'(seed);
    for (int i = 0; i < test_name.len(); i++) test_random = test_random * 31 + 64'(test_name[i]);
    if (test_random == 0) test_random = 1;
    load_vectors(test_name);
    case (test_name)
      "shuffle": test_shuffle(RANDOM_FILE);
      "corner": test_shuffle(CORNER_FILE);
      "numeric": test_numeric();
      "protocol": test_protocol();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "window": test_window();
      "enable": test_enable();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "ahb": test_ahb();
      "workload": test_workload();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  end

endmodule

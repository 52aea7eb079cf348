--- a/tb/README.rst	2026-12-23 12:55:14.280881946 +0000
+++ b/tb/README.rst	2026-12-23 12:55:14.278069099 +0000
@@ -24,7 +24,9 @@
 ----
 
 Each run is selected by ``+test=NAME``. ``+period_ns`` sets the ``clk_core`` period
-(``clk_fab`` is 2.5 ns) and ``+seed`` changes the random choices.
+(``clk_fab`` is 2.5 ns) and ``+seed`` changes the random choices. ``+then=NAME`` runs a
+second test after the first, from both resets, and the verdict covers both; sign-off allows
+twelve runs, so ``window`` and ``enable`` share one.
 
 ================  ==========================================================================
 run               content
@@ -50,11 +52,23 @@
 ``protocol``      the six counterexamples of the slot protocol models, listed below, then
                   the parameter-set timing case (case 7)
 ``ahb``           register map, reset values, read-only fields, unmapped addresses, ignored
-                  transfers, a pipelined write and read, an incrementing burst, STATUS fields
+                  transfers, a pipelined write and read, an incrementing burst, STATUS fields,
+                  ERROR_INFO after one error of each kind and after a clear
 ``workload``      128 heads back to back with ``out_ready`` high; prints
                   ``FIGURE head_cycles N`` over heads 32 to 96
+``error_info``    ERROR_INFO: each kind with its tag and device (framing by an early beat 0
+                  after a written and a waiting beat 0, by a stray beat after a written and a
+                  dropped one), first error only, two kinds in one cycle and in consecutive cycles, writes ignored,
+                  the read right after a CLEAR write, 0 while CLEAR reads 1, errors racing a
+                  clear, reads at every ``clk_fab`` edge around a capture, a fab reset, a long
+                  core reset, short core resets of 2 to 6 cycles at several ``clk_fab`` phases,
+                  and a capture racing a short core reset
 ================  ==========================================================================
 
+Every run reads ERROR_INFO at its end: VALID must be 1 exactly when a counter is not 0, KIND
+must name a counter that counted, and runs that follow each error (``errors``,
+``core_reset``, ``fab_reset``, ``ahb``, ``error_info``) expect the whole value.
+
 The upstream rule (every packet of tag t before any of tag t + 8) holds in every run
 except where the protocol run breaks it on purpose. In the window run, tag 0 from
 device 7 is therefore sent ahead of tag 9 from device 0.
--- a/tb/aru_tb.sv	2026-12-23 12:55:14.280604408 +0000
+++ b/tb/aru_tb.sv	2026-12-23 12:55:14.275543288 +0000
@@ -18,6 +18,11 @@
   localparam logic [11:0] RANGE_COUNT = 12'h010;
   localparam logic [11:0] FRAME_COUNT = 12'h014;
   localparam logic [11:0] ID = 12'h018;
+  localparam logic [11:0] ERROR_INFO = 12'h01C;
+
+  localparam int KIND_DUPLICATE = 1;
+  localparam int KIND_LATE = 2;
+  localparam int KIND_FRAMING = 3;
 
   localparam int READY_HIGH = 0;
   localparam int READY_LOW = 1;
@@ -202,10 +207,11 @@
   // LANE COUNT
   // The DUT keeps its own LANES, so a build of the two-lane variant names it here.
   int lanes = 4;
-  logic [31:0] id_value = 32'h4152_0104;
+  logic [31:0] id_value = 32'h4152_0204;
 
   // FAILURES
   string test_name = "shuffle";
+  string then_test = "";  // a second test in the same run, after both resets
   int failures = 0;
   longint core_cycle = 0;
 
@@ -647,11 +653,72 @@
       fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
   endtask
 
+  // BACK-TO-BACK TRANSFERS
+  // One address phase at every clk_fab edge. Each transfer records the index of its
+  // address-phase edge and, for a read, the data returned.
+  typedef struct {
+    logic write;
+    logic [11:0] address;
+    logic [31:0] data;
+    longint edge_index;
+  } transfer_t;
+
+  longint fab_edges = 0;
+  transfer_t transfers [$];
+
+  // Nonblocking, so a process woken by the same edge reads the count of the edges before it
+  always @(posedge clk_fab) fab_edges <= fab_edges + 1;
+
+  function automatic void add_transfer(logic write, logic [11:0] address, logic [31:0] data = '0);
+    transfer_t transfer;
+    transfer.write = write;
+    transfer.address = address;
+    transfer.data = data;
+    transfer.edge_index = -1;
+    transfers.push_back(transfer);
+  endfunction
+
+  task automatic run_transfers();
+    int count;
+    count = transfers.size();
+    @(posedge clk_fab);
+    for (int k = 0; k <= count + 1; k++) begin
+      if (k >= 2 && !transfers[k - 2].write) transfers[k - 2].data = ahb_hrdata;
+      if (k >= 1 && k <= count) transfers[k - 1].edge_index = fab_edges + 1;
+      if (k < count) begin
+        next_ahb_hsel = 1'b1;
+        next_ahb_htrans = 2'b10;
+        next_ahb_haddr = transfers[k].address;
+        next_ahb_hwrite = transfers[k].write;
+        next_ahb_hsize = 3'd2;
+        next_ahb_hready = 1'b1;
+      end else begin
+        drive_idle_bus();
+      end
+      if (k >= 1 && k <= count && transfers[k - 1].write) begin
+        next_ahb_hwdata = transfers[k - 1].data;
+        if (transfers[k - 1].address == CTRL) ctrl_enable = transfers[k - 1].data[0];
+      end else begin
+        next_ahb_hwdata = next_random(ahb_random);
+      end
+      if (k <= count) @(posedge clk_fab);
+    end
+  endtask
+
+  function automatic void set_reads(logic [11:0] address, int reads);
+    transfers.delete();
+    for (int k = 0; k < reads; k++) add_transfer(1'b0, address);
+  endfunction
+
   // EXPECTED COUNTERS
   int expected_dup = 0;
   int expected_range = 0;
   int expected_frame = 0;
 
+  // runs that follow every error set info_known; the others are held to their counters
+  logic [31:0] expected_info = '0;
+  logic info_known = 1'b0;
+
   function automatic logic [31:0] saturated(int count);
     return count > 65535 ? 32'd65535 : 32'(count);
   endfunction
@@ -680,6 +747,37 @@
     expected_dup = 0;
     expected_range = 0;
     expected_frame = 0;
+    expected_info = '0;
+  endtask
+
+  // EXPECTED ERROR_INFO
+  function automatic logic [31:0] info_word(int kind, logic [7:0] tag, logic [2:0] device);
+    return {13'b0, device, tag, 5'b0, 2'(kind), 1'b1};
+  endfunction
+
+  function automatic void note_error(int kind, logic [7:0] tag, logic [2:0] device);
+    if (!expected_info[0]) expected_info = info_word(kind, tag, device);
+  endfunction
+
+  function automatic string info_problem(logic [31:0] value);
+    int counts [4];
+    counts = '{0, expected_dup, expected_range, expected_frame};
+    if ($isunknown(value)) return "unknown bits";
+    if ((value & 32'hFFF8_00F8) != 0) return "unused bits set";
+    if (value[0] != (expected_dup != 0 || expected_range != 0 || expected_frame != 0))
+      return "VALID disagrees with the counters";
+    if (!value[0] && value != 0) return "fields set while VALID is 0";
+    if (value[0] && (value[2:1] == 0 || counts[value[2:1]] == 0)) return "KIND of a counter that did not count";
+    if (info_known && value !== expected_info) return $sformatf("expected %h", expected_info);
+    return "";
+  endfunction
+
+  task automatic check_info(string when);
+    logic [31:0] value;
+    string problem;
+    ahb_read(ERROR_INFO, value);
+    problem = info_problem(value);
+    if (problem != "") fail($sformatf("%s: ERROR_INFO %h, %s", when, value, problem));
   endtask
 
   // BLOCK CONTROL
@@ -792,11 +890,13 @@
     wait_ingress_empty();
     settle();
     check_counters("end of run");
+    check_info("end of run");
     ahb_expect(STATUS, 32'h0, "idle STATUS at end of run");
     wait_cycles(50);
     $display("RUN test=%s heads=%0d beats_in=%0d beats_out=%0d cycles=%0d dup=%0d range=%0d frame=%0d failures=%0d",
              test_name, heads_out, beats_in, beats_out, core_cycle, expected_dup, expected_range, expected_frame,
              failures);
+    if (then_test != "") return;
     if (failures == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %s: %0d failures", test_name, failures);
     $finish;
@@ -866,6 +966,7 @@
     expected_dup = 0;
     expected_range = 0;
     expected_frame = 0;
+    expected_info = '0;
     forbid_beats = 1'b0;
     forbid_first = 1'b0;
     forbid_out_valid = 1'b0;
@@ -1102,6 +1203,7 @@
     base = 8'(below(test_random, 256));
     release_resets();
     enable_block(base);
+    info_known = 1'b1;
     gap_percent = 10;
     ready_mode = READY_RANDOM;
     ready_percent = 80;
@@ -1119,9 +1221,11 @@
     queue_packet(RANDOM_FILE, 0, 0, base, -1, 64'hFFFF_FFFF_FFFF_FFFF);
     queue_packet(RANDOM_FILE, 0, 7, base, ordinal);
     expected_dup += 3;
+    note_error(KIND_DUPLICATE, base, 3'd2);
     wait_heads(2);
     settle();
     check_counters("after duplicates");
+    check_info("after duplicates");
 
     // late copies, retire_tag is base + 2 now
     queue_packet(RANDOM_FILE, 0, 5, base, -1, 64'h0F0F_0F0F_0F0F_0F0F);
@@ -1140,6 +1244,7 @@
     wait_heads(4);
     settle();
     check_counters("after late copies");
+    check_info("after late copies");
 
     // framing: beat 0 without in_first, a lone tail, in_first in mid-packet
     queue_beats(RANDOM_FILE, 4, 0, base + 8'd4, 0, 3, 1'b0, 64'h3333_3333_3333_3333);
@@ -1155,6 +1260,7 @@
     wait_heads(5);
     settle();
     check_counters("after framing errors");
+    check_info("after framing errors");
 
     // saturation: back-to-back beat 0s of a duplicate, then of a late copy, count twice a cycle
     gap_percent = 0;
@@ -1170,6 +1276,7 @@
     wait_heads(6, 150000);
     settle();
     check_counters("after saturation");
+    check_info("after saturation");
 
     // a clear while framing errors count every cycle
     stream_start = beats_in;
@@ -1202,6 +1309,9 @@
     ahb_expect(RANGE_COUNT, 32'h0, "RANGE_COUNT after the clear");
     expected_dup = 0;
     expected_range = 0;
+    // the first error counted after the clear is a beat 0 of the stream cutting short the one before
+    expected_info = value != 0 ? info_word(KIND_FRAMING, base + 8'd6, 3'd0) : '0;
+    check_info("after a clear under load");
 
     send_packets_of(7, ordinal + 7, base + 8'd7);
     finish_run();
@@ -1317,6 +1427,7 @@
     base = 8'(below(test_random, 256));
     release_resets();
     enable_block(base);
+    info_known = 1'b1;
     gap_percent = 15;
     ready_mode = READY_RANDOM;
     ready_percent = 85;
@@ -1324,9 +1435,11 @@
     // counts to lose
     queue_packet(RANDOM_FILE, 3, 3, base - 8'd20, -1);
     expected_range += 1;
+    note_error(KIND_LATE, base - 8'd20, 3'd3);
     wait_ingress_empty();
     settle();
     check_counters("before the core reset");
+    check_info("before the core reset");
 
     // reset in mid-packet and mid-merge
     send_heads(RANDOM_FILE, 0, 12, base, 3);
@@ -1343,6 +1456,8 @@
     ahb_write(CTRL, 32'h1);
     ahb_expect(CTRL, 32'h0, "CTRL.ENABLE written during the core reset");
     ahb_expect(RANGE_COUNT, 32'h0, "RANGE_COUNT during the core reset");
+    ahb_expect(ERROR_INFO, 32'h0, "ERROR_INFO during the core reset");
+    ahb_expect(STATUS, 32'h1, "STATUS after the reads during the core reset", 32'h1);
     next_base = base + 8'd77;
     ahb_write(BASE_TAG, {24'b0, next_base});
     ahb_expect(BASE_TAG, {24'b0, next_base}, "BASE_TAG written during the core reset");
@@ -1355,6 +1470,7 @@
     expected_dup = 0;
     expected_range = 0;
     expected_frame = 0;
+    expected_info = '0;
     @(posedge clk_core);
     next_rst_core_n = 1'b1;
     queue_heads(RANDOM_FILE, 20, 8, next_base, next_ordinal, 5);
@@ -1366,6 +1482,7 @@
     forbid_first = 1'b0;
     forbid_out_valid = 1'b0;
     check_counters("after the core reset");
+    check_info("after the core reset");
     wait_heads_out();
 
     // a reset of two cycles in mid-merge
@@ -1404,6 +1521,7 @@
     base = 8'(below(test_random, 256));
     release_resets();
     enable_block(base);
+    info_known = 1'b1;
     gap_percent = 10;
     ready_mode = READY_RANDOM;
     ready_percent = 85;
@@ -1412,17 +1530,21 @@
     for (int i = 0; i < 3; i++) begin
       for (int c = 0; c <= i; c++) queue_packet(RANDOM_FILE, c, 1, base - 8'd1 - 8'(c), -1);
       expected_range += i + 1;
+      note_error(KIND_LATE, base - 8'd1, 3'd1);
       wait_ingress_empty();
       settle();
       check_counters($sformatf("before clear %0d", i + 1));
+      check_info($sformatf("before clear %0d", i + 1));
       clear_counters();
       check_counters($sformatf("after clear %0d", i + 1));
+      check_info($sformatf("after clear %0d", i + 1));
     end
     queue_packet(RANDOM_FILE, 9, 2, base - 8'd9, -1);
     queue_packet(RANDOM_FILE, 9, 3, base - 8'd10, -1);
     queue_beats(RANDOM_FILE, 9, 4, base, 2, 2, 1'b1, '0, -1);
     expected_range += 2;
     expected_frame += 1;
+    note_error(KIND_LATE, base - 8'd9, 3'd2);
 
     // reset in mid-traffic
     send_heads(RANDOM_FILE, 0, 14, base, 3);
@@ -1455,6 +1577,7 @@
     ahb_expect(CTRL, 32'h0, "CTRL after the fab reset");
     ahb_expect(BASE_TAG, 32'h0, "BASE_TAG after the fab reset");
     check_counters("after the fab reset");
+    check_info("after the fab reset");
     wait_heads(target);
     wait_cycles(40);
     target = heads_out;
@@ -1471,6 +1594,7 @@
     // a fab reset that cuts a clear short leaves the counts either cleared or kept
     settle();
     check_counters("before a clear cut by a fab reset");
+    check_info("before a clear cut by a fab reset");
     ahb_write(CTRL, 32'h3);
     @(posedge clk_fab);
     next_rst_fab_n = 1'b0;
@@ -1495,19 +1619,20 @@
       expected_dup = 0;
       expected_range = 0;
       expected_frame = 0;
+      expected_info = '0;
     end
     finish_run();
   endtask
 
   // TEST: AHB REGISTER MAP
   task automatic test_ahb();
-    logic [11:0] unmapped [12];
-    logic [31:0] burst_values [6];
+    logic [11:0] unmapped [11];
+    logic [31:0] burst_values [7];
     int ordinal;
-    unmapped = '{12'h01C, 12'h020, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC, 12'h804, 12'h818,
-                 12'h408};
-    burst_values = '{32'h42, 32'h0, 32'h0, 32'h0, 32'h0, id_value};
+    unmapped = '{12'h020, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC, 12'h804, 12'h818, 12'h408};
+    burst_values = '{32'h42, 32'h0, 32'h0, 32'h0, 32'h0, id_value, 32'h0};
     release_resets();
+    info_known = 1'b1;
     wait_core_ready();
 
     // reset values
@@ -1516,6 +1641,7 @@
     ahb_expect(STATUS, 32'h0, "STATUS reset value");
     check_counters("reset values");
     ahb_expect(ID, id_value, "ID");
+    ahb_expect(ERROR_INFO, 32'h0, "ERROR_INFO reset value");
     foreach (unmapped[i]) ahb_expect(unmapped[i], 32'h0, "unmapped address");
 
     // read and write, every size taken as a word
@@ -1529,10 +1655,11 @@
     ahb_expect(BASE_TAG, 32'h3C, "BASE_TAG after writes to unmapped addresses");
     ahb_expect(CTRL, 32'h0, "CTRL after writes to unmapped addresses");
     foreach (unmapped[i]) ahb_expect(unmapped[i], 32'h0, "unmapped address after a write");
-    for (int a = 2; a < 7; a++) ahb_write(12'(4 * a), 32'hFFFF_FFFF);
+    for (int a = 2; a < 8; a++) ahb_write(12'(4 * a), 32'hFFFF_FFFF);
     ahb_expect(STATUS, 32'h0, "STATUS after a write");
     check_counters("read-only counters after a write");
     ahb_expect(ID, id_value, "ID after a write");
+    ahb_expect(ERROR_INFO, 32'h0, "ERROR_INFO after a write");
 
     // transfers the slave must ignore
     @(posedge clk_fab);
@@ -1562,17 +1689,17 @@
     @(posedge clk_fab);
     next_ahb_hwdata = 32'h42;
     next_ahb_hwrite = 1'b0;
-    for (int k = 0; k < 6; k++) begin
+    for (int k = 0; k < 7; k++) begin
       @(posedge clk_fab);
       if (k > 0 && ahb_hrdata !== burst_values[k - 1])
         fail($sformatf("burst read of %h gives %h, expected %h", 12'h004 + 12'(4 * (k - 1)), ahb_hrdata, burst_values[k - 1]));
       if (k == 0) next_ahb_hwdata = next_random(ahb_random);
       next_ahb_htrans = 2'b11;
       next_ahb_haddr = 12'h008 + 12'(4 * k);
-      if (k == 5) drive_idle_bus();
+      if (k == 6) drive_idle_bus();
     end
     @(posedge clk_fab);
-    if (ahb_hrdata !== id_value) fail($sformatf("burst read of ID gives %h", ahb_hrdata));
+    if (ahb_hrdata !== burst_values[6]) fail($sformatf("burst read of ERROR_INFO gives %h", ahb_hrdata));
 
     // enable, occupancy
     ahb_write(CTRL, 32'h1);
@@ -1594,20 +1721,27 @@
     expected_dup += 1;
     expected_range += 1;
     expected_frame += 1;
+    note_error(KIND_DUPLICATE, 8'h42, 3'd0);
     wait_ingress_empty();
     settle();
     check_counters("one error of each kind");
+    check_info("one error of each kind");
+    ahb_write(ERROR_INFO, 32'h0);
+    check_info("after a write of 0 to ERROR_INFO");
     ahb_write(CTRL, 32'h1);
     check_counters("after a CTRL write without CLEAR");
+    check_info("after a CTRL write without CLEAR");
     ahb_write(CTRL, 32'h3);
     ahb_expect(CTRL, 32'h3, "CTRL.CLEAR while the clear runs");
     ahb_expect(DUP_COUNT, 32'h0, "DUP_COUNT during a clear");
     expected_dup = 0;
     expected_range = 0;
     expected_frame = 0;
+    expected_info = '0;
     repeat (30) @(posedge clk_fab);
     ahb_expect(CTRL, 32'h1, "CTRL after the clear");
     check_counters("after the clear");
+    check_info("after the clear");
 
     // the rest of the three heads
     for (int d = 1; d < devices; d++) queue_packet(RANDOM_FILE, 0, d, 8'h42, ordinal);
@@ -1646,6 +1780,525 @@
     finish_run();
   endtask
 
+  // TEST: ERROR_INFO
+  task automatic send_late_copy(int head, int device, logic [7:0] tag);
+    queue_packet(RANDOM_FILE, head, device, tag, -1, 64'h0F0F_0F0F_0F0F_0F0F);
+    expected_range++;
+    note_error(KIND_LATE, tag, 3'(device));
+  endtask
+
+  task automatic send_duplicate(int head, int device, logic [7:0] tag);
+    queue_packet(RANDOM_FILE, head, device, tag, -1, 64'h00FF_00FF_00FF_00FF);
+    expected_dup++;
+    note_error(KIND_DUPLICATE, tag, 3'(device));
+  endtask
+
+  // Stray beat after the packet of tag and device. Its own sideband names another packet, so a
+  // capture of the erroring beat's sideband shows.
+  task automatic send_stray(logic [7:0] tag, logic [2:0] device);
+    queue_beats(RANDOM_FILE, 0, int'(device ^ 3'd5), tag ^ 8'hA5, 0, 0, 1'b0, 64'h5A5A_5A5A_5A5A_5A5A, -1);
+    expected_frame++;
+    note_error(KIND_FRAMING, tag, device);
+  endtask
+
+  task automatic settle_and_check(string when);
+    wait_ingress_empty();
+    settle();
+    check_counters(when);
+    check_info(when);
+  endtask
+
+  task automatic wait_clear_done();
+    logic [31:0] value;
+    int polls;
+    polls = 0;
+    do begin
+      ahb_read(CTRL, value);
+      polls++;
+    end while (value[1] && polls < 100);
+    if (value[1]) fail("counter clear never finished");
+  endtask
+
+  // reads around a core reset
+  function automatic void check_reset_reads(logic [31:0] captured, string what);
+    logic [31:0] value;
+    logic seen;
+    logic cleared;
+    seen = 1'b0;
+    cleared = 1'b0;
+    foreach (transfers[k]) begin
+      if (transfers[k].address != ERROR_INFO) continue;
+      value = transfers[k].data;
+      if (value !== captured && value !== 32'h0)
+        fail($sformatf("%s: ERROR_INFO %h in read %0d, neither %h nor 0", what, value, k, captured));
+      else if (value === captured && captured != 0 && cleared)
+        fail($sformatf("%s: ERROR_INFO %h again in read %0d, after it had read 0", what, value, k));
+      else if (value === captured) seen = 1'b1;
+      else if (seen) cleared = 1'b1;
+    end
+    if (transfers[transfers.size() - 1].data !== 32'h0)
+      fail($sformatf("%s: ERROR_INFO %h at the end, not cleared", what, transfers[transfers.size() - 1].data));
+  endfunction
+
+  // LINK PROBE
+  // A framing error is registered on the edge of its handshake, so it is counted and captured
+  // on the core edge after the one that takes the probed beat.
+  realtime last_fab_edge = 0;
+  logic probe_armed = 1'b0;
+  logic probe_taken = 1'b0;
+  logic probe_done = 1'b0;
+  longint probe_fab_edges = 0;
+  int probe_phase_ps = 0;
+
+  always @(posedge clk_fab) last_fab_edge = $realtime;
+
+  // Core and clk_fab edges never coincide, so the edge count read here is settled
+  always @(posedge clk_core) begin
+    if (probe_taken) begin
+      probe_fab_edges = fab_edges;
+      probe_phase_ps = int'(($realtime - last_fab_edge) / 1ps);
+      probe_taken = 1'b0;
+      probe_done = 1'b1;
+    end
+    if (probe_armed && in_valid === 1'b1 && in_ready === 1'b1) begin
+      probe_armed = 1'b0;
+      probe_taken = 1'b1;
+    end
+  end
+
+  function automatic int phase_bin();
+    return int'(($realtime - last_fab_edge) / 1ps) / 250;
+  endfunction
+
+  // kinds and first error only
+  task automatic info_kinds(logic [7:0] base, int ordinal);
+    // late copy first
+    send_late_copy(8, 5, base - 8'd3);
+    settle_and_check("a late copy");
+
+    // later duplicate and framing error
+    queue_packet(RANDOM_FILE, 0, 1, base, ordinal);
+    send_duplicate(0, 1, base);
+    send_stray(base, 3'd1);
+    settle_and_check("a duplicate and a framing error after a late copy");
+
+    // writes ignored
+    ahb_write(ERROR_INFO, 32'h0);
+    ahb_write(ERROR_INFO, 32'hFFFF_FFFF);
+    check_info("after writes to ERROR_INFO");
+
+    // duplicate
+    clear_counters();
+    check_info("after a clear");
+    ahb_write(ERROR_INFO, 32'hFFFF_FFFF);
+    check_info("after a write to a clear ERROR_INFO");
+    queue_packet(RANDOM_FILE, 0, 2, base, ordinal);
+    send_duplicate(0, 2, base);
+    settle_and_check("a duplicate");
+
+    // early beat 0
+    clear_counters();
+    queue_beats(RANDOM_FILE, 1, 6, base + 8'd1, 0, 1, 1'b1, 64'h3333_3333_3333_3333);
+    queue_packet(RANDOM_FILE, 2, 3, base + 8'd2, ordinal + 2);
+    expected_frame++;
+    note_error(KIND_FRAMING, base + 8'd1, 3'd6);
+    settle_and_check("an early beat 0");
+
+    // stray beat after a complete packet
+    clear_counters();
+    queue_packet(RANDOM_FILE, 0, 3, base, ordinal);
+    send_stray(base, 3'd3);
+    settle_and_check("a stray beat after a complete packet");
+
+    // stray beat after a dropped packet
+    clear_counters();
+    send_late_copy(9, 7, base - 8'd100);
+    settle_and_check("a late copy before a clear");
+    clear_counters();
+    send_stray(base - 8'd100, 3'd7);
+    settle_and_check("a stray beat after a dropped packet");
+  endtask
+
+  // A beat 0 is judged in the cycle after the link takes it and a framing error in the cycle of
+  // its handshake, so each pair below meets in one cycle or in two consecutive ones.
+  task automatic info_pairs(logic [7:0] base, int ordinal);
+    // duplicate and early beat 0, one cycle
+    clear_counters();
+    queue_beats(RANDOM_FILE, 0, 1, base, 0, 0, 1'b1, 64'h7777_7777_7777_7777);
+    queue_packet(RANDOM_FILE, 0, 4, base, ordinal);
+    expected_dup++;
+    expected_frame++;
+    note_error(KIND_DUPLICATE, base, 3'd1);
+    settle_and_check("a duplicate and a framing error in one cycle");
+
+    // late copy and early beat 0, one cycle
+    clear_counters();
+    queue_beats(RANDOM_FILE, 8, 2, base - 8'd7, 0, 0, 1'b1, 64'h7777_7777_7777_7777);
+    queue_packet(RANDOM_FILE, 0, 5, base, ordinal);
+    expected_range++;
+    expected_frame++;
+    note_error(KIND_LATE, base - 8'd7, 3'd2);
+    settle_and_check("a late copy and a framing error in one cycle");
+
+    // duplicate, then framing
+    clear_counters();
+    queue_beats(RANDOM_FILE, 0, 1, base, 0, 1, 1'b1, 64'h7777_7777_7777_7777);
+    queue_packet(RANDOM_FILE, 0, 6, base, ordinal);
+    expected_dup++;
+    expected_frame++;
+    note_error(KIND_DUPLICATE, base, 3'd1);
+    settle_and_check("a framing error the cycle after a duplicate");
+
+    // framing, then the early beat 0 as a late copy
+    clear_counters();
+    queue_beats(RANDOM_FILE, 1, 0, base + 8'd1, 0, 1, 1'b1, 64'h7777_7777_7777_7777);
+    expected_frame++;
+    note_error(KIND_FRAMING, base + 8'd1, 3'd0);
+    send_late_copy(8, 3, base - 8'd9);
+    settle_and_check("a late copy the cycle after a framing error");
+
+    // framing, then the early beat 0 as a duplicate
+    clear_counters();
+    queue_beats(RANDOM_FILE, 1, 5, base + 8'd1, 0, 1, 1'b1, 64'h7777_7777_7777_7777);
+    expected_frame++;
+    note_error(KIND_FRAMING, base + 8'd1, 3'd5);
+    send_duplicate(0, 2, base);
+    settle_and_check("a duplicate the cycle after a framing error");
+  endtask
+
+  // The transfer right after the CLEAR write still reads the old value, and later ones read 0
+  task automatic info_clear(logic [7:0] tag);
+    logic [31:0] previous;
+    int masked;
+    clear_counters();
+    send_late_copy(3, 6, tag - 8'd50);
+    settle_and_check("before a clear");
+    previous = expected_info;
+    transfers.delete();
+    add_transfer(1'b1, CTRL, 32'h3);
+    add_transfer(1'b0, ERROR_INFO);
+    for (int k = 0; k < 10; k++) begin
+      add_transfer(1'b0, CTRL);
+      add_transfer(1'b0, ERROR_INFO);
+    end
+    run_transfers();
+    if (transfers[1].data !== previous)
+      fail($sformatf("ERROR_INFO %h in the transfer after the CLEAR write, expected the old %h", transfers[1].data, previous));
+    masked = 0;
+    for (int k = 3; k < transfers.size(); k += 2) begin
+      if (transfers[k].data !== 32'h0) fail($sformatf("ERROR_INFO %h in read %0d after the CLEAR write", transfers[k].data, k));
+      if (transfers[k - 1].data[1] === 1'b1 && k + 1 < transfers.size() && transfers[k + 1].data[1] === 1'b1) masked++;
+    end
+    if (masked == 0) fail("no read of ERROR_INFO fell between two reads of CTRL.CLEAR as 1");
+    wait_clear_done();
+    expected_dup = 0;
+    expected_range = 0;
+    expected_frame = 0;
+    expected_info = '0;
+    check_counters("after the clear");
+    check_info("after the clear");
+  endtask
+
+  // Errors racing a clear, from before the core clears to after CLEAR reads 0. Either outcome
+  // passes while ERROR_INFO agrees with the counters.
+  task automatic info_clear_race(logic [7:0] tag);
+    string outcomes;
+    logic [31:0] value;
+    int kept;
+    int lost;
+    outcomes = "";
+    kept = 0;
+    lost = 0;
+    for (int delay = 0; delay < 28; delay++) begin
+      logic [7:0] late_tag;
+      int device;
+      clear_counters();
+      send_late_copy(4, delay % 8, tag - 8'd30 - 8'(delay));
+      wait_ingress_empty();
+      wait_cycles(10);
+      late_tag = tag - 8'd70 - 8'(delay);
+      device = (delay + 3) % 8;
+
+      // CLEAR write, late copy after delay
+      @(posedge clk_fab);
+      next_ahb_hsel = 1'b1;
+      next_ahb_htrans = 2'b10;
+      next_ahb_haddr = CTRL;
+      next_ahb_hwrite = 1'b1;
+      next_ahb_hsize = 3'd2;
+      next_ahb_hready = 1'b1;
+      @(posedge clk_fab);
+      drive_idle_bus();
+      next_ahb_hwdata = 32'h3;
+      fork
+        begin
+          @(posedge clk_fab);
+          next_ahb_hwdata = next_random(ahb_random);
+        end
+        begin
+          wait_cycles(delay);
+          queue_packet(RANDOM_FILE, 4, device, late_tag, -1, 64'h0F0F_0F0F_0F0F_0F0F);
+        end
+      join
+      wait_clear_done();
+      wait_ingress_empty();
+      settle();
+
+      ahb_read(RANGE_COUNT, value);
+      expected_dup = 0;
+      expected_frame = 0;
+      if (value === 32'h1) begin
+        kept++;
+        outcomes = {outcomes, "K"};
+        expected_range = 1;
+        expected_info = info_word(KIND_LATE, late_tag, 3'(device));
+      end else begin
+        lost++;
+        outcomes = {outcomes, "L"};
+        expected_range = 0;
+        expected_info = '0;
+      end
+      check_counters($sformatf("a late copy %0d core cycles after the CLEAR write", delay));
+      check_info($sformatf("a late copy %0d core cycles after the CLEAR write", delay));
+    end
+    $display("NOTE error_info: a late copy 0 to 27 core cycles after the CLEAR write, lost (L) or kept (K): %s", outcomes);
+    if (kept == 0 || lost == 0) fail("the late copies never straddled the clear");
+  endtask
+
+  // reads racing a capture
+  task automatic info_read_race(logic [7:0] tag);
+    int ordinal;
+    int phases [10];
+    int covered;
+    ordinal = next_ordinal;
+    expect_heads(RANDOM_FILE, 3, 1, tag, ordinal);
+    next_ordinal += 1;
+    foreach (phases[i]) phases[i] = 0;
+    for (int device = 0; device < devices; device++) begin
+      logic [31:0] captured;
+      logic [31:0] value;
+      longint edge_number;
+      int fifth;
+      clear_counters();
+      queue_packet(RANDOM_FILE, 3, device, tag, ordinal);
+      wait_ingress_empty();
+      wait_cycles(4);
+      captured = info_word(KIND_FRAMING, tag, 3'(device));
+      probe_done = 1'b0;
+      set_reads(ERROR_INFO, 22);
+      fork
+        run_transfers();
+        begin
+          repeat (4) @(posedge clk_fab);
+          wait_cycles(device);
+          probe_armed = 1'b1;
+          send_stray(tag, 3'(device));
+        end
+      join
+      if (!probe_done) begin
+        fail("the stray beat was not taken while ERROR_INFO was read");
+        continue;
+      end
+      phases[probe_phase_ps / 250]++;
+      fifth = -1;
+      foreach (transfers[k]) begin
+        value = transfers[k].data;
+        edge_number = transfers[k].edge_index - probe_fab_edges;
+        if (edge_number == 5) fifth = value === captured;
+        if (value !== 32'h0 && value !== captured)
+          fail($sformatf("read at clk_fab edge %0d after the capture: ERROR_INFO %h, neither 0 nor %h", edge_number, value, captured));
+        else if (edge_number <= 4 && value !== 32'h0)
+          fail($sformatf("read at clk_fab edge %0d after the capture: ERROR_INFO %h before the fifth edge", edge_number, value));
+        else if (edge_number >= 6 && value !== captured)
+          fail($sformatf("read at clk_fab edge %0d after the capture: ERROR_INFO %h, expected %h", edge_number, value, captured));
+      end
+      if (transfers[0].edge_index - probe_fab_edges > 3 || transfers[transfers.size() - 1].edge_index - probe_fab_edges < 8)
+        fail($sformatf("reads from clk_fab edge %0d to %0d after the capture, not around it",
+                       transfers[0].edge_index - probe_fab_edges, transfers[transfers.size() - 1].edge_index - probe_fab_edges));
+      $display("NOTE error_info: capture %0d ps after a clk_fab edge, read at the fifth edge gives %s", probe_phase_ps,
+               fifth == 1 ? "the value" : "0");
+      settle_and_check("after reads racing a capture");
+    end
+    covered = 0;
+    foreach (phases[i]) if (phases[i] > 0) covered++;
+    if (covered < 4) fail($sformatf("captures at only %0d of ten positions between clk_fab edges", covered));
+    wait_heads_out();
+  endtask
+
+  // fab reset keeps it
+  task automatic info_fab_reset(logic [7:0] tag);
+    clear_counters();
+    send_late_copy(7, 3, tag - 8'd77);
+    settle_and_check("before a fab reset");
+    @(posedge clk_fab);
+    next_rst_fab_n = 1'b0;
+    repeat (4) @(posedge clk_fab);
+    next_rst_fab_n = 1'b1;
+    repeat (2) @(posedge clk_fab);
+    ctrl_enable = 1'b0;
+    check_info("after a fab reset");
+    check_counters("after a fab reset");
+    enable_block(tag);
+  endtask
+
+  // Long core reset, after a framing error against a beat 0 that waits ahead of the window.
+  // The link stalls behind it until the reset.
+  task automatic info_core_reset(logic [7:0] tag);
+    logic [31:0] previous;
+    int in_reset;
+    clear_counters();
+    queue_beats(RANDOM_FILE, 4, 2, tag + 8'd8, 0, 0, 1'b1, 64'h6666_6666_6666_6666);
+    queue_beats(RANDOM_FILE, 5, 6, tag + 8'd3, 0, 0, 1'b1, 64'h6666_6666_6666_6666);
+    expected_frame++;
+    note_error(KIND_FRAMING, tag + 8'd8, 3'd2);
+    settle_and_check("a framing error after a waiting beat 0");
+    ahb_expect(STATUS, 32'h2, "STATUS.WAITING before a core reset", 32'h3);
+    previous = expected_info;
+    transfers.delete();
+    for (int k = 0; k < 24; k++) begin
+      add_transfer(1'b0, STATUS);
+      add_transfer(1'b0, ERROR_INFO);
+    end
+    fork
+      run_transfers();
+      begin
+        repeat (6) @(posedge clk_fab);
+        pulse_core_reset(10);
+      end
+    join
+    in_reset = 0;
+    for (int k = 1; k + 1 < transfers.size(); k += 2) begin
+      if (transfers[k - 1].data[0] === 1'b1 && transfers[k + 1].data[0] === 1'b1) begin
+        in_reset++;
+        if (transfers[k].data !== 32'h0)
+          fail($sformatf("ERROR_INFO %h while STATUS.CORE_IN_RESET reads 1", transfers[k].data));
+      end
+    end
+    if (in_reset == 0) fail("no read of ERROR_INFO fell between two reads of STATUS.CORE_IN_RESET as 1");
+    if (transfers[1].data !== previous) fail($sformatf("ERROR_INFO %h before the core reset, expected %h", transfers[1].data, previous));
+    check_reset_reads(previous, "a core reset of 10 cycles");
+    restart_block(tag);
+    check_counters("after a core reset");
+    check_info("after a core reset");
+  endtask
+
+  // Short core resets. With ENABLE low the core leaves reset within a few cycles, so a single
+  // clk_fab edge may see it.
+  task automatic info_short_resets(logic [7:0] tag);
+    int trial;
+    trial = 0;
+    for (int cycles = 2; cycles <= 6; cycles++) begin
+      int phases [10];
+      int covered;
+      foreach (phases[i]) phases[i] = 0;
+      for (int offset = 0; offset < 12; offset++) begin
+        logic [31:0] previous;
+        logic enabled;
+        enabled = offset >= 10;
+        send_late_copy(6, (3 * trial + 1) % 8, tag - 8'(16 + (37 * trial) % 100));
+        wait_ingress_empty();
+        settle();
+        if (!enabled) begin
+          ahb_write(CTRL, 32'h0);
+          wait_cycles(8);
+        end
+        check_info("before a short core reset");
+        previous = expected_info;
+        set_reads(ERROR_INFO, 28);
+        fork
+          run_transfers();
+          begin
+            repeat (3) @(posedge clk_fab);
+            wait_cycles(offset % 10);
+            @(posedge clk_core);
+            if (!enabled) phases[phase_bin()]++;
+            next_rst_core_n = 1'b0;
+            repeat (cycles) @(posedge clk_core);
+            next_rst_core_n = 1'b1;
+            ctrl_enable = 1'b0;
+          end
+        join
+        if (transfers[0].data !== previous)
+          fail($sformatf("ERROR_INFO %h before a short core reset, expected %h", transfers[0].data, previous));
+        check_reset_reads(previous, $sformatf("a core reset of %0d cycles, ENABLE %0d", cycles, enabled));
+        restart_block(tag);
+        check_info("after a short core reset");
+        trial++;
+      end
+      covered = 0;
+      foreach (phases[i]) if (phases[i] > 0) covered++;
+      if (covered < 4) fail($sformatf("core resets of %0d cycles at only %0d clk_fab phases", cycles, covered));
+    end
+  endtask
+
+  // capture racing a short core reset
+  task automatic info_capture_reset(logic [7:0] tag);
+    for (int delay = 0; delay < 12; delay++) begin
+      logic [7:0] late_tag;
+      int device;
+      late_tag = tag - 8'(40 + 7 * delay);
+      device = (delay + 5) % 8;
+      set_reads(ERROR_INFO, 28);
+      fork
+        run_transfers();
+        begin
+          repeat (2) @(posedge clk_fab);
+          queue_packet(RANDOM_FILE, 6, device, late_tag, -1, 64'h0F0F_0F0F_0F0F_0F0F);
+          wait_cycles(delay);
+          pulse_core_reset(2);
+          flush_ingress();
+        end
+      join
+      check_reset_reads(info_word(KIND_LATE, late_tag, 3'(device)), "a capture racing a core reset");
+      restart_block(tag);
+      check_counters("after a capture racing a core reset");
+      check_info("after a capture racing a core reset");
+    end
+  endtask
+
+  task automatic test_error_info();
+    logic [7:0] base;
+    logic [7:0] tag;
+    int ordinal;
+    base = 8'(below(test_random, 256));
+    release_resets();
+    info_known = 1'b1;
+    check_info("reset value");
+    enable_block(base);
+    ready_mode = READY_HIGH;
+    gap_percent = 0;
+    ordinal = next_ordinal;
+    expect_heads(RANDOM_FILE, 0, 3, base, ordinal);
+    next_ordinal += 3;
+
+    info_kinds(base, ordinal);
+    info_pairs(base, ordinal);
+
+    // the rest of the three heads
+    queue_packet(RANDOM_FILE, 0, 0, base, ordinal);
+    queue_packet(RANDOM_FILE, 0, 7, base, ordinal);
+    send_packets_of(1, ordinal + 1, base + 8'd1);
+    for (int d = 0; d < devices; d++) if (d != 3) queue_packet(RANDOM_FILE, 2, d, base + 8'd2, ordinal + 2);
+    wait_heads_out();
+    wait_ingress_empty();
+    tag = base + 8'd3;
+
+    info_clear(tag);
+    info_clear_race(tag);
+    info_read_race(tag);
+    tag = tag + 8'd1;
+    info_fab_reset(tag);
+    info_core_reset(tag);
+    info_short_resets(tag);
+    info_capture_reset(tag);
+
+    // traffic after the resets
+    clear_counters();
+    send_late_copy(9, 2, tag - 8'd5);
+    send_heads(RANDOM_FILE, 10, 4, tag, 2);
+    finish_run();
+  endtask
+
   // WATCHDOG
   initial begin
     int limit_us;
@@ -1657,12 +2310,42 @@
     $finish;
   end
 
-  // MAIN
-  initial begin
-    int seed;
-    void'($value$plusargs("test=%s", test_name));
-    if ($value$plusargs("lanes=%d", lanes)) id_value = 32'h4152_0100 + 32'(lanes);
-    if ($value$plusargs("seed=%d", seed)) test_random = test_random ^ 64'(seed);
+  // CHAINED RUNS
+  // second test of a run, from both resets
+  task automatic restart_bench();
+    @(posedge clk_core);
+    next_rst_core_n = 1'b0;
+    @(posedge clk_fab);
+    next_rst_fab_n = 1'b0;
+    flush_ingress();
+    hold_before_beat = -1;
+    forbid_first = 1'b0;
+    forbid_beats = 1'b0;
+    forbid_out_valid = 1'b0;
+    blocked_left = 0;
+    blocked_skip = 0;
+    gap_percent = 0;
+    gap_longest = 4;
+    ready_mode = READY_HIGH;
+    ready_percent = 70;
+    beats_in = 0;
+    packets_in = 0;
+    heads_out = 0;
+    beats_out = 0;
+    first_cycles.delete();
+    last_cycles.delete();
+    started.delete();
+    next_ordinal = 0;
+    expected_dup = 0;
+    expected_range = 0;
+    expected_frame = 0;
+    expected_info = '0;
+    info_known = 1'b0;
+    ctrl_enable = 1'b0;
+    repeat (4) @(posedge clk_fab);
+  endtask
+
+  task automatic run_test();
     for (int i = 0; i < test_name.len(); i++) test_random = test_random * 31 + 64'(test_name[i]);
     if (test_random == 0) test_random = 1;
     load_vectors(test_name);
@@ -1679,11 +2362,30 @@
       "fab_reset": test_fab_reset();
       "ahb": test_ahb();
       "workload": test_workload();
+      "error_info": test_error_info();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $finish;
       end
     endcase
+  endtask
+
+  // MAIN
+  initial begin
+    int seed;
+    string second;
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_test));
+    if ($value$plusargs("lanes=%d", lanes)) id_value = 32'h4152_0200 + 32'(lanes);
+    if ($value$plusargs("seed=%d", seed)) test_random = test_random ^ 64'(seed);
+    run_test();
+    if (then_test != "") begin
+      second = then_test;
+      then_test = "";
+      restart_bench();
+      test_name = second;
+      run_test();
+    end
   end
 
 endmodule

diff -ru a/rtl/aru.sv b/rtl/aru.sv
--- a/rtl/aru.sv	2026-12-23 10:02:35.445999407 +0000
+++ b/rtl/aru.sv	2026-12-23 10:02:35.589301758 +0000
@@ -84,6 +84,9 @@
   logic        dup_event;
   logic        range_event;
   logic        frame_event;
+  logic [7:0]  event_slot;
+  logic [2:0]  event_device;
+  logic [13:0] fab_error_info;
   logic [7:0]  occupied;
   logic        waiting;
   logic        busy;
@@ -113,7 +116,8 @@
     .fab_busy          (fab_busy),
     .fab_dup_count     (fab_dup_count),
     .fab_range_count   (fab_range_count),
-    .fab_frame_count   (fab_frame_count)
+    .fab_frame_count   (fab_frame_count),
+    .fab_error_info    (fab_error_info)
   );
 
   aru_cdc u_cdc (
@@ -122,6 +126,8 @@
     .dup_event         (dup_event),
     .range_event       (range_event),
     .frame_event       (frame_event),
+    .event_slot        (event_slot),
+    .event_device      (event_device),
     .stat_occupied     (occupied),
     .stat_waiting      (waiting),
     .stat_busy         (busy),
@@ -139,7 +145,8 @@
     .fab_busy          (fab_busy),
     .fab_dup_count     (fab_dup_count),
     .fab_range_count   (fab_range_count),
-    .fab_frame_count   (fab_frame_count)
+    .fab_frame_count   (fab_frame_count),
+    .fab_error_info    (fab_error_info)
   );
 
   // INGRESS
@@ -156,6 +163,8 @@
   logic            duplicate_drop;
   logic            range_drop;
   logic            frame_error;
+  logic [7:0]      error_slot;
+  logic [2:0]      error_device;
   logic            packet_open;
   logic            ingress_busy;
   logic [7:0]      retire_tag;
@@ -194,6 +203,8 @@
     .duplicate_drop (duplicate_drop),
     .range_drop     (range_drop),
     .frame_error    (frame_error),
+    .error_slot     (error_slot),
+    .error_device   (error_device),
     .packet_open    (packet_open),
     .waiting        (waiting),
     .busy           (ingress_busy)
@@ -214,6 +225,8 @@
     .duplicate_drop (duplicate_drop),
     .range_drop     (range_drop),
     .frame_error    (frame_error),
+    .error_slot     (error_slot),
+    .error_device   (error_device),
     .slot_free      (slot_free),
     .merge_open     (merge_open),
     .retire_tag     (retire_tag),
@@ -223,7 +236,9 @@
     .occupied       (occupied),
     .dup_event      (dup_event),
     .range_event    (range_event),
-    .frame_event    (frame_event)
+    .frame_event    (frame_event),
+    .event_slot     (event_slot),
+    .event_device   (event_device)
   );
 
   // BANK SCHEDULER
diff -ru a/rtl/aru_ahb_regs.sv b/rtl/aru_ahb_regs.sv
--- a/rtl/aru_ahb_regs.sv	2026-12-23 10:02:35.446119412 +0000
+++ b/rtl/aru_ahb_regs.sv	2026-12-23 10:02:35.589081727 +0000
@@ -28,7 +28,8 @@
   input  logic        fab_busy,
   input  logic [15:0] fab_dup_count,
   input  logic [15:0] fab_range_count,
-  input  logic [15:0] fab_frame_count
+  input  logic [15:0] fab_frame_count,
+  input  logic [13:0] fab_error_info
 );
 
   // WORD ADDRESSES
@@ -39,8 +40,9 @@
   localparam logic [9:0] ADDRESS_RANGE_COUNT = 10'h004;
   localparam logic [9:0] ADDRESS_FRAME_COUNT = 10'h005;
   localparam logic [9:0] ADDRESS_ID = 10'h006;
+  localparam logic [9:0] ADDRESS_ERROR_INFO = 10'h007;
 
-  localparam logic [31:0] ID_VALUE = 32'h4152_0100 | 32'(LANES);
+  localparam logic [31:0] ID_VALUE = 32'h4152_0200 | 32'(LANES);  // revision 2
 
   // Zero wait states, always OKAY; hsize is not decoded, every access is a word
   assign ahb_hreadyout = 1'b1;
@@ -135,6 +137,11 @@
       ADDRESS_ID: begin
         read_value = ID_VALUE;
       end
+      ADDRESS_ERROR_INFO: begin
+        read_value[2:0] = fab_error_info[2:0];
+        read_value[15:8] = fab_error_info[10:3];
+        read_value[18:16] = fab_error_info[13:11];
+      end
       default: begin
         read_value = '0;
       end
diff -ru a/rtl/aru_cdc.sv b/rtl/aru_cdc.sv
--- a/rtl/aru_cdc.sv	2026-12-23 10:02:35.446207707 +0000
+++ b/rtl/aru_cdc.sv	2026-12-23 10:02:35.588932928 +0000
@@ -6,6 +6,8 @@
   input  logic        dup_event,
   input  logic        range_event,
   input  logic        frame_event,
+  input  logic [7:0]  event_slot,
+  input  logic [2:0]  event_device,
   input  logic [7:0]  stat_occupied,
   input  logic        stat_waiting,
   input  logic        stat_busy,
@@ -25,7 +27,8 @@
   output logic        fab_busy,
   output logic [15:0] fab_dup_count,
   output logic [15:0] fab_range_count,
-  output logic [15:0] fab_frame_count
+  output logic [15:0] fab_frame_count,
+  output logic [13:0] fab_error_info    // device, tag, kind, valid
 );
 
   localparam int COUNTERS = 3;
@@ -177,21 +180,48 @@
     end
   end
 
-  // CORE: STATUS SOURCES
-  logic [9:0] core_status_q;
+  // CORE: FIRST ERROR
+  // Kept in bits 23:10 of the status register, so it crosses through the status synchronizer
+  // under the same bound. It takes the counters' events and clear, so it is valid exactly
+  // while a count is not 0.
+  logic [23:0] core_status_q;
+  logic [13:0] core_info;
+  logic [13:0] core_info_next;
+  logic [1:0]  core_event_kind;
+
+  assign core_info = core_status_q[23:10];
+
+  always_comb begin
+    core_event_kind = 2'd3;
+    if (dup_event) begin
+      core_event_kind = 2'd1;
+    end else if (range_event) begin
+      core_event_kind = 2'd2;
+    end
+  end
+
+  always_comb begin
+    core_info_next = core_info;
+    if (core_clear) begin
+      core_info_next = '0;
+    end else if (!core_info[0] && core_event != '0) begin
+      core_info_next = {event_device, event_slot, core_event_kind, 1'b1};
+    end
+  end
 
+  // CORE: STATUS SOURCES
   always_ff @(posedge clk_core) begin
     if (core_rst) begin
       core_status_q <= '0;
     end else begin
-      core_status_q <= {stat_busy, stat_waiting, stat_occupied};
+      core_status_q <= {core_info_next, stat_busy, stat_waiting, stat_occupied};
     end
   end
 
   // FAB: RECEIVERS
   // The synchronizers into the fabric have no reset, so a fabric reset alone keeps
   // tracking the core's counters, status and acknowledge, and never sees a false idle.
-  logic [9:0]                fab_status;
+  logic [23:0]               fab_status;
   logic [COUNTERS-1:0][15:0] fab_gray;
   logic [COUNTERS-1:0][15:0] fab_count_q;
   logic                      fab_mask;
@@ -215,7 +245,7 @@
   );
 
   aru_sync #(
-    .WIDTH (10)
+    .WIDTH (24)
   ) u_status_sync (
     .clk (clk_fab),
     .rst (1'b0),
@@ -254,4 +284,26 @@
   assign fab_range_count = fab_mask ? 16'd0 : fab_count_q[1];
   assign fab_frame_count = fab_mask ? 16'd0 : fab_count_q[2];
 
+  // FAB: FIRST ERROR
+  // Its bits may arrive a cycle apart, so the fields pass one register and VALID two. A short
+  // core reset can end before the mask is seen, so both are also cleared while the core is in reset.
+  logic [12:0] fab_info_fields_q;
+  logic [1:0]  fab_info_valid_q;
+
+  always_ff @(posedge clk_fab) begin
+    if (fab_in_reset) begin
+      fab_info_fields_q <= '0;
+      fab_info_valid_q <= '0;
+    end else begin
+      fab_info_fields_q <= fab_status[23:11];
+      fab_info_valid_q <= {fab_info_valid_q[0], fab_status[10]};
+    end
+  end
+
+  assign fab_error_info = (fab_mask || !fab_info_valid_q[1]) ? 14'd0 : {fab_info_fields_q, 1'b1};
+
+  // CHECKS
+  assert property (@(posedge clk_core) disable iff (core_rst !== 1'b0) core_info[0] == (core_count_q != '0))
+    else $error("first-error register and counters disagree");
+
 endmodule
diff -ru a/rtl/aru_ingress.sv b/rtl/aru_ingress.sv
--- a/rtl/aru_ingress.sv	2026-12-23 10:02:35.446386522 +0000
+++ b/rtl/aru_ingress.sv	2026-12-23 10:02:35.588618540 +0000
@@ -37,6 +37,8 @@
   output logic                 duplicate_drop,
   output logic                 range_drop,
   output logic                 frame_error,
+  output logic [7:0]           error_slot,       // packet of a drop or framing error
+  output logic [2:0]           error_device,
   output logic                 packet_open,      // beat 0 written, beat 3 not yet
   output logic                 waiting,
   output logic                 busy
@@ -241,6 +243,12 @@
   assign duplicate_drop = held_valid && !held.discard && first_beat && in_window && duplicate;
   assign range_drop = held_valid && !held.discard && first_beat && behind;
 
+  // ERROR SIDEBAND
+  // A drop names the held beat 0 and a framing error the last beat 0 accepted. The choice
+  // follows the drop, never the framing error, so no path starts at in_first.
+  assign error_slot = (duplicate_drop || range_drop) ? held.slot : packet_slot;
+  assign error_device = (duplicate_drop || range_drop) ? held.device : packet_device;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       packet_write <= 1'b0;
diff -ru a/rtl/aru_scoreboard.sv b/rtl/aru_scoreboard.sv
--- a/rtl/aru_scoreboard.sv	2026-12-23 10:02:35.446625168 +0000
+++ b/rtl/aru_scoreboard.sv	2026-12-23 10:02:35.588799348 +0000
@@ -15,6 +15,8 @@
   input  logic        duplicate_drop,
   input  logic        range_drop,
   input  logic        frame_error,
+  input  logic [7:0]  error_slot,
+  input  logic [2:0]  error_device,
 
   // SCHEDULER
   input  logic        slot_free,
@@ -29,7 +31,9 @@
   // EVENTS
   output logic        dup_event,
   output logic        range_event,
-  output logic        frame_event
+  output logic        frame_event,
+  output logic [7:0]  event_slot,
+  output logic [2:0]  event_device
 );
 
   // SLOT STATUS
@@ -93,10 +97,14 @@
       dup_event <= 1'b0;
       range_event <= 1'b0;
       frame_event <= 1'b0;
+      event_slot <= '0;
+      event_device <= '0;
     end else begin
       dup_event <= duplicate_drop;
       range_event <= range_drop;
       frame_event <= frame_error;
+      event_slot <= error_slot;
+      event_device <= error_device;
     end
   end
 

--- a/model/aru_protocol.py	2026-12-23 12:29:57.748733336 +0000
+++ b/model/aru_protocol.py	2026-12-23 12:29:57.952782202 +0000
@@ -15,6 +15,17 @@
 BEAT_ELEMENTS = 32
 COUNTER_MAX = 0xFFFF
 
+# ERROR_INFO KINDS
+KIND_DUPLICATE = 1
+KIND_LATE = 2
+KIND_FRAMING = 3
+COUNTER_KINDS = {"dup_count": KIND_DUPLICATE, "range_count": KIND_LATE, "frame_count": KIND_FRAMING}
+
+
+def error_info_word(kind, tag, device):
+    """ERROR_INFO as read: VALID, KIND, TAG and DEVICE."""
+    return 1 | kind << 1 | (tag & 0xFF) << 8 | (device & 7) << 16
+
 
 class ReducerModel:
     """Ingress framing, window, scoreboard and retire order of the block.
@@ -22,6 +33,10 @@
     Complete oldest slots retire at once unless hold_retire is set, in which
     case they retire only on drain(). That stands in for the merge time, which
     decides whether a copy of a complete head counts as a duplicate or as late.
+
+    error_info holds the first error counted since the last clear or core
+    reset. Beats are judged in stream order, so of two errors that the block
+    counts in one cycle the older beat's comes first here too.
     """
 
     def __init__(self, hold_retire=False):
@@ -34,7 +49,7 @@
     # CONTROL
 
     def core_reset(self):
-        """Core reset: slots, ingress and counters cleared, enable low."""
+        """Core reset: slots, ingress, counters and ERROR_INFO cleared, enable low."""
         self.enable = False
         self.retire_tag = 0
         self.arrived = [[False] * aru_model.DEVICES for _ in range(SLOTS)]
@@ -42,13 +57,15 @@
         self.dup_count = 0
         self.range_count = 0
         self.frame_count = 0
+        self.error_info = 0
         self.due = 0
         self.discarding = True
         self.current = None
         self.held = None
+        self.packet = None
 
     def fab_reset(self):
-        """Fab reset: enable and BASE_TAG return to reset, core state kept."""
+        """Fab reset: enable and BASE_TAG return to reset, core state and ERROR_INFO kept."""
         self.base_tag = 0
         self.enable = False
         self._advance()
@@ -67,6 +84,7 @@
         self.dup_count = 0
         self.range_count = 0
         self.frame_count = 0
+        self.error_info = 0
 
     def drain(self, count=None):
         """Retire up to count complete oldest slots (all when None)."""
@@ -135,7 +153,8 @@
         first = beat[0]
         if first:
             if self.due != 0:
-                self._count("frame_count")
+                self._count("frame_count", *self.packet)
+            self.packet = beat[1:3]
             self.discarding = False
             self.current = None
             self.due = 0
@@ -144,7 +163,7 @@
         elif self.due == 0:
             if not self.discarding:
                 self.discarding = True
-                self._count("frame_count")
+                self._count("frame_count", *self.packet)
         else:
             self._continue(beat[5])
 
@@ -157,9 +176,9 @@
         self.due = 1
         self.current = None
         if distance >= AHEAD_LIMIT:
-            self._count("range_count")
+            self._count("range_count", tag, device)
         elif self.arrived[tag % SLOTS][device]:
-            self._count("dup_count")
+            self._count("dup_count", tag, device)
         else:
             self.current = [tag % SLOTS, device, max_bits, sum_bits, list(elements)]
         return True
@@ -181,8 +200,11 @@
             while self._oldest_complete():
                 self._merge_oldest()
 
-    def _count(self, name):
+    def _count(self, name, tag, device):
+        """Count an error against the packet of tag and device; the first one is kept."""
         setattr(self, name, min(COUNTER_MAX, getattr(self, name) + 1))
+        if not self.error_info & 1:
+            self.error_info = error_info_word(COUNTER_KINDS[name], tag, device)
 
     # RETIRE
 
--- a/model/test_aru_model.py	2026-12-23 12:29:57.748793322 +0000
+++ b/model/test_aru_model.py	2026-12-23 12:31:44.443851193 +0000
@@ -8,7 +8,7 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import aru_model as model
-from aru_protocol import ReducerModel
+from aru_protocol import KIND_DUPLICATE, KIND_FRAMING, KIND_LATE, ReducerModel, error_info_word
 
 NEG_INF = 0xFF800000
 POS_INF = 0x7F800000
@@ -622,9 +622,160 @@
     assert reducer.pop_heads() == [(9,) + model.merge_head(packets)]
 
 
+# ERROR_INFO
+
+def empty_packet(device):
+    return (device, 0, 0, [0] * 128)
+
+
+def stray(reducer, tag=0x5A, device=6):
+    # a beat 0 without in_first; its own sideband names another packet
+    reducer.send_beat(False, tag, device)
+
+
+def test_error_info_word():
+    assert error_info_word(KIND_DUPLICATE, 0x42, 0) == 0x00004203
+    assert error_info_word(KIND_LATE, 0xFF, 7) == 0x0007FF05
+    assert error_info_word(KIND_FRAMING, 0x01, 5) == 0x00050107
+
+
+def test_error_info_kinds():
+    reducer = started(10)
+    assert reducer.error_info == 0
+    send(reducer, 7, empty_packet(5))
+    assert reducer.error_info == error_info_word(KIND_LATE, 7, 5)
+
+    reducer.clear_counters()
+    assert reducer.error_info == 0
+    send(reducer, 10, empty_packet(2))
+    send(reducer, 10, empty_packet(2))
+    assert reducer.error_info == error_info_word(KIND_DUPLICATE, 10, 2)
+
+    reducer.clear_counters()
+    send(reducer, 11, empty_packet(3))
+    stray(reducer)
+    assert reducer.error_info == error_info_word(KIND_FRAMING, 11, 3)
+
+
+def test_error_info_first_only():
+    reducer = started(20)
+    send(reducer, 0xA0, empty_packet(4))
+    first = reducer.error_info
+    assert first == error_info_word(KIND_LATE, 0xA0, 4)
+    send(reducer, 20, empty_packet(1))
+    send(reducer, 20, empty_packet(1))
+    stray(reducer)
+    reducer.send_beat(True, 21, 0)
+    reducer.send_beat(True, 21, 1)
+    assert (reducer.dup_count, reducer.range_count, reducer.frame_count) == (1, 1, 2)
+    assert reducer.error_info == first
+
+
+def test_error_info_framing_packet():
+    # an early beat 0: the packet it cuts short, not its own
+    reducer = started(30)
+    reducer.send_beat(True, 31, 6)
+    reducer.send_beat(False)
+    send(reducer, 32, empty_packet(3))
+    assert reducer.error_info == error_info_word(KIND_FRAMING, 31, 6)
+
+    # a stray beat after a dropped packet, counted after a clear
+    reducer.clear_counters()
+    send(reducer, 0xB0, empty_packet(7))
+    reducer.clear_counters()
+    stray(reducer)
+    assert reducer.frame_count == 1
+    assert reducer.error_info == error_info_word(KIND_FRAMING, 0xB0, 7)
+
+    # an early beat 0 after a beat 0 that waits ahead of the window
+    reducer = started(40, hold_retire=True)
+    for device in range(8):
+        send(reducer, 40, empty_packet(device))
+    reducer.send_beat(True, 48, 2)
+    reducer.send_beat(True, 43, 6)
+    assert reducer.waiting and reducer.frame_count == 0
+    reducer.drain()
+    assert reducer.frame_count == 1
+    assert reducer.error_info == error_info_word(KIND_FRAMING, 48, 2)
+
+
+def test_error_info_older_beat_first():
+    # a duplicate beat 0 and the early beat 0 behind it, which the block counts in one cycle
+    reducer = started(50)
+    send(reducer, 50, empty_packet(1))
+    reducer.send_beat(True, 50, 1)
+    send(reducer, 50, empty_packet(4))
+    assert (reducer.dup_count, reducer.frame_count) == (1, 1)
+    assert reducer.error_info == error_info_word(KIND_DUPLICATE, 50, 1)
+
+    # a framing error, then the early beat 0 itself a late copy
+    reducer.clear_counters()
+    reducer.send_beat(True, 51, 0)
+    reducer.send_beat(False)
+    send(reducer, 41, empty_packet(3))
+    assert (reducer.range_count, reducer.frame_count) == (1, 1)
+    assert reducer.error_info == error_info_word(KIND_FRAMING, 51, 0)
+
+
+def test_error_info_clear_and_resets():
+    reducer = started(60)
+    send(reducer, 59, empty_packet(2))
+    kept = error_info_word(KIND_LATE, 59, 2)
+    reducer.fab_reset()
+    assert reducer.error_info == kept and reducer.range_count == 1
+    reducer.set_base_tag(60)
+    reducer.set_enable(True)
+    reducer.clear_counters()
+    assert reducer.error_info == 0
+    send(reducer, 58, empty_packet(3))
+    assert reducer.error_info == error_info_word(KIND_LATE, 58, 3)
+    reducer.core_reset()
+    assert reducer.error_info == 0 and reducer.range_count == 0
+    reducer.set_base_tag(60)
+    reducer.set_enable(True)
+    stray(reducer)
+    assert reducer.error_info == 0 and reducer.frame_count == 0
+
+
+def test_error_info_valid_follows_counters():
+    rng = random.Random(23)
+    reducer = started(0, hold_retire=True)
+    first = None
+    for step in range(4000):
+        choice = rng.random()
+        if choice < 0.01:
+            reducer.clear_counters()
+            first = None
+        elif choice < 0.015:
+            reducer.core_reset()
+            reducer.set_base_tag(rng.randrange(256))
+            reducer.set_enable(True)
+            first = None
+        elif choice < 0.05:
+            reducer.drain(1)
+        else:
+            counts = (reducer.dup_count, reducer.range_count, reducer.frame_count)
+            tag = (reducer.retire_tag + rng.choice([-3, -1, 0, 1, 2, 7, 9, 130])) & 0xFF
+            reducer.send_beat(rng.random() < 0.4, tag, rng.randrange(8))
+            if first is None and (reducer.dup_count, reducer.range_count, reducer.frame_count) != counts:
+                first = reducer.error_info
+        if reducer.stalled:
+            reducer.drain()
+            if reducer.stalled:
+                reducer.core_reset()
+                reducer.set_enable(True)
+                first = None
+        valid = reducer.error_info & 1
+        assert valid == (reducer.dup_count + reducer.range_count + reducer.frame_count > 0), step
+        assert reducer.error_info == (first or 0), step
+
+
 # STORED VECTORS
 
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
+if not os.path.isdir(CASES):
+    # the patched copy of release 1.3 runs from the project's root, without the vectors beside it
+    CASES = os.path.join("tests", "cases")
 
 
 def check_vector_file(name):

diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -292,6 +292,65 @@
     return (request, header) == (wanted_request, wanted_header), "request %X header %X" % (request, header)
 
 
+def enabled_block(credits=4):
+    block = model.TpcModel()
+    block.scheduler.enable = True
+    for _ in range(credits):
+        block.edge(credit=True)
+    return block
+
+
+def check_completed_at_last_beat():
+    block = enabled_block()
+    block.edge(post=post(0, slot=1))
+    block.edge(post=post(1, slot=2))
+    block.edge()
+    counts = []
+    for row in range(model.ROWS_PER_PUT + 4):
+        block.edge(beat=0)
+        if row in (30, 31, 35):
+            counts.append(block.scheduler.drain_reads())
+    # the first put completes with its 32nd beat, and the second is still in flight
+    wanted = [(0, 2, 2), (1, 2, 1), (1, 2, 1)]
+    return counts == wanted, "COMPLETED, FIRED and in flight %s, expected %s" % (counts, wanted)
+
+
+def check_completed_after_reset():
+    block = enabled_block()
+    block.edge(post=post(3, slot=4))
+    block.edge()
+    for _ in range(model.ROWS_PER_PUT):
+        block.edge(beat=0)
+    block.edge(post=post(3, slot=4))
+    block.edge()
+    for _ in range(model.ROWS_PER_PUT // 2):
+        block.edge(beat=0)
+    before = block.scheduler.drain_reads()
+    block.core_reset()
+    cleared = block.scheduler.drain_reads()
+    block.scheduler.enable = True
+    block.edge(credit=True)
+    block.edge(post=post(5, slot=4))
+    block.edge()
+    for _ in range(model.ROWS_PER_PUT):
+        block.edge(beat=0)
+    after = block.scheduler.drain_reads()
+    # the put cut by the reset is never counted, and the next one counts from zero
+    good = before == (1, 2, 1) and cleared == (0, 0, 0) and after == (1, 1, 0)
+    return good, "before the reset %s, after it %s, after one more put %s" % (before, cleared, after)
+
+
+def check_completed_wraps():
+    scheduler = armed_scheduler()
+    scheduler.completed = model.COUNT_MASK
+    scheduler.fired = 1
+    in_flight = scheduler.drain_reads()[2]
+    scheduler.complete()
+    wrapped = scheduler.read(model.REG_COMPLETED)
+    # FIRED wrapped two puts ago, so two are in flight across the wrap
+    return (in_flight, wrapped) == (2, 0), "in flight %d, COMPLETED after one more %d" % (in_flight, wrapped)
+
+
 def check_residual_carry():
     lane = model.Lane()
     rows = [[0x3FE8] * 8 for _ in range(model.ROWS_PER_PUT)]
@@ -325,6 +384,9 @@
     check_zero_flag_at_first_beat,
     check_slot_clear_wins,
     check_words,
+    check_completed_at_last_beat,
+    check_completed_after_reset,
+    check_completed_wraps,
 ]
 
 
diff -ruN a/model/tpc_model.py b/model/tpc_model.py
--- a/model/tpc_model.py
+++ b/model/tpc_model.py
@@ -20,6 +20,10 @@
 QUEUE_DEPTH = 18
 CREDIT_MAX = 64
 COUNTER_MAX = (1 << 32) - 1
+COUNT_MASK = (1 << 32) - 1          # FIRED and COMPLETED wrap at 2^32
+
+REG_FIRED = 0x018
+REG_COMPLETED = 0x01C
 
 
 class Overflow(Exception):
@@ -367,6 +371,7 @@
         self.enable = False
         self.last_fired = DESCRIPTORS - 1
         self.fired = 0
+        self.completed = 0
         self.beats_dispatched = 0
 
     def eligible(self, index):
@@ -407,7 +412,7 @@
             self.credits -= 1
             self.queue.append(fired)
             self.last_fired = choice
-            self.fired = (self.fired + 1) & 0xFFFFFFFF
+            self.fired = (self.fired + 1) & COUNT_MASK
 
         # post, then event
         if post is not None:
@@ -442,6 +447,27 @@
             self.beats_dispatched = 0
         return fired, started
 
+    def complete(self):
+        """A put has left the east port and written its last residuals."""
+        self.completed = (self.completed + 1) & COUNT_MASK
+
+    def read(self, offset):
+        """Word of a count register, FIRED or COMPLETED."""
+        if offset == REG_FIRED:
+            return self.fired
+        if offset == REG_COMPLETED:
+            return self.completed
+        raise KeyError("no count register at %03X" % offset)
+
+    def drain_reads(self):
+        """COMPLETED, then FIRED, and the puts in flight between them, as software reads them to drain the block.
+
+        In this order FIRED minus COMPLETED never wraps, since COMPLETED never runs ahead of FIRED.
+        """
+        completed = self.read(REG_COMPLETED)
+        fired = self.read(REG_FIRED)
+        return completed, fired, (fired - completed) & COUNT_MASK
+
 
 # WHOLE BLOCK
 
@@ -473,6 +499,8 @@
         group = row // ROWS_PER_GROUP
         beats = self.transport_group(head, group, self.group_rows)
         self.group_rows = []
+        if beats[-1]["eop"]:
+            self.scheduler.complete()
         return fired, beats
 
     def transport_group(self, put, group, beats):

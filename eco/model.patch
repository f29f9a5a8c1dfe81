diff -ruN a/model/tsu_model.py b/model/tsu_model.py
--- a/model/tsu_model.py
+++ b/model/tsu_model.py
@@ -8,6 +8,8 @@
 QUEUE_IDS = 32
 QUEUE_DEPTH = 34
 RING_ENTRIES = 256
+DROP_COUNT_MAX = 63
+ID_VALUE = 0x5453_0002
 
 RESET_STEP_NS = 1
 RESET_STEP_FRAC = 0x2D2D2D2D
@@ -279,10 +281,25 @@
 
 # COMPLETION RING
 
+def drop_status(count):
+    """Status byte: [7] some completion dropped, [6] 0, [5:0] the saturated drop count."""
+    count = min(count, DROP_COUNT_MAX)
+    return (0x80 if count else 0) | count
+
+
+def fills_drop_count(id_value):
+    """True for a part whose completions carry the drop count in status[5:0]."""
+    return (id_value >> 16) == 0x5453 and (id_value & 0xFFFF) >= 2
+
+
 class CompletionRing:
     def __init__(self):
+        self.reset()
+
+    def reset(self):
+        """Core reset: the ring empties and the count clears, and what was lost is not counted."""
         self.entries = []
-        self.dropped_since_write = False
+        self.drop_count = 0
         self.drops = 0
 
     def write(self, stamp, tag):
@@ -290,11 +307,11 @@
         queue = (tag >> 16) & 0x1F
         handle = tag & 0xFFFF
         if len(self.entries) >= RING_ENTRIES:
-            self.dropped_since_write = True
+            self.drop_count = min(self.drop_count + 1, DROP_COUNT_MAX)
             self.drops += 1
             return False
-        status = 0x80 if self.dropped_since_write else 0
-        self.dropped_since_write = False
+        status = drop_status(self.drop_count)
+        self.drop_count = 0
         self.entries.append(completion_word(stamp, handle, queue, flags, status))
         return True
 
@@ -531,11 +548,44 @@
     check("ring holds 256", len(ring.entries) == 256 and ring.drops == 2)
     ring.read()
     ring.write(Time(0, 999, 0), 999)
-    check("status 7 after drop", ring.entries[-1] & 0xFF == 0x80)
+    check("status after two drops", ring.entries[-1] & 0xFF == 0x82)
     ring.read()
     ring.write(Time(0, 1000, 0), 1000)
     check("status clear next", ring.entries[-1] & 0xFF == 0)
 
+    for dropped in (1, 62, 63, 64, 100):
+        for index in range(dropped):
+            check(f"drop {index} of {dropped}", not ring.write(Time(0, index, 0), index))
+        ring.read()
+        ring.write(Time(0, 2000, 0), 2000)
+        expected = 0x80 | min(dropped, 63)
+        check(f"status after {dropped} drops", ring.entries[-1] & 0xFF == expected)
+        check(f"status 6 clear after {dropped} drops", not ring.entries[-1] & 0x40)
+    check("drop status of none", drop_status(0) == 0)
+
+    ring = CompletionRing()
+    ring.write(Time(0, 1, 0), 1)
+    check("first write after reset", ring.entries[-1] & 0xFF == 0)
+    for index in range(RING_ENTRIES + 5):
+        ring.write(Time(0, index, 0), index)
+    ring.reset()
+    ring.write(Time(0, 2, 0), 2)
+    check("reset clears the count", ring.entries[-1] & 0xFF == 0 and len(ring.entries) == 1)
+
+    ring = CompletionRing()
+    for index in range(RING_ENTRIES + 3):
+        ring.write(Time(0, index, 0), index)
+    statuses = []
+    for index in range(6):
+        ring.read()
+        ring.write(Time(0, index, 0), index)
+        ring.write(Time(0, index, 0), index)
+        statuses.append(ring.entries[-1] & 0xFF)
+    check("drops between writes while draining", statuses == [0x83, 0x81, 0x81, 0x81, 0x81, 0x81])
+
+    check("ID of this release", ID_VALUE == 0x5453_0002 and fills_drop_count(ID_VALUE))
+    check("release 1.1 leaves the count out", not fills_drop_count(0x5453_0001))
+
     counter = DropCounter()
     for _ in range(70000):
         counter.cycle(1, 0)

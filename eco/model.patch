diff -ruN orig/model/check.py new/model/check.py
--- orig/model/check.py
+++ new/model/check.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 """Cross-check of the bit-exact decoder model against the textbook decoder,
-plus the frame, scrambler and counter structure models.
+plus the frame, scrambler and counter structure models and the register
+ring's defaults and counters.
 
 usage: python3 model/check.py [--corrupt-forney]
 
@@ -16,6 +17,7 @@
 import cases
 import decoder
 import frame
+import ring
 import rs
 import textbook
 from gf import EXP, LOG, ORDER
@@ -141,6 +143,30 @@
         fail("threshold 0", "erasures with the threshold at 0")
 
 
+# Register ring
+
+def check_ring():
+    defaults = {"erase_threshold": 1, "enter_count": 2, "miss_limit": 2, "uncorr_limit": 8}
+    word = ring.default_thresholds()
+    if word != 0x2089 or any(ring.field(word, name) != value for name, value in defaults.items()):
+        fail("ring", f"default thresholds {word:04x}, expected 2089")
+
+    # sync_losses and sfc_mismatches stop at 255
+    for name in ("sync_losses", "sfc_mismatches"):
+        steps = [ring.count(name, 254), ring.count(name, 255), ring.count(name, 0, 300)]
+        if steps != [255, 255, 255]:
+            fail("ring", f"{name} after 254, 255 and 300 events: {steps}")
+
+    # the others wrap, the byte count by up to four a cycle
+    for name, value, events, expected in (("codewords", 0xFFFFFF, 1, 0),
+                                          ("uncorrectable", 0xFFFF, 1, 0),
+                                          ("corrected_bytes", 0xFFFFFE, 4, 2),
+                                          ("codewords", 0x1234, 1, 0x1235)):
+        if ring.count(name, value, events) != expected:
+            fail("ring", f"{name} from {value:x} with {events} events: {ring.count(name, value, events):x}, "
+                 f"expected {expected:x}")
+
+
 # Decoder cross-checks
 
 def random_cases(count):
@@ -293,6 +319,7 @@
 
     started = time.time()
     check_units()
+    check_ring()
     tallies = [random_cases(3000), dr3_cases(25), boundary_cases(8), beyond_cases(4)]
     dr6()
     check_frame()
diff -ruN orig/model/ring.py new/model/ring.py
--- orig/model/ring.py
+++ new/model/ring.py
@@ -0,0 +1,40 @@
+"""Register ring segment: threshold defaults and counter rules."""
+
+# threshold fields: low bit, width, value after a ring reset
+THRESHOLDS = {
+    "erase_threshold": (0, 2, 1),
+    "enter_count": (2, 4, 2),
+    "miss_limit": (6, 4, 2),
+    "uncorr_limit": (10, 6, 8),
+}
+
+# counter fields: low bit, width, whether the count stops at its top value
+COUNTERS = {
+    "codewords": (16, 24, False),
+    "uncorrectable": (40, 16, False),
+    "corrected_bytes": (56, 24, False),
+    "sync_losses": (80, 8, True),
+    "sfc_mismatches": (88, 8, True),
+}
+
+
+def default_thresholds():
+    """Bits 15 to 0 of the segment after a ring reset."""
+    word = 0
+    for low, _, value in THRESHOLDS.values():
+        word |= value << low
+    return word
+
+
+def field(segment, name):
+    low, width, _ = {**THRESHOLDS, **COUNTERS}[name]
+    return segment >> low & ((1 << width) - 1)
+
+
+def count(name, value, events=1):
+    """A counter after a number of events."""
+    _, width, saturating = COUNTERS[name]
+    top = (1 << width) - 1
+    if saturating:
+        return min(value + events, top)
+    return (value + events) & top

--- a/model/frame.py
+++ b/model/frame.py
@@ -49,6 +49,37 @@
     return structure >> (CHECK_BITS + 1)
 
 
+class CounterCheck:
+    """sfc_mismatch pulses in PRESYNC and SYNC. The local counter is loaded at
+    the lock and steps at every frame start. A frame whose structure passes
+    its check pulses when its counter differs from the local one and the
+    checked frame before it matched, or when it is the first checked frame
+    since the lock. A frame that fails its check leaves the run as it stands."""
+
+    def __init__(self):
+        self.local = None
+        self.differed = False
+
+    def lock(self, structure):
+        self.local = structure_count(structure)
+        self.differed = False
+
+    def frame(self, structure):
+        """One frame start at which delineation stays. Returns the pulse, 0 or 1."""
+        self.local = (self.local + 1) & COUNTER_MASK
+        if not structure_ok(structure):
+            return 0
+        differs = structure_count(structure) != self.local
+        pulse = differs and not self.differed
+        self.differed = differs
+        return int(pulse)
+
+    def hunt(self):
+        """A return to HUNT or a core reset forgets the last checked frame."""
+        self.local = None
+        self.differed = False
+
+
 # Scrambler x^58 + x^39 + 1
 
 def scrambler_preset(count):
--- a/model/check.py
+++ b/model/check.py
@@ -1,12 +1,14 @@
 #!/usr/bin/env python3
 """Cross-check of the bit-exact decoder model against the textbook decoder,
-plus the frame, scrambler and counter structure models and the register
-ring's defaults and counters.
+plus the frame, scrambler and counter structure models, the superframe
+counter runs and the register ring's defaults and counters.
 
-usage: python3 model/check.py [--corrupt-forney]
+usage: python3 model/check.py [--corrupt-forney] [--count-frames]
 
 --corrupt-forney flips one bit of the first error value that the bit-exact
 model computes, to show that the check fails on a bad model.
+--count-frames counts every differing frame, as release 1.3 did, to show
+that the counter run cases fail.
 """
 
 import argparse
@@ -300,12 +302,65 @@
         fail("frame", f"16 line errors in codeword 5 not corrected, status {result.status:03x}")
 
 
+# Superframe counter runs, frame by frame after a lock: M matches the local
+# count, D differs from it, B fails its check, H is a return to HUNT and a
+# new lock. These are the front end's unit bench cases.
+COUNTER_CASES = (
+    ("isolated", "DM", "10"),
+    ("run of three", "DDDM", "1000"),
+    ("two runs", "DMDDM", "10100"),
+    ("across a failed check", "DBDM", "1000"),
+    ("across HUNT", "DDHD", "101"),
+)
+
+
+def counter_pulses(kinds, lock):
+    check = frame.CounterCheck()
+    check.lock(frame.counter_structure(lock))
+    step = 0
+    pulses = ""
+    for kind in kinds:
+        if kind == "H":
+            check.hunt()
+            lock += step + 1000
+            check.lock(frame.counter_structure(lock))
+            step = 0
+            continue
+        step += 1
+        structure = frame.counter_structure(lock + step + (5 if kind == "D" else 0))
+        if kind == "B":
+            structure ^= 1 << 20
+        pulses += str(check.frame(structure))
+    return pulses
+
+
+def check_counter_runs():
+    rng = random.Random(SEED + 6)
+    # the second lock makes the local count wrap at the first frame
+    for lock in (rng.getrandbits(frame.COUNTER_BITS), frame.COUNTER_MASK):
+        for name, kinds, expected in COUNTER_CASES:
+            pulses = counter_pulses(kinds, lock)
+            if pulses != expected:
+                fail("counter runs", f"{name} from {lock:x}: pulses {pulses}, expected {expected}")
+
+
 def main():
-    parser = argparse.ArgumentParser(usage="python3 model/check.py [--corrupt-forney]")
+    parser = argparse.ArgumentParser(usage="python3 model/check.py [--corrupt-forney] [--count-frames]")
     parser.add_argument("--corrupt-forney", action="store_true",
                         help="flip one bit of the first error value of the bit-exact model")
+    parser.add_argument("--count-frames", action="store_true",
+                        help="count every differing frame instead of every run")
     arguments = parser.parse_args()
 
+    if arguments.count_frames:
+        counted_frame = frame.CounterCheck.frame
+
+        def every_frame(check, structure):
+            check.differed = False
+            return counted_frame(check, structure)
+
+        frame.CounterCheck.frame = every_frame
+
     if arguments.corrupt_forney:
         original = decoder.error_value
         calls = []
@@ -323,6 +378,7 @@
     tallies = [random_cases(3000), dr3_cases(25), boundary_cases(8), beyond_cases(4)]
     dr6()
     check_frame()
+    check_counter_runs()
 
     print()
     print(f"{'set':28} {'cases':>6} {'within':>7} {'>16 cand':>9} {'corrected':>10} "

--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -228,9 +228,8 @@
 
 In PRESYNC and SYNC the descrambler is preset at each frame from the local
 superframe counter, which increments at every PSBd. The counter read from the
-line is used only in HUNT. A frame whose structure passes its check but holds
-another value counts in ``sfc_mismatches``. A single bit error in the PSBd
-therefore costs no codeword.
+line is used only in HUNT, so a single bit error in the PSBd costs no
+codeword.
 
 A codeword whose burst has removed all its words is always finished and
 output, so a return to HUNT never cuts a codeword at the output. A codeword
@@ -240,6 +239,56 @@
 ``sync_losses``, whatever its cause (misses, uncorrectable codewords, a burst
 that ran dry or a word reset).
 
+Superframe counter departures
+-----------------------------
+
+``sfc_mismatches`` counts departures of the line's superframe counter from
+the local one. A checked frame is a frame in PRESYNC or SYNC whose counter
+structure passes its check and at which delineation does not leave. A
+checked frame counts when its counter differs from the local count and the
+checked frame before it matched, or when it is the first checked frame since
+delineation last entered PRESYNC. A run of differing checked frames
+therefore counts once. A frame whose structure fails its check neither
+starts nor ends a run, and a return to HUNT or a core reset forgets the last
+checked frame. The register ``sfc_run`` in ``frame_sync`` holds whether the
+last checked frame differed, and it is cleared in reset and outside PRESYNC
+and SYNC.
+
+Release 1.3 counted every differing checked frame, so a departure that
+lasted counted once a frame (every 125 us), while software wants the number
+of departures. In the examples below the frames after a lock are written M
+(counter matches the local count), D (differs) and B (structure fails its
+check).
+
+.. list-table::
+   :header-rows: 1
+
+   * - Frames after a lock
+     - Count
+     - Release 1.3
+   * - D M
+     - 1
+     - 1
+   * - D D D M
+     - 1
+     - 3
+   * - D M D D M
+     - 2
+     - 3
+   * - D B D M
+     - 1
+     - 2
+   * - D D, return to HUNT, new lock, D
+     - 2
+     - 3
+
+The descrambler is preset from the local count, so a real departure of the
+line's counter also breaks the descrambling. With the uncorrectable rule on,
+SYNC then ends within ``uncorr_limit`` codewords of that frame, and the next
+lock takes the line's count. Runs longer than one frame therefore come only
+from a structure whose counter differs while the payload still decodes, or
+from a block run with ``uncorr_limit`` at 0.
+
 Input FIFO and read bursts
 ==========================
 
@@ -579,9 +628,13 @@
 ``sync_losses`` and ``sfc_mismatches`` stop at 255. The top-level testbench
 takes ``sync_losses`` past 255 through repeated word resets from SYNC. The
 saturation of ``sfc_mismatches`` is tested in the back end's unit bench
-only, which drives the register ring directly, because the count rises at
-most once a frame. Reaching 255 takes 255 frames, about 27 M core cycles,
-far beyond the top-level bench's time.
+only, which drives the register ring directly. Two counted departures need a
+matching checked frame or a new lock between them, so reaching 255 takes at
+least 509 frames, about 54 M core cycles, far beyond the time of any bench.
+No bench counts 255 runs through, at the top level or in a unit. The front
+end's unit bench checks the run rule frame by frame on the examples of the
+delineation section, and the top-level bench's workload run holds a run of
+two differing frames, which counts once.
 
 Test
 ====
@@ -879,11 +932,26 @@
 Releases
 ========
 
-This specification describes release 1.3, a new layout from RTL that later
-changes start from as ECOs. Its function is release 1.2's. Release 1.1
-reset ``erase_threshold`` to 0, so erasures were off until the ring was
-written, and let ``sync_losses`` and ``sfc_mismatches`` wrap. Release 1.2
-changed those three rules by an ECO on the routed release 1.1 block, and
-release 1.3 carries them in the RTL. Release 1.3 adds the spare cells and
-the port buffers at their pins and moves the ring pins; no port, flop,
-clock, crossing or segment bit differs from release 1.2.
+Release 1.4
+-----------
+
+This specification describes release 1.4, a metal-only ECO on the routed
+release 1.3 block. Its one change of function is the rule of
+``sfc_mismatches``, which counts each run of differing checked frames once
+where release 1.3 counted every such frame. The change adds the register
+``sfc_run`` and a few gates in ``frame_sync``, all taken from the spare cells
+of release 1.3. No port, clock, crossing or segment bit is added. The
+release 1.3 RTL stays as the base, and the change stands as patches to a
+copy of it.
+
+Release 1.3
+-----------
+
+Release 1.3 is a new layout from RTL that later changes start from as ECOs.
+Its function is release 1.2's. Release 1.1 reset ``erase_threshold`` to 0,
+so erasures were off until the ring was written, and let ``sync_losses`` and
+``sfc_mismatches`` wrap. Release 1.2 changed those three rules by an ECO on
+the routed release 1.1 block, and release 1.3 carries them in the RTL.
+Release 1.3 adds the spare cells and the port buffers at their pins and
+moves the ring pins; no port, flop, clock, crossing or segment bit differs
+from release 1.2.
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -303,7 +303,7 @@
      - ``sfc_mismatches``
      - read
      - 0
-     - frames whose superframe counter passed its check but differed from the local count
+     - runs of checked frames whose superframe counter differed from the local count
 
 With the default ``erase_threshold`` of 1, a byte marked 0 is an erasure
 candidate from power-up or a ring reset on, so codewords are decoded with
@@ -315,6 +315,11 @@
 a wrap would show 256 events as none, while software takes the differences
 of the other three between reads.
 
+The specification's section on superframe counter departures defines a
+checked frame and a run, with examples. A frame whose structure fails its
+check neither starts nor ends a run, and a return to HUNT or a core reset
+ends it.
+
 The counters count in the core and are copied to the ring domain after
 every event that changes them (a codeword status, a sync loss, a counter
 mismatch), so a capture shows them as they were about 50 ns earlier. A core
@@ -339,9 +344,12 @@
 40 ns after ``rst_ring_n`` falls, and they stay there until the next update
 reaches the core.
 
-This describes release 1.3, which is the same at the ports and registers
-as release 1.2. Release 1.1 reset ``erase_threshold`` to 0 and let
-``sync_losses`` and ``sfc_mismatches`` wrap, and is otherwise the same.
+This describes release 1.4. Release 1.3 counted every checked frame whose
+counter differed in ``sfc_mismatches``, so three such frames in a row count
+one in release 1.4 and counted three in release 1.3. The two are otherwise
+the same at the ports and registers, and release 1.3 is the same as release
+1.2. Release 1.1 reset ``erase_threshold`` to 0 and let ``sync_losses`` and
+``sfc_mismatches`` wrap, and is otherwise the same.
 
 Where requests meet
 ===================

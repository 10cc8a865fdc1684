--- a/tests/unit/front_tb.sv
+++ b/tests/unit/front_tb.sv
@@ -434,6 +434,94 @@
     gap_before[line_data.size()] = gap;
   endtask
 
+  // Superframe counter runs. The planned frames follow a lock, and the
+  // counter of each matches the local count (M), differs from it (D) or sits
+  // in a structure that fails its check (B). A case gives the sfc_mismatch
+  // pulse expected at each of its frames.
+  typedef struct {
+    string name;
+    byte   kind;
+    bit    pulse;
+    int    psbd_raw;
+  } sfc_frame_t;
+
+  sfc_frame_t sfc_plan[$];
+  sfc_frame_t sfc_frames[$];
+  string      sfc_cases[$];
+
+  function automatic void plan_sfc_case(input string name, input string kinds, input string pulses);
+    sfc_frame_t frame;
+    bit         known;
+    known = 1'b0;
+    foreach (sfc_cases[c]) begin
+      known |= (sfc_cases[c] == name);
+    end
+    if (!known) begin
+      sfc_cases.push_back(name);
+    end
+    for (int i = 0; i < kinds.len(); i++) begin
+      frame.name     = name;
+      frame.kind     = kinds[i];
+      frame.pulse    = (pulses[i] == "1");
+      frame.psbd_raw = -1;
+      sfc_plan.push_back(frame);
+    end
+  endfunction
+
+  // A lock, then the planned frames. The line stops inside codeword 5 of the
+  // last one, which sends delineation back to HUNT.
+  task automatic build_sfc_phase(input int offset, input int phase_id);
+    int          base;
+    int          frame_start;
+    bit          last;
+    logic [50:0] sfc;
+    logic [63:0] structure;
+    sfc  = 51'h5_0000_0000_0000 + 51'(phase_id * 1000);
+    base = line_data.size() + 20;
+
+    for (int f = 0; f <= sfc_plan.size(); f++) begin
+      frame_start = aligned_words.size();
+      last        = (f == sfc_plan.size());
+      structure   = sfc_structure(sfc + 51'(f));
+      if (f > 0) begin
+        if (sfc_plan[f - 1].kind == "D") begin
+          structure = sfc_structure(sfc + 51'(f) + 51'd5);
+        end else if (sfc_plan[f - 1].kind == "B") begin
+          structure = structure ^ 64'h0000_0000_0010_0000;
+        end
+        sfc_plan[f - 1].psbd_raw = base + frame_start;
+        psbd_bursts.push_back(base + frame_start);
+      end
+      add_psbd(f % 2, structure);
+      add_payload(phase_id + f, sfc + 51'(f), last ? 62 * 5 + 30 : PAYLOAD_WORDS);
+      expect_frame(base, offset, frame_start, phase_id + f, sfc + 51'(f), last ? 6 : 1568, -1,
+                   last ? 5 : -1, -1);
+    end
+
+    foreach (sfc_plan[i]) begin
+      sfc_frames.push_back(sfc_plan[i]);
+      expected_mismatches += int'(sfc_plan[i].pulse);
+    end
+    sfc_plan.delete();
+    expected_losses++;
+    expected_sync_entries++;
+    emit_phase(offset, 20, 1'b1);
+    gap_before[line_data.size()] = 150;
+  endtask
+
+  // An isolated differing frame pulses once under release 1.3's rule too.
+  // The other cases tell a run from single frames.
+  task automatic build_sfc_phases();
+    plan_sfc_case("isolated", "DM", "10");
+    plan_sfc_case("run_of_three", "DDDM", "1000");
+    plan_sfc_case("two_runs", "DMDDM", "10100");
+    plan_sfc_case("across_broken", "DBDM", "1000");
+    plan_sfc_case("across_hunt", "DD", "10");
+    build_sfc_phase(21, 200);
+    plan_sfc_case("across_hunt", "D", "1");
+    build_sfc_phase(6, 300);
+  endtask
+
   // Word clock driver
 
   int send_index = 0;
@@ -499,6 +587,7 @@
   int     early_starts = 0;
   int     losses = 0;
   int     mismatches = 0;
+  int     mismatch_cycles[$];
   int     sync_entries = 0;
   bit     in_sync_before = 1'b0;
   int     aligned_checked = 0;
@@ -781,6 +870,7 @@
     end
     if (sfc_mismatch === 1'b1) begin
       mismatches++;
+      mismatch_cycles.push_back(cycle);
     end
     if (in_sync === 1'b1 && !in_sync_before) begin
       sync_entries++;
@@ -842,6 +932,11 @@
       build_short_phase(short_phases[i].offset, short_phases[i].psync_errors, short_phases[i].frame_id,
                         short_phases[i].mode);
     end
+    // The counter rule does not depend on the lanes, so the 8-lane run
+    // leaves these frames out to keep its time.
+    if (PSYNC_LANES == 32) begin
+      build_sfc_phases();
+    end
     pop_cycle = new[line_data.size() + 1];
     pop_level = new[line_data.size() + 1];
     foreach (pop_cycle[i]) begin
@@ -918,6 +1013,34 @@
       fail($sformatf("%0d entries into SYNC, expected %0d", sync_entries, expected_sync_entries));
     end
 
+    // Counter pulses frame by frame, each within a codeword's time of its PSBd
+    foreach (sfc_cases[c]) begin
+      string seen;
+      string wanted;
+      string line;
+      seen   = "";
+      wanted = "";
+      foreach (sfc_frames[i]) begin
+        if (sfc_frames[i].name == sfc_cases[c]) begin
+          int start;
+          int pulses;
+          start  = pop_cycle[sfc_frames[i].psbd_raw];
+          pulses = 0;
+          foreach (mismatch_cycles[p]) begin
+            pulses += int'(mismatch_cycles[p] >= start && mismatch_cycles[p] < start + 62);
+          end
+          seen   = {seen, $sformatf("%0d", pulses)};
+          wanted = {wanted, sfc_frames[i].pulse ? "1" : "0"};
+        end
+      end
+      line = $sformatf("sfc case %s: pulses %s at its frames, expected %s", sfc_cases[c], seen, wanted);
+      if (seen != wanted) begin
+        fail(line);
+      end else begin
+        $display("%s", line);
+      end
+    end
+
     $display("%0d core cycles, %0d words read, %0d dropped and %0d discarded in resets, peak level %0d",
              cycle, read_count, dropped, discarded, peak_level);
     $display("%0d codewords, %0d aligned and %0d descrambled words checked, %0d aborts, %0d dropped",
@@ -925,7 +1048,8 @@
     $display("%0d entries into SYNC, %0d sync losses, %0d counter mismatches", sync_entries, losses,
              mismatches);
     if (errors != 0) begin
-      $error("FAIL: %0d errors", errors);
+      $display("front_tb: FAIL");
+      $fatal(1, "%0d errors", errors);
     end else begin
       $display("PASS");
     end

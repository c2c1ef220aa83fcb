diff --git a/rtl/frd.sv b/rtl/frd.sv
index ce5b45c..085a50b 100644
--- a/rtl/frd.sv
+++ b/rtl/frd.sv
@@ -59,6 +59,7 @@ module frd #(
 
   // LANES AND FRAMES
   logic [1:0]                   lane_en;
+  logic [1:0]                   lane_hold;
   logic [1:0]                   locked;
   logic [1:0]                   sync_err;
   logic [1:0]                   idle;
@@ -141,6 +142,7 @@ module frd #(
     .iq_valid      (iq0_valid),
     .iq_chan_zero  (iq0_chan_zero),
     .lane_en       (lane_en[0]),
+    .lane_hold     (lane_hold[0]),
     .ref_upd_sin   (ref_upd_sin),
     .ref_upd_cos   (ref_upd_cos),
     .ref_prd_sin   (ref_prd_sin),
@@ -181,6 +183,7 @@ module frd #(
     .iq_valid      (iq1_valid),
     .iq_chan_zero  (iq1_chan_zero),
     .lane_en       (lane_en[1]),
+    .lane_hold     (lane_hold[1]),
     .ref_upd_sin   (ref_upd_sin),
     .ref_upd_cos   (ref_upd_cos),
     .ref_prd_sin   (ref_prd_sin),
@@ -252,6 +255,7 @@ module frd #(
     .st_ack       (st_ack),
     .st_word      (st_word),
     .lane_en      (lane_en),
+    .lane_hold    (lane_hold),
     .phase_inc    (phase_inc),
     .sweep_req    (sweep_req),
     .cal_req      (cal_req),
diff --git a/rtl/frd_apb.sv b/rtl/frd_apb.sv
index f452c27..92463ca 100644
--- a/rtl/frd_apb.sv
+++ b/rtl/frd_apb.sv
@@ -26,7 +26,7 @@ module frd_apb (
   input  logic [31:0] st_word
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4652_4431;
+  localparam logic [31:0] ID_VALUE = 32'h4652_4432;
 
   logic        br_ack_sync;
   logic        st_ack_sync;
diff --git a/rtl/frd_core_regs.sv b/rtl/frd_core_regs.sv
index 769f7c4..4a2ed2e 100644
--- a/rtl/frd_core_regs.sv
+++ b/rtl/frd_core_regs.sv
@@ -14,6 +14,7 @@ module frd_core_regs (
   output logic             st_ack,
   output logic [31:0]      st_word,
   output logic [1:0]       lane_en,
+  output logic [1:0]       lane_hold,
   output logic [31:0]      phase_inc,
   output logic             sweep_req,
   output logic [1:0]       cal_req,
@@ -111,6 +112,7 @@ module frd_core_regs (
       br_armed <= 1'b0;
       br_ack <= 1'b0;
       lane_en <= '0;
+      lane_hold <= '0;
       phase_inc <= '0;
       sweep_req <= 1'b0;
       cal_req <= '0;
@@ -138,6 +140,7 @@ module frd_core_regs (
           end else begin
             if (req_write && sel_ctrl) begin
               lane_en <= req_wdata[1:0];
+              lane_hold <= req_wdata[3:2];   // HOLD1 and HOLD0, loaded with the enables
               sweep_req <= req_wdata[8];
             end
             if (req_write && sel_phase_inc)
@@ -161,7 +164,7 @@ module frd_core_regs (
   // Read data settles one cycle before br_ack rises and holds until br_req falls.
   always_ff @(posedge clk) begin
     if (br_state == BR_DECODE && sel_ctrl)
-      br_rdata <= {30'b0, lane_en};
+      br_rdata <= {28'b0, lane_hold, lane_en};
     else if (br_state == BR_DECODE && sel_phase_inc)
       br_rdata <= phase_inc;
     else if (br_state == BR_DECODE)
diff --git a/rtl/frd_lane.sv b/rtl/frd_lane.sv
index 19627a0..8070601 100644
--- a/rtl/frd_lane.sv
+++ b/rtl/frd_lane.sv
@@ -9,6 +9,7 @@ module frd_lane #(
   input  logic                       iq_valid,
   input  logic                       iq_chan_zero,
   input  logic                       lane_en,
+  input  logic                       lane_hold,
   input  logic [HARMONICS-1:0][15:0] ref_upd_sin,
   input  logic [HARMONICS-1:0][15:0] ref_upd_cos,
   input  logic [HARMONICS-1:0][15:0] ref_prd_sin,
@@ -211,6 +212,8 @@ module frd_lane #(
   end
 
   // E1 AND E2 SAMPLE PIPELINE
+  // A held lane (CTRL.HOLDn) also updates with zero gain. The sample in E0 takes the hold of
+  // the cycle that it stands there, the cycle after it was on the pins.
   logic        e1_valid;
   logic [7:0]  e1_channel;
   logic [31:0] e1_sample;
@@ -240,7 +243,7 @@ module frd_lane #(
     e1_channel <= e0_channel;
     e1_sample <= e0_sample;
     e1_suppressed <= e0_suppressed;
-    e1_zero_gain <= zero_gain;
+    e1_zero_gain <= zero_gain | lane_hold;
     e2_channel <= e1_channel;
     e2_sample_digits[1] <= booth_digits(e1_sample[31:16]);
     e2_sample_digits[0] <= booth_digits(e1_sample[15:0]);
diff --git a/doc/verification.rst b/doc/verification.rst
index 4af8787..75a8b74 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -48,6 +48,22 @@ Runs
    * - ``rounding``
      - directed coefficient updates at exact halves, just above and below them, and at the
        rails, for ``c0`` and each harmonic coefficient in both lanes (see below)
+   * - ``status``, revision D part
+     - after the ``status`` run, ``CTRL`` written with each of the 16 values of the enables
+       and hold bits, with ones in every other bit but ``SWEEP``, and read back; the hold
+       bits across an APB reset alone and a core reset, and a ``CTRL`` write in the first
+       ``pclk`` cycle after the core reset, which must end with PSLVERR and change nothing
+   * - ``lanes`` (two seeds), revision D part
+     - after the ``lanes`` run, one lane held beside an adapting one and then released, 24
+       ``CTRL`` writes in mid-stream that change the hold of one lane or both, sync errors on
+       a held lane and beside it, a held lane that is off, and one enabled while held
+   * - ``frames``, revision D part
+     - after the ``frames`` run, a lane held at an accepted strobe and released inside the
+       restart window, the hold set inside a window, a lane held across a whole window and
+       released after it, and a clear sweep with both lanes held
+   * - ``saturate``, revision D part
+     - after the ``saturate`` run, every channel of both lanes on a rail, then ``COEF_SAT0``
+       and ``COEF_SAT1`` with lane 0, lane 1, both and neither held
 
 Every run prints how many offset and tone-word saturations it saw. The bench recounts each
 update near a rail without the clamps, and it fails if the recount disagrees with the model.
@@ -134,6 +150,73 @@ follows the truncated sum, is set by suppressed samples, is cleared by an APB re
 cleared by bits 5 and 6, and the ``saturate`` run with RTL in which a clear wins over a flag
 set in the same cycle.
 
+Adaptation hold
+---------------
+
+Revision D adds the hold bits ``HOLD0`` and ``HOLD1`` and a new ``ID``, as the section
+"Revision D: adaptation hold and stepping identifier" of the interface specification gives
+them. The sign-off command allows twelve runs and the list already has twelve, so the
+revision D checks run at the end of four runs of revision C (see the table). The revision C
+part of each run draws the same stimulus as before, and its frame notes match those of
+revision C's bench cycle for cycle. Every run checks the new ``ID`` value, and every
+``CTRL`` read the hold bits. With these parts the twelve runs took 7.5 s together in the
+sign-off command's bench check.
+
+The model gives a sample ``g = 0`` when the hold of its lane applies or the sample is in
+the restart window, and the window's count runs on under the hold. Tone words, written-back
+words (seen in the channel's next tone word), captured pairs and ``COEF_SATn`` of a held lane
+are then checked against the model as in every run. So that the stimulus means something, the
+bench also checks in the model that a held lane kept every model word and that a lane that
+is not held changed at least 200 of its 256.
+
+The pairs that a frame captures come from the samples of the restart window, whose gain is 0
+under either hold. A held lane's result words therefore test the hold only through the model
+that the held rotations before the strobe left, and the ``frames`` part holds the lane for at
+least two rotations before its strobe.
+
+A ``CTRL`` write loads at one ``clk`` edge ``W`` inside the write, which the ports do not
+show. We chose to track both outcomes in the model rather than keep samples away from the
+write:
+
+- From the start of the write until it completes, each sample of a lane whose hold changes
+  is kept with two outcomes, one for each hold. Its tone word may be either, and so may the
+  result word of its pair if a frame captures it.
+- ``W`` lies after the cycle in which the setup phase begins and no later than three cycles
+  after the cycle in which the bench sees the completion. The bench reads its cycle count a
+  quarter of a ``pclk`` period before the completing edge, and an edge that both clocks share
+  can cost one more cycle. Samples outside these bounds must use the old or the new hold.
+- Each tone word that tells the two outcomes apart narrows the bounds for both lanes, since
+  one edge loads both bits. A sample that shows the old hold after one that showed the new,
+  in either lane, fails, as does one whose hold the bounds had already fixed.
+- A sample whose two outcomes differ but give the same tone word (an update that only
+  saturates, or one smaller than a tone-word step) would leave the model unknown, so the bench
+  sends a zero sample in its place, whose gain is 0 under either hold.
+
+The exact edge is not checked at the ports, and cannot be: a design that loads ``CTRL`` a few
+cycles later within the write looks the same as one that reads the hold a few stages later in
+the lane. Only the bounds and one edge for both lanes are checked. In the ``lanes`` runs 23 of
+24 writes (seed 15) and 24 of 24 (seed 22) were narrowed to a single edge, 7 to 8 cycles after
+the setup phase began and 9 to 10 cycles before the bench saw the completion. That
+``LANEn_EN`` is loaded at the same edge is not checked, because the bench keeps markers back
+while a ``CTRL`` write crosses the bridge, as in revision C.
+
+Scratch copies of the revision D RTL were run to see the new checks fail:
+
+- ``HOLD1`` tied to 0 at lane 1: the ``status``, ``lanes`` (both seeds), ``frames`` and
+  ``saturate`` runs failed on a lane 1 tone word (``tone1_freq 000305, expected 0002e9`` in
+  ``lanes`` with seed 15).
+- ``ID`` left at 0x46524431: the five runs that read ``ID`` failed with ``ID read 46524431``.
+- ``HOLD1`` reaching lane 1 one cycle after ``HOLD0`` reaches lane 0: the same five runs as
+  with ``HOLD1`` tied to 0 failed, each on a lane 1 sample whose hold the lane 0 samples of
+  the same write had fixed.
+- ``CTRL`` read back without the hold bits: ``status`` failed with ``CTRL read 00000000,
+  expected 0000000c``.
+- Hold bits that the core reset leaves: ``status`` failed with ``CTRL read 0000000c, expected
+  00000000``.
+- The restart window's count stopped while the hold applies: ``frames`` failed on lane 0 tone
+  words, and so did ``status``, whose first hold write falls inside the restart window of a
+  dropped strobe.
+
 Known gaps
 ----------
 
diff --git a/model/frd_model_pkg.sv b/model/frd_model_pkg.sv
index f370d35..f2b7be8 100644
--- a/model/frd_model_pkg.sv
+++ b/model/frd_model_pkg.sv
@@ -206,8 +206,34 @@ package frd_model_pkg;
     longint cycle;
     longint sample_cycle;
     int word;
+    int other;
+    bit either;
+    bit settled;                        // its hold was fixed by other samples of a CTRL write
   } tone_due_t;
 
+  // A sample that a lane accepted while a CTRL write that changes its hold was on its way,
+  // with its outcome under the hold before the write and under the hold after it.
+  typedef struct {
+    int lane;
+    int channel;
+    longint cycle;
+    update_t with_old;
+    update_t with_new;
+    bit captured;
+  } hold_sample_t;
+
+  function automatic bit same_word(model_word_t x, model_word_t y);
+    return x.c0 == y.c0 && x.a1 == y.a1 && x.b1 == y.b1 && x.a2 == y.a2 && x.b2 == y.b2;
+  endfunction
+
+  function automatic bit same_update(update_t x, update_t y);
+    return x.tone == y.tone && x.saturated == y.saturated && same_word(x.next, y.next);
+  endfunction
+
+  function automatic int snapshot_pair(model_word_t m);
+    return (m.a1 << 16) | (m.b1 & 32'hFFFF);
+  endfunction
+
   typedef struct {
     int word;
     int other;
@@ -261,6 +287,21 @@ package frd_model_pkg;
     int snapshot [2][256];
     longint snapshot_cycle [2][256];
     bit snapshot_either [2][256];
+    bit snapshot_dual [2][256];
+    int snapshot_other [2][256];
+
+    // adaptation hold
+    bit hold [2];
+    bit hold_next [2];
+    bit hold_open;
+    bit hold_tracking;
+    bit hold_conflict;
+    longint hold_edge_low;
+    longint hold_edge_high;
+    longint hold_setup_cycle;
+    longint hold_end_cycle;
+    hold_sample_t hold_samples [$];
+    string problems [$];
 
     // sweep and reset
     bit sweep_hold;
@@ -295,6 +336,9 @@ package frd_model_pkg;
     int frames_done;
     int tone_words;
     int saturations;
+    int hold_edges_exact;
+    longint hold_edge_after_setup [2];
+    longint hold_edge_before_end [2];
 
     function new();
       build_sine_table();
@@ -309,6 +353,9 @@ package frd_model_pkg;
       frames_done = 0;
       tone_words = 0;
       saturations = 0;
+      hold_edges_exact = 0;
+      hold_edge_after_setup = '{1000000, -1};
+      hold_edge_before_end = '{1000000, -1};
       in_reset = 1;
       reset_fall = 0;
       release_at = 0;
@@ -466,7 +513,11 @@ package frd_model_pkg;
           snapshot[l][ch] = 0;
           snapshot_cycle[l][ch] = 0;
           snapshot_either[l][ch] = 0;
+          snapshot_dual[l][ch] = 0;
+          snapshot_other[l][ch] = 0;
         end
+        hold[l] = 0;
+        hold_next[l] = 0;
         tone_held_known[l] = 0;
         tone_held[l] = 0;
         sat_flag_due[l].delete();
@@ -493,6 +544,9 @@ package frd_model_pkg;
       sweep_joined = 0;
       sweep_since = 0;
       sweep_sure_until = 0;
+      hold_open = 0;
+      hold_tracking = 0;
+      hold_samples.delete();
     endfunction
 
     // rst_n was first seen low at the end of this cycle.
@@ -604,6 +658,8 @@ package frd_model_pkg;
     endfunction
 
     function void sweep_finished(longint cycle);
+      if (hold_samples.size() > 0)
+        problem("a clear sweep ended before the samples of a CTRL write were settled");
       sweep_hold = 0;
       set_field(F_SWEEP, 0, cycle);
       for (int l = 0; l < 2; l++) begin
@@ -629,6 +685,150 @@ package frd_model_pkg;
         cut_capture(l, cycle);
     endfunction
 
+    // ADAPTATION HOLD
+
+    function void problem(string text);
+      problems.push_back(text);
+    endfunction
+
+    // CTRL loads at one clk edge between the write's setup phase and its completion, which
+    // the ports do not show. From the start of the write each sample of a lane whose hold
+    // changes is kept with both outcomes. The edge is bounded by the cycles of the first
+    // sample that must use the new hold and the last that must use the old one, and each
+    // tone word that tells the outcomes apart narrows the bounds for both lanes.
+    function void hold_write_begin(bit [1:0] value, longint cycle);
+      hold_next[0] = value[0];
+      hold_next[1] = value[1];
+      hold_open = hold_next[0] != hold[0] || hold_next[1] != hold[1];
+      if (!hold_open)
+        return;
+      if (hold_samples.size() > 0)
+        problem("a CTRL write that changes a hold began before the samples of the previous one were settled");
+      hold_tracking = 1;
+      hold_conflict = 0;
+      hold_edge_low = cycle;
+      hold_edge_high = 64'h7FFF_FFFF_FFFF_FFFF;
+    endfunction
+
+    // The bench sees the completion a quarter of a pclk period before the edge that ends the
+    // write, and its cycle count may lag by one where the two clocks share an edge, so every
+    // sample from end_cycle + 3 on must use the new value.
+    function void hold_write_end(longint setup_cycle, longint end_cycle, bit applied, longint cycle);
+      if (!hold_open)
+        return;
+      hold_open = 0;
+      if (applied) begin
+        hold_setup_cycle = setup_cycle;
+        hold_end_cycle = end_cycle;
+        if (setup_cycle > hold_edge_low)
+          hold_edge_low = setup_cycle;
+        if (end_cycle + 3 < hold_edge_high)
+          hold_edge_high = end_cycle + 3;
+        hold[0] = hold_next[0];
+        hold[1] = hold_next[1];
+      end else begin
+        hold_tracking = 0;
+        hold_edge_low = 64'h7FFF_FFFF_FFFF_FFFF;
+      end
+      hold_settle(cycle);
+    endfunction
+
+    // A tone word of a sample kept with both outcomes.
+    function void hold_tone_seen(int l, longint sample_cycle, int word, longint cycle);
+      foreach (hold_samples[i])
+        if (hold_samples[i].lane == l && hold_samples[i].cycle == sample_cycle) begin
+          if (word == hold_samples[i].with_old.tone && word != hold_samples[i].with_new.tone
+              && sample_cycle + 1 > hold_edge_low)
+            hold_edge_low = sample_cycle + 1;
+          if (word == hold_samples[i].with_new.tone && word != hold_samples[i].with_old.tone
+              && sample_cycle < hold_edge_high)
+            hold_edge_high = sample_cycle;
+        end
+      hold_settle(cycle);
+    endfunction
+
+    function void hold_settle(longint cycle);
+      hold_sample_t keep [$];
+      if (hold_edge_low > hold_edge_high && !hold_conflict) begin
+        hold_conflict = 1;
+        problem($sformatf("the samples of one CTRL write change hold at no single edge: old hold up to cycle %0d, new from cycle %0d",
+                          hold_edge_low - 1, hold_edge_high));
+      end
+      foreach (hold_samples[i]) begin
+        if (hold_samples[i].cycle < hold_edge_low)
+          hold_apply(hold_samples[i], 0, cycle);
+        else if (hold_samples[i].cycle >= hold_edge_high)
+          hold_apply(hold_samples[i], 1, cycle);
+        else
+          keep.push_back(hold_samples[i]);
+      end
+      hold_samples = keep;
+      if (hold_tracking && !hold_open && hold_samples.size() == 0) begin
+        hold_tracking = 0;
+        if (hold_edge_low == hold_edge_high) begin
+          hold_edges_exact++;
+          hold_range(hold_edge_after_setup, hold_edge_low - hold_setup_cycle);
+          hold_range(hold_edge_before_end, hold_end_cycle - hold_edge_low);
+        end
+      end
+    endfunction
+
+    function void hold_range(ref longint range [2], input longint value);
+      if (value < range[0])
+        range[0] = value;
+      if (value > range[1])
+        range[1] = value;
+    endfunction
+
+    function void hold_apply(hold_sample_t s, bit use_new, longint cycle);
+      update_t r;
+      r = use_new ? s.with_new : s.with_old;
+      coef[s.lane][s.channel] = r.next;
+      last_tone[s.lane][s.channel] = r.tone;
+      if (r.saturated) begin
+        saturations++;
+        sat_flag_at(s.lane, s.cycle + SAT_FLAG_LATEST, cycle);
+      end
+      foreach (tone_queue[s.lane][i])
+        if (tone_queue[s.lane][i].sample_cycle == s.cycle) begin
+          tone_queue[s.lane][i].word = r.tone;
+          tone_queue[s.lane][i].either = 0;
+          tone_queue[s.lane][i].settled = 1;
+        end
+      if (s.captured) begin
+        snapshot[s.lane][s.channel] = snapshot_pair(r.next);
+        snapshot_dual[s.lane][s.channel] = 0;
+      end
+    endfunction
+
+    function void sat_flag_at(int l, longint due, longint cycle);
+      int k;
+      if (due <= cycle) begin
+        set_sat_flag(l, due);
+        return;
+      end
+      k = 0;
+      while (k < sat_flag_due[l].size() && sat_flag_due[l][k] <= due)
+        k++;
+      sat_flag_due[l].insert(k, due);
+    endfunction
+
+    // A sample during a CTRL write whose two outcomes differ but give one tone word would
+    // leave the model unknown, so the bench sends a zero sample in its place.
+    function bit hold_undecided(int l, int ch, int data, longint cycle);
+      int unsigned phase;
+      bit gain_zero;
+      update_t with_old;
+      update_t with_new;
+      if (!hold_open || hold_next[l] == hold[l])
+        return 0;
+      gain_zero = (ramp_pending && cycle == pending_start) || new_ramp[l] || zero_gain_left[l] > 0;
+      phase = phase_of(cycle);
+      with_old = lane_update(data, cal[l][ch], gain_zero || hold[l], phase, phase + 256 * inc_of(cycle), coef[l][ch]);
+      with_new = lane_update(data, cal[l][ch], gain_zero || hold_next[l], phase, phase + 256 * inc_of(cycle), coef[l][ch]);
+      return with_old.tone == with_new.tone && !same_update(with_old, with_new);
+    endfunction
+
     // RAMP PHASE
 
     function int unsigned phase_of(longint cycle);
@@ -743,8 +943,10 @@ package frd_model_pkg;
           capture_count[l] = 0;
           capture_first[l] = 0;
           capture_end[l] = cycle;
-          for (int ch = 0; ch < 256; ch++)
+          for (int ch = 0; ch < 256; ch++) begin
             snapshot_either[l][ch] = 0;
+            snapshot_dual[l][ch] = 0;
+          end
         end
       end
     endfunction
@@ -825,8 +1027,10 @@ package frd_model_pkg;
 
     function void accept(int l, longint cycle, int ch, int data, bit suppressed);
       bit gain_zero;
+      bit dual;
       int unsigned phase;
       update_t r;
+      update_t other;
       if (new_ramp[l]) begin
         new_ramp[l] = 0;
         zero_gain_left[l] = 256;
@@ -837,23 +1041,38 @@ package frd_model_pkg;
         zero_gain_left[l]--;
 
       phase = phase_of(cycle);
-      r = lane_update(data, cal[l][ch], gain_zero, phase, phase + 256 * inc_of(cycle), coef[l][ch]);
+      r = lane_update(data, cal[l][ch], gain_zero || hold[l], phase, phase + 256 * inc_of(cycle), coef[l][ch]);
       channel[l] = (ch + 1) & 255;
       if (suppressed)
         return;
 
-      if (r.saturated) begin
+      // while a write changes the hold, the old hold's outcome stands until the edge is known
+      other = r;
+      dual = 0;
+      if (hold_open && hold_next[l] != hold[l]) begin
+        other = lane_update(data, cal[l][ch], gain_zero || hold_next[l], phase, phase + 256 * inc_of(cycle), coef[l][ch]);
+        dual = !same_update(r, other);
+      end
+      foreach (hold_samples[i])
+        if (hold_samples[i].lane == l && hold_samples[i].channel == ch)
+          problem($sformatf("lane %0d channel %0d updated again before its hold was known", l, ch));
+      if (dual)
+        hold_samples.push_back('{l, ch, cycle, r, other, capturing[l]});
+
+      if (r.saturated && !dual) begin
         saturations++;
         sat_flag_due[l].push_back(cycle + SAT_FLAG_LATEST);
       end
       coef[l][ch] = r.next;
       last_tone[l][ch] = r.tone;
-      tone_queue[l].push_back('{cycle + 10, cycle, r.tone});
+      tone_queue[l].push_back('{cycle + 10, cycle, r.tone, other.tone, dual, 0});
 
       if (capturing[l]) begin
         if (capture_count[l] == 0)
           capture_first[l] = ch;
-        snapshot[l][ch] = (r.next.a1 << 16) | (r.next.b1 & 32'hFFFF);
+        snapshot[l][ch] = snapshot_pair(r.next);
+        snapshot_dual[l][ch] = dual;
+        snapshot_other[l][ch] = snapshot_pair(other.next);
         snapshot_cycle[l][ch] = cycle;
         capture_count[l]++;
         if (capture_count[l] == 256) begin
@@ -877,21 +1096,34 @@ package frd_model_pkg;
           due.word = result_word(pair >>> 16, int'($signed(pair[15:0])), l == 0 && ch == 0);
           due.other = result_word(0, 0, l == 0 && ch == 0);
           due.either = in_capture(l, ch) && snapshot_either[l][ch];
+          if (in_capture(l, ch) && snapshot_dual[l][ch]) begin
+            due.other = result_word(snapshot_other[l][ch] >>> 16, int'($signed(snapshot_other[l][ch][15:0])),
+                                    l == 0 && ch == 0);
+            due.either = 1;
+          end
           result_queue.push_back(due);
         end
     endfunction
 
     // PORT EXPECTATIONS
 
-    function bit tone_expected(int l, longint cycle, output int word, output longint sample_cycle);
+    // A word of a sample kept with both outcomes may be either one (other, with either set).
+    function bit tone_expected(int l, longint cycle, output int word, output int other, output bit either,
+                               output bit settled, output longint sample_cycle);
       while (tone_queue[l].size() > 0 && tone_queue[l][0].cycle < cycle)
         void'(tone_queue[l].pop_front());
       if (tone_queue[l].size() > 0 && tone_queue[l][0].cycle == cycle) begin
         word = tone_queue[l][0].word;
+        other = tone_queue[l][0].other;
+        either = tone_queue[l][0].either;
+        settled = tone_queue[l][0].settled;
         sample_cycle = tone_queue[l][0].sample_cycle;
         return 1;
       end
       word = 0;
+      other = 0;
+      either = 0;
+      settled = 0;
       sample_cycle = 0;
       return 0;
     endfunction
diff --git a/tb/frd_tb.sv b/tb/frd_tb.sv
index 6130213..40e62a1 100644
--- a/tb/frd_tb.sv
+++ b/tb/frd_tb.sv
@@ -80,6 +80,7 @@ module frd_tb;
   `include "frd_tb_core.svh"
   `include "frd_tb_flows.svh"
   `include "frd_tb_tests.svh"
+  `include "frd_tb_hold.svh"
 
   // CLOCK GENERATION
 
@@ -122,10 +123,22 @@ module frd_tb;
       "apb_reset": test_apb_reset();
       "reset_min": test_reset_min();
       "stream": test_stream();
-      "lanes": test_lanes();
-      "frames": test_frames();
-      "status": test_status();
-      "saturate": test_saturate();
+      "lanes": begin
+        test_lanes();
+        hold_lanes();
+      end
+      "frames": begin
+        test_frames();
+        hold_restarts();
+      end
+      "status": begin
+        test_status();
+        hold_registers();
+      end
+      "saturate": begin
+        test_saturate();
+        hold_saturation();
+      end
       "rounding": test_rounding();
       default: fail($sformatf("unknown test %s", test));
     endcase
diff --git a/tb/frd_tb_apb.svh b/tb/frd_tb_apb.svh
index 53c073d..dfa98db 100644
--- a/tb/frd_tb_apb.svh
+++ b/tb/frd_tb_apb.svh
@@ -6,7 +6,7 @@
   localparam int ADDR_STATUS = 12'h00C;
   localparam int ADDR_CAL0 = 12'h800;
   localparam int ADDR_CAL1 = 12'hC00;
-  localparam int ID_VALUE = 32'h4652_4431;
+  localparam int ID_VALUE = 32'h4652_4432;
 
   localparam int EXPECT_OKAY = 0;
   localparam int EXPECT_ERROR = 1;
@@ -157,6 +157,8 @@
       model.status_write_begin(data, cycle + 1);
     if (a == ADDR_CTRL && data[8] && !model.in_reset)
       model.sweep_request(cycle + 1);
+    if (a == ADDR_CTRL)
+      model.hold_write_begin(data[3:2], cycle);
     if (a == ADDR_PHASE_INC)
       model.phase_inc_known = 0;
 
@@ -199,6 +201,10 @@
         if (data[8])
           model.sweep_request_done(r.end_cycle);
       end
+      // the bench places no CTRL write where an APB reset can cut it
+      if (!r.done && !touched && model.hold_open)
+        fail("a CTRL write that changes HOLD was cut by an APB reset, so the hold is not known");
+      model.hold_write_end(r.start_cycle, r.end_cycle, r.done && !r.error && !touched, cycle);
       clk_cycles(4);
       apb_marker_hold = 0;
     end
@@ -252,8 +258,9 @@
           fail($sformatf("STATUS read %08h, expected %08h in the bits %08h", r.rdata, expected, compared));
       end
     end else if (a == ADDR_CTRL) begin
-      if (!touched && r.rdata != {model.enable[1], model.enable[0]})
-        fail($sformatf("CTRL read %08h, expected %08h", r.rdata, {model.enable[1], model.enable[0]}));
+      expected = {model.hold[1], model.hold[0], model.enable[1], model.enable[0]};
+      if (!touched && r.rdata != expected)
+        fail($sformatf("CTRL read %08h, expected %08h", r.rdata, expected));
     end else if (a == ADDR_PHASE_INC) begin
       if (!touched && model.phase_inc_known && r.rdata != model.phase_inc)
         fail($sformatf("PHASE_INC read %08h, expected %08h", r.rdata, model.phase_inc));
diff --git a/tb/frd_tb_core.svh b/tb/frd_tb_core.svh
index 7aa6dda..3a0dd0e 100644
--- a/tb/frd_tb_core.svh
+++ b/tb/frd_tb_core.svh
@@ -335,6 +335,8 @@
             data = 0;
           else
             data = sample_data(l, next_cz[l], cycle);
+          if (ch >= 0 && model.hold_undecided(l, ch, data, cycle))
+            data = 0;
           next_cz[l] = (next_cz[l] + 1) & 255;
         end else
           marker = 0;
@@ -392,16 +394,24 @@
 
   function automatic void check_tone(int l, bit valid, int freq);
     int word;
+    int other;
+    bit either;
+    bit settled;
     longint sample_cycle;
     bit due;
-    due = model.tone_expected(l, cycle, word, sample_cycle);
+    due = model.tone_expected(l, cycle, word, other, either, settled, sample_cycle);
     if (valid) begin
       if (!due) begin
         if (cycle > model.tone_lenient_until)
           fail($sformatf("tone%0d_valid with no word due (freq %06h)", l, freq));
-      end else if (freq != word)
-        fail($sformatf("tone%0d_freq %06h, expected %06h for the sample of cycle %0d",
-                       l, freq, word, sample_cycle));
+      end else if (freq != word && !(either && freq == other))
+        fail($sformatf("tone%0d_freq %06h, expected %06h%s for the sample of cycle %0d%s",
+                       l, freq, word, either ? $sformatf(" or %06h", other) : "", sample_cycle,
+                       settled ? ", whose hold the other samples of its CTRL write fixed" : ""));
+      if (due && either) begin
+        model.hold_tone_seen(l, sample_cycle, freq, cycle);
+        word = freq;
+      end
       if (due) begin
         model.tone_seen(l, word, cycle, sample_cycle);
         if (word != 0)
@@ -581,4 +591,6 @@
     watch_updates();
     model.step(cycle, ramp_strobe, iq_valid_now, iq_marker_now, iq_data_now);
     count_saturations();
+    while (model.problems.size() > 0)
+      fail(model.problems.pop_front());
   end
diff --git a/tb/frd_tb_flows.svh b/tb/frd_tb_flows.svh
index ed91a5d..829f25e 100644
--- a/tb/frd_tb_flows.svh
+++ b/tb/frd_tb_flows.svh
@@ -82,7 +82,7 @@
   endtask
 
   task automatic ctrl_value(output int value);
-    value = {model.enable[1], model.enable[0]};
+    value = {model.hold[1], model.hold[0], model.enable[1], model.enable[0]};
   endtask
 
   // The lanes stop at the request, so no sample may meet it on the way. Samples sent just
@@ -126,7 +126,7 @@
   // LANES
 
   task automatic set_lanes(bit en0, bit en1);
-    write_reg(ADDR_CTRL, {en1, en0});
+    write_reg(ADDR_CTRL, {model.hold[1], model.hold[0], en1, en0});
   endtask
 
   // Lane l alone is switched, the other one stays on.
diff --git a/tb/frd_tb_hold.svh b/tb/frd_tb_hold.svh
new file mode 100644
index 0000000..a0105e7
--- /dev/null
+++ b/tb/frd_tb_hold.svh
@@ -0,0 +1,284 @@
+  // ADAPTATION HOLD
+
+  model_word_t kept_words [2][256];
+
+  // Waits until every sample of the last CTRL write has a known hold.
+  task automatic wait_hold_settled();
+    longint limit;
+    limit = cycle + 2000;
+    while (model.hold_samples.size() > 0 && cycle < limit)
+      @(negedge clk);
+    if (model.hold_samples.size() > 0)
+      fail("the samples of a CTRL write never showed which hold they used");
+  endtask
+
+  // A CTRL write that changes the hold bits alone.
+  task automatic set_holds(bit hold0, bit hold1);
+    wait_hold_settled();
+    write_reg(ADDR_CTRL, {hold1, hold0, model.enable[1], model.enable[0]});
+    wait_hold_settled();
+  endtask
+
+  function automatic void keep_words(int l);
+    for (int ch = 0; ch < 256; ch++)
+      kept_words[l][ch] = model.coef[l][ch];
+  endfunction
+
+  function automatic int changed_words(int l);
+    int count;
+    count = 0;
+    for (int ch = 0; ch < 256; ch++)
+      if (!same_word(model.coef[l][ch], kept_words[l][ch]))
+        count++;
+    return count;
+  endfunction
+
+  // The tone words show the model at the ports; these counts make sure that the stimulus
+  // moved the model where the hold does not apply.
+  task automatic expect_kept(int l, string what);
+    if (changed_words(l) != 0)
+      fail($sformatf("%s: lane %0d changed %0d model words while held", what, l, changed_words(l)));
+  endtask
+
+  task automatic expect_adapted(int l, string what);
+    if (changed_words(l) < 200)
+      fail($sformatf("%s: lane %0d changed only %0d model words", what, l, changed_words(l)));
+  endtask
+
+  // REGISTERS
+
+  task automatic hold_registers();
+    apb_result_t r;
+    int order [16];
+    int pick;
+    int swap;
+
+    // every value of the enables and hold bits, with ones in the bits that read 0
+    for (int v = 0; v < 16; v++)
+      order[v] = v;
+    for (int v = 15; v > 0; v--) begin
+      pick = rand_range(0, v);
+      swap = order[v];
+      order[v] = order[pick];
+      order[pick] = swap;
+    end
+    for (int k = 0; k < 16; k++) begin
+      write_reg(ADDR_CTRL, 32'hFFFF_FEF0 | order[k]);
+      check_reg(ADDR_CTRL);
+      clk_cycles(rand_range(0, 300));
+    end
+    check_reg(ADDR_ID);
+    set_lanes(1, 1);
+    wait_locked(0);
+    wait_locked(1);
+
+    // an APB reset alone keeps the hold, and the lanes stay held
+    set_holds(1, 1);
+    keep_words(0);
+    keep_words(1);
+    apb_reset_assert();
+    #(pclk_period * 8 + rand_range(0, 999) / 100.0);
+    apb_reset_release();
+    check_reg(ADDR_CTRL);
+    clk_cycles(600);
+    expect_kept(0, "after an APB reset");
+    expect_kept(1, "after an APB reset");
+
+    // a core reset clears the hold, and a CTRL write that ends with PSLVERR sets nothing
+    core_reset_assert();
+    pclk_cycles(5);
+    reg_write(ADDR_CTRL, 32'h0000_000C, r);
+    hold_until(rst_fall_time, pclk_period * 8 + rand_range(0, 999) / 100.0);
+    core_reset_release();
+    reg_write(ADDR_CTRL, 32'h0000_000F, r);
+    if (r.done && !r.error)
+      fail("CTRL write in the first pclk cycle after the core reset completed without PSLVERR");
+    wait_core_out_of_reset();
+    check_reg(ADDR_CTRL);
+    check_reg(ADDR_ID);
+    restart_traffic(rand32());
+    keep_words(0);
+    keep_words(1);
+    clk_cycles(600);
+    expect_adapted(0, "after a core reset");
+    expect_adapted(1, "after a core reset");
+    check_reg(ADDR_CTRL);
+    wait_frame_idle();
+  endtask
+
+  // LANES
+
+  // CTRL writes in mid-stream that change the hold of one lane or both. Both lanes run
+  // without gaps, so the tone words bound the edge at which each write loaded CTRL.
+  task automatic hold_toggles(int count);
+    int value;
+    int exact;
+    exact = model.hold_edges_exact;
+    gap_permille[0] = 0;
+    gap_permille[1] = 0;
+    for (int k = 0; k < count; k++) begin
+      value = rand_range(0, 3);
+      if (value == {model.hold[1], model.hold[0]})
+        value ^= rand_range(1, 3);
+      clk_cycles(rand_range(0, 40));
+      set_holds(value[0], value[1]);
+    end
+    exact = model.hold_edges_exact - exact;
+    note($sformatf("%0d of %0d hold writes narrowed to one edge, %0d to %0d cycles after the setup phase and %0d to %0d before the completion",
+                   exact, count, model.hold_edge_after_setup[0], model.hold_edge_after_setup[1],
+                   model.hold_edge_before_end[0], model.hold_edge_before_end[1]));
+    if (exact < count / 2)
+      fail($sformatf("only %0d of %0d hold writes were narrowed to one edge", exact, count));
+  endtask
+
+  task automatic hold_lanes();
+    int word;
+    int l;
+    int locked_bit;
+    l = rand32() & 1;
+    locked_bit = 32'h100 << l;
+    gap_permille[0] = 0;
+    gap_permille[1] = 0;
+
+    // a restart first, since a sync error in the last restart window leaves its gain open
+    wait_frame_idle();
+    strobe_now();
+    clk_cycles(rand_range(300, 600));
+
+    // one lane held while the other adapts, then released
+    set_holds(l == 0, l == 1);
+    keep_words(0);
+    keep_words(1);
+    clk_cycles(3 * 256 + rand_range(0, 255));
+    expect_kept(l, "one lane held");
+    expect_adapted(l ^ 1, "beside a held lane");
+    set_holds(0, 0);
+    keep_words(l);
+    clk_cycles(2 * 256);
+    expect_adapted(l, "hold released");
+
+    hold_toggles(24);
+
+    // sync errors on the held lane, then on the adapting one, with gaps
+    set_holds(l == 0, l == 1);
+    keep_words(l);
+    clear_status(32'h3);
+    gap_permille[l] = 200;
+    force_marker[l] = 1;
+    clk_cycles(rand_range(300, 500));
+    gap_permille[l] = 0;
+    force_marker[l ^ 1] = 1;
+    clk_cycles(rand_range(300, 500));
+    expect_status_bits(32'h3, 32'h3, "SYNC_ERR with one lane held");
+    expect_kept(l, "sync error on a held lane");
+
+    // a held lane that is off stays off, and one enabled while held locks and stays held
+    set_lane(l, 0);
+    clk_cycles(600);
+    set_holds(1, 1);
+    clk_cycles(600);
+    expect_status_bits(32'h300, 32'h300 & ~locked_bit, "LOCKED of a lane that is off and held");
+    keep_words(0);
+    keep_words(1);
+    set_lane(l, 1);
+    wait_locked(l);
+    clk_cycles(600);
+    expect_status_bits(32'h300, 32'h300, "LOCKED of a lane enabled while held");
+    expect_kept(0, "both lanes held");
+    expect_kept(1, "both lanes held");
+    set_holds(0, 0);
+    wait_frame_idle();
+    settled_status(word);
+  endtask
+
+  // RESTART WINDOW, FRAMES AND SWEEP
+
+  task automatic hold_restarts();
+    int word;
+    int l;
+    l = rand32() & 1;
+    wait_frame_idle();
+    clk_cycles(rand_range(300, 600));
+
+    // held before an accepted strobe, so its captured pairs are the kept model, and
+    // released inside the restart window, whose rest still updates with zero gain
+    set_holds(l == 0, l == 1);
+    keep_words(l);
+    clk_cycles(2 * 256 + rand_range(0, 255));
+    strobe_now();
+    clk_cycles(rand_range(20, 120));
+    set_holds(0, 0);
+    clk_cycles(600);
+    for (int ch = 0; ch < 256; ch++)
+      if (model.in_capture(l, ch) && model.snapshot[l][ch] != snapshot_pair(kept_words[l][ch]))
+        fail($sformatf("lane %0d channel %0d: captured pair %08h is not the held model's", l, ch,
+                       model.snapshot[l][ch]));
+    wait_frame_idle();
+
+    // set inside the restart window, released after it
+    strobe_now();
+    clk_cycles(rand_range(20, 120));
+    set_holds(1, 1);
+    keep_words(0);
+    keep_words(1);
+    clk_cycles(600);
+    expect_kept(0, "held from inside the restart window");
+    expect_kept(1, "held from inside the restart window");
+    set_holds(0, 0);
+    wait_frame_idle();
+
+    // held across a whole restart window: the window ends on its count, so the release
+    // after it resumes adaptation at once
+    set_holds(l == 0, l == 1);
+    strobe_now();
+    clk_cycles(rand_range(300, 400));
+    keep_words(l);
+    set_holds(0, 0);
+    clk_cycles(256);
+    expect_adapted(l, "hold released after the restart window");
+    wait_frame_idle();
+
+    // a clear sweep zeroes the model of held lanes
+    set_holds(1, 1);
+    request_sweep(1);
+    wait_locked(0);
+    wait_locked(1);
+    for (int k = 0; k < 2; k++)
+      for (int ch = 0; ch < 256; ch++)
+        kept_words[k][ch] = '{0, 0, 0, 0, 0};
+    clk_cycles(600);
+    expect_kept(0, "held lanes after a clear sweep");
+    expect_kept(1, "held lanes after a clear sweep");
+    set_holds(0, 0);
+    clk_cycles(600);
+    settled_status(word);
+  endtask
+
+  // COEFFICIENT SATURATION FLAGS
+
+  // Every channel of both lanes sits on a rail after the saturation storm, so every sample of
+  // a lane that is not held saturates.
+  task automatic hold_saturation();
+    for (int ch = 0; ch < 256; ch++) begin
+      sat_sign[1][ch] = 1;
+      write_cal(1, ch, cal_word(2047, 2047, 255));
+    end
+    clk_cycles(40 * 256);
+
+    set_holds(1, 0);
+    expect_status_bits(32'h60, 32'h60, "COEF_SAT0 set before lane 0 was held");
+    clear_status(32'h60);
+    clk_cycles(300);
+    expect_status_bits(32'h60, 32'h40, "COEF_SAT with lane 0 held");
+    set_holds(0, 1);
+    clear_status(32'h60);
+    clk_cycles(300);
+    expect_status_bits(32'h60, 32'h20, "COEF_SAT with lane 1 held");
+    set_holds(1, 1);
+    clear_status(32'h60);
+    clk_cycles(300);
+    expect_status_bits(32'h60, 32'h00, "COEF_SAT with both lanes held");
+    set_holds(0, 0);
+    clk_cycles(300);
+    expect_status_bits(32'h60, 32'h60, "COEF_SAT after the hold is released");
+  endtask

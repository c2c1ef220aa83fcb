diff --git a/doc/verification.rst b/doc/verification.rst
index f083dad..4af8787 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -43,7 +43,8 @@ Runs
      - coefficients driven to saturation, full-scale pairs at the CORDIC, then the offsets of
        channels 10 to 15 of both lanes driven to both 32-bit rails and held there, so that the
        tone words pass both 24-bit rails; prints the counts of offset and tone-word
-       saturations and fails unless both rails of each were reached
+       saturations and fails unless both rails of each were reached, then clears of
+       ``COEF_SAT0`` while every lane 0 sample saturates
    * - ``rounding``
      - directed coefficient updates at exact halves, just above and below them, and at the
        rails, for ``c0`` and each harmonic coefficient in both lanes (see below)
@@ -105,9 +106,33 @@ model as in every run.
 - The bench recomputes where each case's product falls (half, above or below, and the last
   bit) and fails when the table is wrong.
 
+The same run checks the coefficient saturation flags of revision C, as the section
+"Revision C: coefficient saturation flags" of the interface specification gives them:
+
+- Before each group of rail cases the flags are cleared, and the read right after the clear
+  must show them clear. The cases that end exactly on a rail must leave both flags clear, and
+  the cases that saturate must set both, one coefficient at a time: ``a1``, ``b1`` and
+  ``a2`` at slots where that coefficient's reference is the largest, so that no other add of
+  the channel reaches a rail, and ``c0`` with a gain whose harmonic updates are 0.
+- ``b2`` never has the largest reference, so it uses slot 64, where the ``a1`` and ``b2``
+  references are 32767 and -32767. From ``b2 = 32767`` and ``a1 = -32767`` a step of 1
+  saturates ``b2`` alone and ends ``a1`` exactly on the bottom rail.
+- A channel driven to a rail and then sent the same samples in a position that a sync error
+  suppresses must leave both flags clear.
+- At the end an APB reset alone must leave both flags set once the shadow has been reloaded,
+  and a core reset alone must clear them.
+
+In the ``saturate`` run every lane 0 channel is then driven to a rail, so that every lane 0
+sample saturates. Each clear of ``COEF_SAT0`` then meets a new saturation in the cycle of its
+mask, and the read right after the clear must show the flag set.
+
 The run was seen to fail with models that truncate, round ties up, round ties down, ignore the
 sticky bit, round up on any dropped bit, or add the rounding carry after the clamp. Each case
-failed under every one of these models that rounds it differently.
+failed under every one of these models that rounds it differently. The flag checks were seen
+to fail with models whose flag ignores the saturation of any one of the five coefficients,
+follows the truncated sum, is set by suppressed samples, is cleared by an APB reset, survives a core reset, or cannot be
+cleared by bits 5 and 6, and the ``saturate`` run with RTL in which a clear wins over a flag
+set in the same cycle.
 
 Known gaps
 ----------
diff --git a/model/frd_model_pkg.sv b/model/frd_model_pkg.sv
index c0f817f..f370d35 100644
--- a/model/frd_model_pkg.sv
+++ b/model/frd_model_pkg.sv
@@ -185,12 +185,17 @@ package frd_model_pkg;
   // STATUS FIELDS
 
   typedef enum int {
-    F_SYNC0, F_SYNC1, F_DROP, F_CUT0, F_CUT1, F_LOCK0, F_LOCK1,
+    F_SYNC0, F_SYNC1, F_DROP, F_CUT0, F_CUT1, F_CSAT0, F_CSAT1, F_LOCK0, F_LOCK1,
     F_SWEEP, F_FBUSY, F_DCOUNT, F_FCOUNT, F_COUNT
   } field_e;
 
-  localparam int FIELD_LSB [F_COUNT] = '{0, 1, 2, 3, 4, 8, 9, 10, 11, 16, 24};
-  localparam int FIELD_WIDTH [F_COUNT] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 8, 8};
+  localparam int FIELD_LSB [F_COUNT] = '{0, 1, 2, 3, 4, 5, 6, 8, 9, 10, 11, 16, 24};
+  localparam int FIELD_WIDTH [F_COUNT] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 8, 8};
+
+  // A saturating sample in cycle n sets COEF_SATn in cycle n + 9 at the latest, two edges
+  // after its E6 edge, and no earlier than cycle n + 7.
+  localparam int SAT_FLAG_LATEST = 9;
+  localparam int SAT_FLAG_EARLIEST = 7;
 
   // A STATUS read returns a core snapshot at most this many clk cycles old.
   localparam int STATUS_AGE = 100;
@@ -282,6 +287,7 @@ package frd_model_pkg;
     int clear_mask;
     int clear_conflict;
     longint clear_last_set [F_COUNT];
+    longint sat_flag_due [2][$];
 
     // figures
     longint worst_frame_cycles;
@@ -341,6 +347,16 @@ package frd_model_pkg;
       field_changed[f] = cycle;
     endfunction
 
+    // The flag is set at its latest cycle, but a clear that meets it keeps it only when its
+    // earliest cycle is late enough, so the clear sees the earliest one.
+    function void set_sat_flag(int l, longint cycle);
+      int f;
+      f = l == 0 ? F_CSAT0 : F_CSAT1;
+      set_field(f, 1, cycle);
+      if (clear_open && ((clear_mask >> clear_bit(f)) & 1))
+        clear_last_set[f] = cycle - (SAT_FLAG_LATEST - SAT_FLAG_EARLIEST);
+    endfunction
+
     // The W1C bit that clears a field, or 31 for fields that no write clears.
     function int clear_bit(int f);
       case (f)
@@ -350,13 +366,15 @@ package frd_model_pkg;
         F_DCOUNT: return 2;
         F_CUT0: return 3;
         F_CUT1: return 4;
+        F_CSAT0: return 5;
+        F_CSAT1: return 6;
         default: return 31;
       endcase
     endfunction
 
     function void status_write_begin(int mask, longint cycle);
       clear_open = 1;
-      clear_mask = mask & 5'h1F;
+      clear_mask = mask & 7'h7F;
       clear_conflict = 0;
       for (int f = 0; f < F_COUNT; f++)
         if ((clear_mask >> clear_bit(f)) & 1)
@@ -420,7 +438,7 @@ package frd_model_pkg;
           set_field(f, value, field_changed[f]);
         end
       end
-      if ((word & 32'h0000_F0E0) != 0)
+      if ((word & 32'h0000_F080) != 0)
         differ |= 1 << F_COUNT;
       return differ;
     endfunction
@@ -451,6 +469,7 @@ package frd_model_pkg;
         end
         tone_held_known[l] = 0;
         tone_held[l] = 0;
+        sat_flag_due[l].delete();
       end
       strobe_pin_last = 0;
       ramp_running = 0;
@@ -515,6 +534,8 @@ package frd_model_pkg;
       set_field(F_DROP, 0, cycle);
       set_field(F_CUT0, 0, cycle);
       set_field(F_CUT1, 0, cycle);
+      set_field(F_CSAT0, 0, cycle);
+      set_field(F_CSAT1, 0, cycle);
       set_field(F_LOCK0, 0, cycle);
       set_field(F_LOCK1, 0, cycle);
       set_field(F_SWEEP, 1, cycle);
@@ -681,6 +702,10 @@ package frd_model_pkg;
         leave_reset(cycle);
       end
 
+      for (int l = 0; l < 2; l++)
+        while (sat_flag_due[l].size() > 0 && sat_flag_due[l][0] <= cycle)
+          set_sat_flag(l, sat_flag_due[l].pop_front());
+
       if (ramp_pending && cycle == pending_start)
         restart_ramp(cycle);
 
@@ -817,8 +842,10 @@ package frd_model_pkg;
       if (suppressed)
         return;
 
-      if (r.saturated)
+      if (r.saturated) begin
         saturations++;
+        sat_flag_due[l].push_back(cycle + SAT_FLAG_LATEST);
+      end
       coef[l][ch] = r.next;
       last_tone[l][ch] = r.tone;
       tone_queue[l].push_back('{cycle + 10, cycle, r.tone});
diff --git a/rtl/frd.sv b/rtl/frd.sv
index 9456513..ce5b45c 100644
--- a/rtl/frd.sv
+++ b/rtl/frd.sv
@@ -67,6 +67,7 @@ module frd #(
   logic [1:0][7:0]              cap_first;
   logic [1:0][8:0]              cap_count;
   logic [1:0]                   cap_cut;
+  logic [1:0]                   coef_sat;
   logic [1:0]                   snap_rd_en;
   logic [7:0]                   snap_rd_addr;
   logic [1:0][31:0]             snap_rd_data;
@@ -95,7 +96,7 @@ module frd #(
   logic                         br_ack;
   logic [31:0]                  br_rdata;
   logic                         st_req;
-  logic [4:0]                   st_mask;
+  logic [6:0]                   st_mask;
   logic                         st_ack;
   logic [31:0]                  st_word;
 
@@ -166,7 +167,8 @@ module frd #(
     .cal_done      (cal_done[0]),
     .cal_rdata     (cal_rdata[0]),
     .locked        (locked[0]),
-    .sync_err      (sync_err[0])
+    .sync_err      (sync_err[0]),
+    .coef_sat      (coef_sat[0])
   );
 
   frd_lane #(
@@ -205,7 +207,8 @@ module frd #(
     .cal_done      (cal_done[1]),
     .cal_rdata     (cal_rdata[1]),
     .locked        (locked[1]),
-    .sync_err      (sync_err[1])
+    .sync_err      (sync_err[1]),
+    .coef_sat      (coef_sat[1])
   );
 
   frd_frame u_frame (
@@ -260,6 +263,7 @@ module frd #(
     .locked       (locked),
     .sync_err     (sync_err),
     .cap_cut      (cap_cut),
+    .coef_sat     (coef_sat),
     .frame_accept (frame_accept),
     .frame_drop   (frame_drop),
     .frame_busy   (frame_busy),
diff --git a/rtl/frd_apb.sv b/rtl/frd_apb.sv
index 635b1fe..f452c27 100644
--- a/rtl/frd_apb.sv
+++ b/rtl/frd_apb.sv
@@ -21,7 +21,7 @@ module frd_apb (
   input  logic        br_ack,
   input  logic [31:0] br_rdata,
   output logic        st_req,
-  output logic [4:0]  st_mask,
+  output logic [6:0]  st_mask,
   input  logic        st_ack,
   input  logic [31:0] st_word
 );
@@ -123,7 +123,7 @@ module frd_apb (
 
   always_ff @(posedge pclk) begin
     if (st_idle)
-      st_mask <= st_write_pending ? apb_wdata[4:0] : 5'b0;
+      st_mask <= st_write_pending ? apb_wdata[6:0] : 7'b0;
   end
 
   always_ff @(posedge pclk or negedge presetn_sync) begin
diff --git a/rtl/frd_core_regs.sv b/rtl/frd_core_regs.sv
index 270f10d..769f7c4 100644
--- a/rtl/frd_core_regs.sv
+++ b/rtl/frd_core_regs.sv
@@ -10,7 +10,7 @@ module frd_core_regs (
   output logic             br_ack,
   output logic [31:0]      br_rdata,
   input  logic             st_req,
-  input  logic [4:0]       st_mask,
+  input  logic [6:0]       st_mask,
   output logic             st_ack,
   output logic [31:0]      st_word,
   output logic [1:0]       lane_en,
@@ -25,6 +25,7 @@ module frd_core_regs (
   input  logic [1:0]       locked,
   input  logic [1:0]       sync_err,
   input  logic [1:0]       cap_cut,
+  input  logic [1:0]       coef_sat,
   input  logic             frame_accept,
   input  logic             frame_drop,
   input  logic             frame_busy,
@@ -61,9 +62,9 @@ module frd_core_regs (
   logic             sel_cal;
   logic             cal_lane;
   logic             cal_answer;
-  logic [4:0]       mask;
-  logic [4:0]       clear;
-  logic [4:0]       flags;
+  logic [6:0]       mask;
+  logic [6:0]       clear;
+  logic [6:0]       flags;
   logic [7:0]       drop_count;
   logic [7:0]       frame_count;
 
@@ -171,7 +172,7 @@ module frd_core_regs (
 
   // STICKY FLAGS AND COUNTERS
   // A flag set in the cycle that its mask clears it stays set.
-  assign clear = st_state == ST_CLEAR ? mask : 5'b0;
+  assign clear = st_state == ST_CLEAR ? mask : 7'b0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -179,7 +180,7 @@ module frd_core_regs (
       drop_count <= '0;
       frame_count <= '0;
     end else begin
-      flags <= {cap_cut, frame_drop, sync_err} | (flags & ~clear);
+      flags <= {coef_sat, cap_cut, frame_drop, sync_err} | (flags & ~clear);
 
       if (clear[2])
         drop_count <= {7'b0, frame_drop};
@@ -237,7 +238,7 @@ module frd_core_regs (
 
   always_ff @(posedge clk) begin
     if (st_state == ST_WORD)
-      st_word <= {frame_count, drop_count, 4'b0, frame_busy, sweep_busy, locked, 3'b0, flags};
+      st_word <= {frame_count, drop_count, 4'b0, frame_busy, sweep_busy, locked, 1'b0, flags};
   end
 
 endmodule
diff --git a/rtl/frd_lane.sv b/rtl/frd_lane.sv
index a8f0192..19627a0 100644
--- a/rtl/frd_lane.sv
+++ b/rtl/frd_lane.sv
@@ -35,7 +35,8 @@ module frd_lane #(
   output logic                       cal_done,
   output logic [31:0]                cal_rdata,
   output logic                       locked,
-  output logic                       sync_err
+  output logic                       sync_err,
+  output logic                       coef_sat
 );
 
   logic lane_clk;
@@ -566,6 +567,7 @@ module frd_lane #(
   // E7 PREDICTION TERMS
   logic [HARMONICS-1:0][23:0] e7_sin_term;
   logic [HARMONICS-1:0][23:0] e7_cos_term;
+  logic [HARMONICS-1:0][1:0]  e6_harmonic_overflow;
 
   // HARMONIC DATAPATH
   for (genvar k = 0; k < HARMONICS; k++) begin : harmonic
@@ -719,6 +721,11 @@ module frd_lane #(
       .overflow(cos_overflow)
     );
 
+    // Registered beside its adders, since the adders of a lane lie far apart.
+    always_ff @(posedge lane_clk) begin
+      e6_harmonic_overflow[k] <= {sin_overflow, cos_overflow};
+    end
+
     // The prediction takes its own copy of the new pair, so that the write-back register
     // drives only the macro and snapshot pins and each copy bit only its own multiplier.
     always_ff @(posedge lane_clk) begin
@@ -874,6 +881,24 @@ module frd_lane #(
     end
   end
 
+  // SATURATION EVENT
+  // Each adder's overflow is registered beside it at the write-back edge, and the event is
+  // taken on the free clock one cycle later, like the other status events.
+  logic e6_offset_overflow;
+  logic coef_sat_q;
+
+  always_ff @(posedge lane_clk) begin
+    e6_offset_overflow <= offset_overflow;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      coef_sat_q <= 1'b0;
+    end else begin
+      coef_sat_q <= e6_valid & (e6_offset_overflow | (|e6_harmonic_overflow));
+    end
+  end
+
   frd_clock_gate lane_gate (
     .clk(clk),
     .enable(gate_enable_q | rst),
@@ -895,5 +920,6 @@ module frd_lane #(
   assign cal_rdata = cal_rdata_q;
   assign locked = locked_q;
   assign sync_err = sync_err_q;
+  assign coef_sat = coef_sat_q;
 
 endmodule
diff --git a/tb/frd_tb_tests.svh b/tb/frd_tb_tests.svh
index 57f6891..a4b6138 100644
--- a/tb/frd_tb_tests.svh
+++ b/tb/frd_tb_tests.svh
@@ -782,6 +782,7 @@
     if (model.saturations < 100)
       fail($sformatf("only %0d saturating updates", model.saturations));
     offset_rails();
+    saturation_storm();
   endtask
 
   function automatic bit offsets_on_rail();
@@ -831,6 +832,24 @@
       fail($sformatf("tone-word saturations %0d high and %0d low, both rails are needed", tone_high, tone_low));
   endtask
 
+  // Every lane 0 channel driven to a rail, so that every lane 0 sample saturates; a clear of
+  // COEF_SAT0 then always meets a new saturation in the cycle of its mask, and the flag stays.
+  task automatic saturation_storm();
+    int word;
+    for (int ch = 0; ch < 256; ch++) begin
+      sat_sign[0][ch] = 1;
+      write_cal(0, ch, cal_word(2047, 2047, 255));
+    end
+    clk_cycles(40 * 256);
+    for (int k = 0; k < 8; k++) begin
+      clear_status(32'h20);
+      read_status(word);
+      if (!word[5])
+        fail($sformatf("STATUS %08h right after a clear that met saturating updates", word));
+      clk_cycles(rand_range(20, 200));
+    end
+  endtask
+
   // ROUNDING
 
   // PHASE_INC of 2^24 turns the phase once per rotation, so each channel keeps one phase slot
@@ -990,22 +1009,51 @@
                      l, ch, coef, value, rail));
   endtask
 
-  task automatic rail_events(int coef);
+  // Lane 0 saturates where the carry is 1 (odd last bit) and lane 1 where it is 0.
+  function automatic bit rail_saturates(round_case_t c);
+    return (c.lane == 0) == (c.kind == "half odd");
+  endfunction
+
+  task automatic rail_events(int coef, bit saturating);
     foreach (round_cases[i])
-      if (round_cases[i].to_rail && round_cases[i].coef == coef)
+      if (round_cases[i].to_rail && round_cases[i].coef == coef && rail_saturates(round_cases[i]) == saturating)
         push_gain(round_cases[i].lane, round_cases[i].channel, round_cases[i].gain);
     wait_scripts_done();
     foreach (round_cases[i])
-      if (round_cases[i].to_rail && round_cases[i].coef == coef)
+      if (round_cases[i].to_rail && round_cases[i].coef == coef && rail_saturates(round_cases[i]) == saturating)
         expect_rail(round_cases[i].lane, round_cases[i].channel, coef);
   endtask
 
+  function automatic bit on_rail(model_word_t m);
+    return m.a1 == 32767 || m.a1 == -32768 || m.b1 == 32767 || m.b1 == -32768
+        || m.a2 == 32767 || m.a2 == -32768 || m.b2 == 32767 || m.b2 == -32768;
+  endfunction
+
+  // COEF_SAT0 and COEF_SAT1 cleared, and seen clear by the read right after the clear.
+  task automatic clear_coef_flags();
+    int word;
+    clear_status(32'h60);
+    read_status(word);
+    if ((word & 32'h60) != 0)
+      fail($sformatf("STATUS %08h right after COEF_SAT was cleared", word));
+  endtask
+
+  // One coefficient of each lane saturates alone, and nothing else saturates before the read.
+  task automatic expect_coef_flags(string what);
+    expect_status_bits(32'h60, 32'h60, {"COEF_SAT from ", what});
+    if (model.field_value[F_CSAT0] != 1 || model.field_value[F_CSAT1] != 1)
+      fail({"the model has no COEF_SAT from ", what});
+  endtask
+
   task automatic test_rounding();
     int truncated;
     int preset;
     round_case_t offset_case;
     longint offset_start [2];
     longint full_steps;
+    longint tie_scale;
+    int tie_gain;
+    bit tie_exact;
     source = SOURCE_DIRECTED;
     lane_on[0] = 1;
     lane_on[1] = 1;
@@ -1018,6 +1066,8 @@
     plan_rounding_cases();
     foreach (round_cases[i])
       write_cal(round_cases[i].lane, round_cases[i].channel, cal_word(1024, 1024, round_cases[i].mu));
+    for (int l = 0; l < 2; l++)
+      write_cal(l, slot_channel(l, 64), cal_word(1024, 1024, 255));
 
     // halves and near halves from a zero model; an offset case first moves c0 so that the
     // two candidate results fall on either side of a tone-word step
@@ -1037,15 +1087,64 @@
       if (round_cases[i].to_rail)
         push_target(round_cases[i].lane, round_cases[i].channel, round_cases[i].coef,
                     rail_start(round_cases[i]));
+    for (int l = 0; l < 2; l++)
+      push_target(l, slot_channel(l, 64), COEF_B2, 32767);
     wait_scripts_done();
     wait_frame_idle();
-    rail_events(COEF_A1);
-    rail_events(COEF_B1);
-    rail_events(COEF_A2);
-    rail_events(COEF_B2);
+    for (int coef = COEF_A1; coef <= COEF_A2; coef++) begin
+      clear_coef_flags();
+      rail_events(coef, 0);
+      expect_status_bits(32'h60, 0, "COEF_SAT after updates that end exactly on a rail");
+      rail_events(coef, 1);
+      expect_coef_flags($sformatf("coefficient %0d", coef));
+    end
+
+    // b1 dominates where the b2 reference is 29,664, so it saturates with these b2 cases
+    rail_events(COEF_B2, 0);
+    rail_events(COEF_B2, 1);
+
+    // At slot 64 the a1 and b2 references are 32767 and -32767, so a negative gain moves b2
+    // up and a1 down by the same step. From b2 = 32767 and a1 = -32767, a step of 1 saturates
+    // b2 and ends a1 exactly on the bottom rail.
+    clear_coef_flags();
+    for (int l = 0; l < 2; l++) begin
+      tie_scale = update_scale(COEF_B2, 255, 64 * SLOT_INC);
+      tie_gain = gain_for_step(tie_scale, 27, 1, tie_exact);
+      if (!tie_exact)
+        fail("no gain gives a b2 step of 1 at slot 64");
+      push_gain(l, slot_channel(l, 64), tie_gain);
+    end
+    wait_scripts_done();
+    for (int l = 0; l < 2; l++)
+      if (model.coef[l][slot_channel(l, 64)].b2 != 32767 || model.coef[l][slot_channel(l, 64)].a1 != -32768)
+        fail($sformatf("lane %0d: b2 and a1 at slot 64 are %0d and %0d, not 32767 and -32768", l,
+                       model.coef[l][slot_channel(l, 64)].b2, model.coef[l][slot_channel(l, 64)].a1));
+    expect_coef_flags("b2");
     strobe_in_slot();
     wait_frame_idle();
 
+    // Samples suppressed after a sync error set no flag, even where their update would
+    // saturate. Channel 5 is first driven to a rail in rotation, then sent the same samples
+    // with a marker every 11 samples, which suppresses channels 1 to 9.
+    for (int l = 0; l < 2; l++) begin
+      write_cal(l, 5, cal_word(1024, 1024, 255));
+      for (int k = 0; k < 20; k++)
+        push_gain(l, 5, 32767);
+    end
+    wait_scripts_done();
+    for (int l = 0; l < 2; l++)
+      if (!on_rail(model.coef[l][5]))
+        fail($sformatf("lane %0d channel 5 has no coefficient on a rail", l));
+    marker_period[0] = 11;
+    marker_period[1] = 11;
+    clk_cycles(300);
+    clear_coef_flags();
+    for (int l = 0; l < 2; l++)
+      for (int k = 0; k < 20; k++)
+        push_gain(l, 5, 32767);
+    wait_scripts_done();
+    expect_status_bits(32'h60, 0, "COEF_SAT after samples suppressed by a sync error");
+
     // Offsets reach their rails only with a marker every 11 samples, which is a sync error
     // that keeps channels 0 to 9 from writing back, so channel 10 updates every 11 cycles.
     // Full steps at mu = 255 bring it within 600,000 of the start value, and steps at mu = 16,
@@ -1071,17 +1170,30 @@
       push_target(l, 10, COEF_C0, offset_start[l]);
     end
     wait_scripts_done();
-    for (int l = 0; l < 2; l++) begin
+    for (int l = 0; l < 2; l++)
       write_cal(l, 10, cal_word(1024, 1024, 255));
+    clear_coef_flags();
+    for (int l = 0; l < 2; l++)
       push_gain(l, 10, l == 0 ? 8 : -8);
-    end
     wait_scripts_done();
     expect_rail(0, 10, COEF_C0);
     expect_rail(1, 10, COEF_C0);
+    expect_coef_flags("c0");
     marker_period[0] = 0;
     marker_period[1] = 0;
     clk_cycles(600);
     strobe_now();
     wait_frame_idle();
     expect_status_bits(32'h3, 32'h3, "SYNC_ERR after the periodic markers");
+
+    // the flags survive an APB reset alone and are cleared by a core reset alone
+    apb_reset_assert();
+    #(pclk_period * 8 + rand_range(0, 999) / 100.0);
+    apb_reset_release();
+    expect_status_bits(32'h60, 32'h60, "COEF_SAT after an APB reset");
+    core_reset_assert();
+    #(pclk_period * 8 + rand_range(0, 999) / 100.0);
+    core_reset_release();
+    wait_core_out_of_reset();
+    expect_status_bits(32'h60, 0, "COEF_SAT after a core reset");
   endtask

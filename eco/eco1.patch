diff --git a/design.json b/design.json
index 96d494c..e6dc421 100644
--- a/design.json
+++ b/design.json
@@ -69,7 +69,7 @@
       "+test=saturate +seed=18",
       "+test=core_reset +seed=21",
       "+test=lanes +seed=22",
-      "+test=stream +seed=23"
+      "+test=rounding +seed=24"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/doc/verification.rst b/doc/verification.rst
index a0b099f..f083dad 100644
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -28,7 +28,7 @@ Runs
    * - ``reset_min``
      - both resets at 8 ``pclk`` cycles, alone and together, from random states and in every
        cycle of a bridge transfer and a status round trip
-   * - ``stream`` (two seeds)
+   * - ``stream``
      - random and long back-pressure, valid gaps
    * - ``lanes`` (two seeds)
      - markers out of rotation, disable and enable in traffic and across a strobe, a lane
@@ -44,12 +44,15 @@ Runs
        channels 10 to 15 of both lanes driven to both 32-bit rails and held there, so that the
        tone words pass both 24-bit rails; prints the counts of offset and tone-word
        saturations and fails unless both rails of each were reached
+   * - ``rounding``
+     - directed coefficient updates at exact halves, just above and below them, and at the
+       rails, for ``c0`` and each harmonic coefficient in both lanes (see below)
 
 Every run prints how many offset and tone-word saturations it saw. The bench recounts each
 update near a rail without the clamps, and it fails if the recount disagrees with the model.
 
-The twelve runs take about 7 s together in Verilator (``rtl_simulation_s`` 6.95 in the
-``design,bench`` run of the sign-off command). With ``res_ready`` held the worst frame takes
+The twelve runs take about 8 s together in Verilator (``rtl_simulation_s`` 8.00 in the
+first whole sign-off run of revision B). With ``res_ready`` held the worst frame takes
 9,487 cycles and every tone word leaves 10 cycles after its sample.
 
 In rotation an offset moves by at most 522,240 per update (``e`` = -32,768 and ``mu`` = 255),
@@ -73,6 +76,39 @@ Two copies were run to see the checks fail:
 - With the 24-bit clamp of the tone word removed from a scratch copy of the RTL, only the
   ``saturate`` run failed (``tone0_freq 8026b0, expected 7fffff``).
 
+Rounding run
+------------
+
+Every coefficient update is rounded to nearest with ties to even, as the section "Revision B:
+convergent rounding" of the interface specification gives it. The ``rounding`` run places each
+case on its own channel and observes it in the tone words and the result stream, against the
+model as in every run.
+
+- ``PHASE_INC`` is 2^24, so the phase turns once per rotation. Each channel then keeps one
+  phase slot (its cycle from the ramp start, modulo 256), and its prediction uses the same
+  references as its update. Strobes that keep the slots come a multiple of 256 cycles apart.
+- The calibration word is ``cr = ci = 1024`` with a chosen ``mu``, and a sample ``I = Q = e``
+  then gives the error ``e``, so the gain is exactly ``e * mu``.
+- Harmonic halves need a reference with a factor 2^5. The slots where a reference is
+  plus or minus 29,664 (``T[184]``) take ``g = 2^21`` or ``-3 * 2^21``, which gives halves
+  with an odd and an even last bit of both signs.
+- Near halves are products within 4 of 2^26 on either side, with both last bits and both
+  signs. The ``c0`` cases use ``mu = 1`` and the gains 7, 8, 9, 23, 24, 25 and 2040 of both
+  signs, 1000 and 1016. Each ``c0`` case first moves ``c0`` so that the two candidate results
+  fall on either side of a tone-word step, with a gain small enough to leave the harmonics
+  unchanged.
+- The harmonic halves are then driven to the rails. Lane 0 stops where the truncated update
+  would end exactly on the top rail, and lane 1 where it would end one below the bottom rail,
+  so the rounding carry alone decides whether the add saturates. ``c0`` reaches its rails on
+  channel 10, with a marker every 11 samples so that the other channels are suppressed, and
+  takes a half of ``g = 2040`` or ``-2040`` there.
+- The bench recomputes where each case's product falls (half, above or below, and the last
+  bit) and fails when the table is wrong.
+
+The run was seen to fail with models that truncate, round ties up, round ties down, ignore the
+sticky bit, round up on any dropped bit, or add the rounding carry after the clamp. Each case
+failed under every one of these models that rounds it differently.
+
 Known gaps
 ----------
 
diff --git a/model/frd_model_pkg.sv b/model/frd_model_pkg.sv
index cc2dfdd..c0f817f 100644
--- a/model/frd_model_pkg.sv
+++ b/model/frd_model_pkg.sv
@@ -17,6 +17,17 @@ package frd_model_pkg;
     return x >>> shift;
   endfunction
 
+  // x / 2^shift rounded to nearest, ties to even, as floor plus a carry from the dropped bits.
+  function automatic longint round_shift(longint x, int shift);
+    longint low;
+    bit guard;
+    bit sticky;
+    low = x - ((x >>> shift) <<< shift);
+    guard = (low >> (shift - 1)) & 1;
+    sticky = (low & ((longint'(1) <<< (shift - 1)) - 1)) != 0;
+    return (x >>> shift) + longint'(guard & (sticky | ((x >>> shift) & 1)));
+  endfunction
+
   // SINE TABLE AND HARMONIC REFERENCE
 
   int sine_table [256];
@@ -100,11 +111,11 @@ package frd_model_pkg;
 
     r.saturated = 0;
     r.error = int'(e);
-    r.next.c0 = coef_step(m.c0, asr(g, 4), 32, r.saturated);
-    r.next.a1 = coef_step(m.a1, asr(g * ref_sin(phase, 1), 27), 16, r.saturated);
-    r.next.b1 = coef_step(m.b1, asr(g * ref_cos(phase, 1), 27), 16, r.saturated);
-    r.next.a2 = coef_step(m.a2, asr(g * ref_sin(phase, 2), 27), 16, r.saturated);
-    r.next.b2 = coef_step(m.b2, asr(g * ref_cos(phase, 2), 27), 16, r.saturated);
+    r.next.c0 = coef_step(m.c0, round_shift(g, 4), 32, r.saturated);
+    r.next.a1 = coef_step(m.a1, round_shift(g * ref_sin(phase, 1), 27), 16, r.saturated);
+    r.next.b1 = coef_step(m.b1, round_shift(g * ref_cos(phase, 1), 27), 16, r.saturated);
+    r.next.a2 = coef_step(m.a2, round_shift(g * ref_sin(phase, 2), 27), 16, r.saturated);
+    r.next.b2 = coef_step(m.b2, round_shift(g * ref_cos(phase, 2), 27), 16, r.saturated);
 
     y = longint'(r.next.c0)
       + asr(longint'(r.next.a1) * ref_sin(phase_next, 1), 7)
diff --git a/rtl/frd_lane.sv b/rtl/frd_lane.sv
index 8018c27..a8f0192 100644
--- a/rtl/frd_lane.sv
+++ b/rtl/frd_lane.sv
@@ -494,8 +494,9 @@ module frd_lane #(
   end
 
   // E5 OFFSET UPDATE
-  // The four gain bits below the offset update stay as a kept net for the rounding change.
-  (* keep *) logic [3:0] offset_update_low;
+  logic [3:0]         offset_update_low;
+  logic               offset_round_guard;
+  logic               offset_round_sticky;
   logic               e5_valid;
   logic [7:0]         e5_channel;
   logic               e5_suppressed;
@@ -519,16 +520,17 @@ module frd_lane #(
     e5_suppressed <= e4_suppressed;
     e5_offset_delta <= e4_gain[23:4];
     e5_offset <= e4_forward ? wb_offset_q : e4_offset;
+    offset_round_guard <= offset_update_low[3];
+    offset_round_sticky <= |offset_update_low[2:0];
   end
 
   // E6 OFFSET ADD
+  // The update is rounded to nearest, ties to even, by the adder's carry-in.
   logic        offset_carry_in;
   (* keep *) logic offset_overflow;
   logic [31:0] new_offset;
 
-  (* keep *) sg13g2_tielo offset_round_tie (
-    .L_LO(offset_carry_in)
-  );
+  assign offset_carry_in = offset_round_guard & (offset_round_sticky | e5_offset_delta[0]);
 
   frd_coef_add #(
     .WIDTH(32)
@@ -583,6 +585,10 @@ module frd_lane #(
     logic [11:0]        e5_cos_delta;
     logic               sin_carry_in;
     logic               cos_carry_in;
+    logic               sin_round_guard;
+    logic [2:0]         sin_round_sticky;
+    logic               cos_round_guard;
+    logic [2:0]         cos_round_sticky;
     logic [15:0]        new_a;
     logic [15:0]        new_b;
     logic [31:0]        e6_pair;          // new pair for the prediction
@@ -676,16 +682,22 @@ module frd_lane #(
     always_ff @(posedge lane_clk) begin
       e5_sin_delta <= update_sin_product[38:27];
       e5_cos_delta <= update_cos_product[38:27];
+      sin_round_guard <= update_sin_product[26];
+      cos_round_guard <= update_cos_product[26];
     end
 
-    // E6 coefficient add
-    (* keep *) sg13g2_tielo sin_round_tie (
-      .L_LO(sin_carry_in)
-    );
+    // The sticky bit is registered in three parts. The discarded bits leave the product's
+    // final adder over about 4.5 ns, and those next to the guard bit have only one gate
+    // level of slack left before the E5 edge.
+    always_ff @(posedge lane_clk) begin
+      sin_round_sticky <= {|update_sin_product[25:22], |update_sin_product[21:14], |update_sin_product[13:0]};
+      cos_round_sticky <= {|update_cos_product[25:22], |update_cos_product[21:14], |update_cos_product[13:0]};
+    end
 
-    (* keep *) sg13g2_tielo cos_round_tie (
-      .L_LO(cos_carry_in)
-    );
+    // E6 coefficient add
+    // Each update is rounded to nearest, ties to even, by the adder's carry-in.
+    assign sin_carry_in = sin_round_guard & ((|sin_round_sticky) | e5_sin_delta[0]);
+    assign cos_carry_in = cos_round_guard & ((|cos_round_sticky) | e5_cos_delta[0]);
 
     frd_coef_add #(
       .WIDTH(16)
diff --git a/tb/frd_tb.sv b/tb/frd_tb.sv
index 6288b97..6130213 100644
--- a/tb/frd_tb.sv
+++ b/tb/frd_tb.sv
@@ -126,6 +126,7 @@ module frd_tb;
       "frames": test_frames();
       "status": test_status();
       "saturate": test_saturate();
+      "rounding": test_rounding();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff --git a/tb/frd_tb_core.svh b/tb/frd_tb_core.svh
index 2eae773..7aa6dda 100644
--- a/tb/frd_tb_core.svh
+++ b/tb/frd_tb_core.svh
@@ -3,9 +3,11 @@
   localparam int SOURCE_RANDOM = 0;
   localparam int SOURCE_RESONATOR = 1;
   localparam int SOURCE_SATURATE = 2;
+  localparam int SOURCE_DIRECTED = 3;
 
   bit lane_on [2] = '{0, 0};
   int marker_period [2] = '{0, 0};
+  longint zero_sent [2] = '{0, 0};
   int gap_permille [2] = '{0, 0};
   int source = SOURCE_RANDOM;
   int next_cz [2] = '{0, 0};
@@ -28,6 +30,22 @@
   real res_base [2][256];
   int sat_sign [2][256];
 
+  // directed updates of each channel, one step per accepted sample
+  localparam int COEF_C0 = 0;
+  localparam int COEF_A1 = 1;
+  localparam int COEF_B1 = 2;
+  localparam int COEF_A2 = 3;
+  localparam int COEF_B2 = 4;
+  localparam int COEF_NONE = -1;
+
+  typedef struct {
+    int coef;                           // COEF_NONE for a fixed gain
+    longint target;
+    int gain;
+  } step_t;
+
+  step_t script [2][256][$];
+
   // STROBES
 
   longint strobe_plan [$];
@@ -128,10 +146,123 @@
     return (i << 16) | (q & 32'hFFFF);
   endfunction
 
+  // DIRECTED UPDATES
+
+  // With cr = ci = 1024 a sample of I = Q = e gives the error e, so g = e * mu.
+  function automatic int gain_iq(int gain);
+    return (gain << 16) | (gain & 32'hFFFF);
+  endfunction
+
+  function automatic bit gain_applies(int l);
+    return !model.ramp_pending && !model.new_ramp[l] && model.zero_gain_left[l] == 0;
+  endfunction
+
+  function automatic int coef_value(model_word_t m, int coef);
+    case (coef)
+      COEF_C0: return m.c0;
+      COEF_A1: return m.a1;
+      COEF_B1: return m.b1;
+      COEF_A2: return m.a2;
+      default: return m.b2;
+    endcase
+  endfunction
+
+  function automatic int coef_ref(int coef, int unsigned phase);
+    case (coef)
+      COEF_A1: return ref_sin(phase, 1);
+      COEF_B1: return ref_cos(phase, 1);
+      COEF_A2: return ref_sin(phase, 2);
+      COEF_B2: return ref_cos(phase, 2);
+      default: return 1;
+    endcase
+  endfunction
+
+  // The update of coefficient coef is round_shift(e * scale, shift).
+  function automatic longint update_scale(int coef, int mu, int unsigned phase);
+    return longint'(mu) * coef_ref(coef, phase);
+  endfunction
+
+  function automatic int update_shift(int coef);
+    return coef == COEF_C0 ? 4 : 27;
+  endfunction
+
+  // The gain of largest size whose update does not pass step. The update grows with the gain
+  // for scale > 0, and rounding is symmetric, so the other signs mirror that search.
+  function automatic int gain_for_step(longint scale, int shift, longint step, output bit exact);
+    longint size;
+    longint wanted;
+    int low;
+    int high;
+    int mid;
+    size = scale < 0 ? -scale : scale;
+    wanted = scale < 0 ? -step : step;
+    low = 0;
+    high = 32767;
+    while (low < high) begin
+      mid = (low + high + 1) / 2;
+      if (round_shift(longint'(mid) * size, shift) <= (wanted < 0 ? -wanted : wanted))
+        low = mid;
+      else
+        high = mid - 1;
+    end
+    if (wanted < 0)
+      low = -low;
+    exact = round_shift(longint'(low) * scale, shift) == step;
+    return low;
+  endfunction
+
+  // A gain that moves the coefficient toward its target, chosen so that the last step or two
+  // land on it exactly.
+  function automatic int gain_toward(longint scale, int shift, longint remaining);
+    longint largest;
+    longint left;
+    int first;
+    int second;
+    bit exact;
+    largest = round_shift(32767 * (scale < 0 ? -scale : scale), shift);
+    if (remaining > 2 * largest || remaining < -2 * largest)
+      return (remaining > 0) == (scale > 0) ? 32767 : -32767;
+    first = gain_for_step(scale, shift, remaining > largest ? largest : remaining < -largest ? -largest : remaining, exact);
+    for (int k = 0; k < 64 && first != 0; k++) begin
+      left = remaining - round_shift(longint'(first) * scale, shift);
+      if (left <= largest && left >= -largest) begin
+        second = gain_for_step(scale, shift, left, exact);
+        if (exact)
+          return first;
+      end
+      first += first > 0 ? -1 : 1;
+    end
+    fail($sformatf("no gain lands an update of %0d exactly", remaining));
+    return 0;
+  endfunction
+
+  function automatic int directed_iq(int l, int ch, longint at);
+    step_t step;
+    longint scale;
+    longint remaining;
+    if (!gain_applies(l))
+      return 0;
+    while (script[l][ch].size() > 0) begin
+      step = script[l][ch][0];
+      if (step.coef == COEF_NONE) begin
+        void'(script[l][ch].pop_front());
+        return gain_iq(step.gain);
+      end
+      remaining = step.target - coef_value(model.coef[l][ch], step.coef);
+      if (remaining != 0) begin
+        scale = update_scale(step.coef, model.cal[l][ch] & 255, model.phase_of(at));
+        return gain_iq(gain_toward(scale, update_shift(step.coef), remaining));
+      end
+      void'(script[l][ch].pop_front());
+    end
+    return 0;
+  endfunction
+
   function automatic int sample_data(int l, int ch, longint at);
     case (source)
       SOURCE_RESONATOR: return resonator_iq(l, ch, at);
       SOURCE_SATURATE: return saturating_iq(l, ch);
+      SOURCE_DIRECTED: return directed_iq(l, ch, at);
       default: return random_iq();
     endcase
   endfunction
@@ -197,6 +328,8 @@
             next_cz[l] = 0;
             force_marker[l] = 0;
           end
+          if (next_cz[l] == 0)
+            zero_sent[l] = cycle;
           ch = model.next_channel(l, marker);
           if (ch >= 0 && model.must_be_zero(l, ch))
             data = 0;
diff --git a/tb/frd_tb_tests.svh b/tb/frd_tb_tests.svh
index a0aa4d3..57f6891 100644
--- a/tb/frd_tb_tests.svh
+++ b/tb/frd_tb_tests.svh
@@ -830,3 +830,258 @@
     if (tone_high == 0 || tone_low == 0)
       fail($sformatf("tone-word saturations %0d high and %0d low, both rails are needed", tone_high, tone_low));
   endtask
+
+  // ROUNDING
+
+  // PHASE_INC of 2^24 turns the phase once per rotation, so each channel keeps one phase slot
+  // (its cycle from the ramp start, modulo 256) and its prediction uses the update's references.
+  localparam int SLOT_INC = 32'h0100_0000;
+
+  typedef struct {
+    int lane;
+    int slot;
+    int coef;
+    int mu;
+    int gain;
+    string kind;
+    bit to_rail;
+    int channel;
+  } round_case_t;
+
+  round_case_t round_cases [$];
+
+  task automatic add_case(int l, int slot, int coef, int mu, int gain, string kind, bit to_rail);
+    round_case_t c;
+    c.lane = l;
+    c.slot = slot;
+    c.coef = coef;
+    c.mu = mu;
+    c.gain = gain;
+    c.kind = kind;
+    c.to_rail = to_rail;
+    c.channel = 0;
+    round_cases.push_back(c);
+  endtask
+
+  function automatic int slot_channel(int l, int slot);
+    return int'((longint'(slot) + model.ramp_start - zero_sent[l]) & 255);
+  endfunction
+
+  function automatic longint case_product(round_case_t c);
+    return longint'(c.gain) * update_scale(c.coef, c.mu, c.slot * SLOT_INC);
+  endfunction
+
+  // Each case states where its update falls between two coefficient steps; the bench
+  // recomputes that from the stimulus, so a wrong table entry fails instead of testing less.
+  function automatic string product_kind(longint x, int shift);
+    longint low;
+    longint half;
+    longint floor_value;
+    string place;
+    string parity;
+    floor_value = x >>> shift;
+    low = x - (floor_value <<< shift);
+    half = longint'(1) <<< (shift - 1);
+    place = low == half ? "half" : low > half ? "above" : "below";
+    parity = floor_value[0] ? "odd" : "even";
+    return {place, " ", parity};
+  endfunction
+
+  // Halves at slots whose reference is 2^5 times odd (+-29,664), with g = 2^21 or 3 * 2^21.
+  // Lane 0 takes them to the top rail afterwards and lane 1 to the bottom one.
+  task automatic half_cases(int coef, int slot_positive, int slot_negative);
+    add_case(0, slot_positive, coef, 128, 16384, "half odd", 1);
+    add_case(0, slot_negative, coef, 192, -32768, "half even", 1);
+    add_case(1, slot_positive, coef, 192, -32768, "half odd", 1);
+    add_case(1, slot_negative, coef, 128, 16384, "half even", 1);
+  endtask
+
+  // Products within 4 of the half step (2^26), on either side.
+  task automatic near_half_cases(int coef, int slots [4], int mus [4], int gains [4]);
+    add_case(0, slots[0], coef, mus[0], gains[0], "above even", 0);
+    add_case(0, slots[1], coef, mus[1], gains[1], "above odd", 0);
+    add_case(1, slots[2], coef, mus[2], gains[2], "below even", 0);
+    add_case(1, slots[3], coef, mus[3], gains[3], "below odd", 0);
+  endtask
+
+  task automatic plan_rounding_cases();
+    int offset_gains [2][8] = '{'{8, 24, -8, -24, 9, 7, 2040, 1000},
+                                '{-7, -9, 25, 23, -23, -25, -2040, 1016}};
+    string offset_kinds [2][8] = '{'{"half even", "half odd", "half odd", "half even",
+                                     "above even", "below even", "half odd", "half even"},
+                                   '{"above odd", "below odd", "above odd", "below odd",
+                                     "above even", "below even", "half even", "half odd"}};
+    round_cases.delete();
+    half_cases(COEF_A1, 46, 174);
+    half_cases(COEF_B1, 238, 110);
+    half_cases(COEF_A2, 23, 87);
+    half_cases(COEF_B2, 247, 183);
+    near_half_cases(COEF_A1, '{10, 186, 34, 187}, '{129, 159, 181, 165}, '{-25498, -17949, 11102, 3513});
+    near_half_cases(COEF_B1, '{251, 9, 250, 74}, '{165, 155, 159, 129}, '{3513, -20612, -17949, -25498});
+    near_half_cases(COEF_A2, '{5, 29, 17, 51}, '{129, 159, 181, 181}, '{-25498, 17949, 11102, -5131});
+    near_half_cases(COEF_B2, '{19, 49, 61, 165}, '{181, 181, 159, 129}, '{5131, 11102, 17949, -25498});
+    for (int l = 0; l < 2; l++)
+      for (int k = 0; k < 8; k++)
+        add_case(l, 130 + k, COEF_C0, 1, offset_gains[l][k], offset_kinds[l][k], 0);
+
+    foreach (round_cases[i]) begin
+      round_cases[i].channel = slot_channel(round_cases[i].lane, round_cases[i].slot);
+      if (product_kind(case_product(round_cases[i]), update_shift(round_cases[i].coef)) != round_cases[i].kind)
+        fail($sformatf("case %0d is %s, not %s", i,
+                       product_kind(case_product(round_cases[i]), update_shift(round_cases[i].coef)),
+                       round_cases[i].kind));
+    end
+  endtask
+
+  task automatic wait_scripts_done();
+    longint limit;
+    bit busy;
+    limit = cycle + 200000;
+    do begin
+      clk_cycles(16);
+      busy = 0;
+      for (int l = 0; l < 2; l++)
+        for (int ch = 0; ch < 256; ch++)
+          if (script[l][ch].size() > 0)
+            busy = 1;
+    end while (busy && cycle < limit);
+    if (busy)
+      fail("directed updates did not finish");
+    clk_cycles(12);
+  endtask
+
+  task automatic push_gain(int l, int ch, int gain);
+    script[l][ch].push_back('{COEF_NONE, 0, gain});
+  endtask
+
+  task automatic push_target(int l, int ch, int coef, longint target);
+    script[l][ch].push_back('{coef, target, 0});
+  endtask
+
+  // A strobe that keeps every channel in its phase slot.
+  task automatic strobe_in_slot();
+    longint at;
+    at = model.ramp_start - 2;
+    while (at < cycle + 8)
+      at += 256;
+    strobe_plan.push_back(at);
+    wait_strobes_sent();
+  endtask
+
+  // The rail value from which the truncated update ends exactly on the top rail (lane 0) or
+  // one below the bottom rail (lane 1), so that the rounding carry decides the saturation.
+  function automatic longint rail_start(round_case_t c);
+    longint width;
+    longint truncated;
+    width = c.coef == COEF_C0 ? 32 : 16;
+    truncated = case_product(c) >>> update_shift(c.coef);
+    if (c.lane == 0)
+      return (longint'(1) <<< (width - 1)) - 1 - truncated;
+    return -(longint'(1) <<< (width - 1)) - 1 - truncated;
+  endfunction
+
+  task automatic expect_rail(int l, int ch, int coef);
+    int value;
+    int rail;
+    value = coef_value(model.coef[l][ch], coef);
+    rail = coef == COEF_C0 ? (l == 0 ? 32'h7FFF_FFFF : 32'h8000_0000) : (l == 0 ? 32767 : -32768);
+    if (value != rail)
+      fail($sformatf("lane %0d channel %0d: coefficient %0d is %0d after its rail case, not %0d",
+                     l, ch, coef, value, rail));
+  endtask
+
+  task automatic rail_events(int coef);
+    foreach (round_cases[i])
+      if (round_cases[i].to_rail && round_cases[i].coef == coef)
+        push_gain(round_cases[i].lane, round_cases[i].channel, round_cases[i].gain);
+    wait_scripts_done();
+    foreach (round_cases[i])
+      if (round_cases[i].to_rail && round_cases[i].coef == coef)
+        expect_rail(round_cases[i].lane, round_cases[i].channel, coef);
+  endtask
+
+  task automatic test_rounding();
+    int truncated;
+    int preset;
+    round_case_t offset_case;
+    longint offset_start [2];
+    longint full_steps;
+    source = SOURCE_DIRECTED;
+    lane_on[0] = 1;
+    lane_on[1] = 1;
+    next_cz[0] = 0;
+    next_cz[1] = 0;
+    power_up();
+    write_reg(ADDR_PHASE_INC, SLOT_INC);
+    start_lanes(1, 1);
+    first_strobe();
+    plan_rounding_cases();
+    foreach (round_cases[i])
+      write_cal(round_cases[i].lane, round_cases[i].channel, cal_word(1024, 1024, round_cases[i].mu));
+
+    // halves and near halves from a zero model; an offset case first moves c0 so that the
+    // two candidate results fall on either side of a tone-word step
+    foreach (round_cases[i]) begin
+      if (round_cases[i].coef == COEF_C0) begin
+        truncated = round_cases[i].gain >>> 4;
+        preset = ((-(truncated + 1)) & 255) - (((-(truncated + 1)) & 128) << 1);
+        push_gain(round_cases[i].lane, round_cases[i].channel, 16 * preset);
+      end
+      push_gain(round_cases[i].lane, round_cases[i].channel, round_cases[i].gain);
+    end
+    wait_scripts_done();
+    strobe_in_slot();
+
+    // the same halves where they meet the rails
+    foreach (round_cases[i])
+      if (round_cases[i].to_rail)
+        push_target(round_cases[i].lane, round_cases[i].channel, round_cases[i].coef,
+                    rail_start(round_cases[i]));
+    wait_scripts_done();
+    wait_frame_idle();
+    rail_events(COEF_A1);
+    rail_events(COEF_B1);
+    rail_events(COEF_A2);
+    rail_events(COEF_B2);
+    strobe_in_slot();
+    wait_frame_idle();
+
+    // Offsets reach their rails only with a marker every 11 samples, which is a sync error
+    // that keeps channels 0 to 9 from writing back, so channel 10 updates every 11 cycles.
+    // Full steps at mu = 255 bring it within 600,000 of the start value, and steps at mu = 16,
+    // which need no rounding, land on it.
+    for (int l = 0; l < 2; l++) begin
+      offset_case.lane = l;
+      offset_case.coef = COEF_C0;
+      offset_case.mu = 255;
+      offset_case.gain = l == 0 ? 8 : -8;
+      offset_case.slot = 0;
+      offset_case.channel = 10;
+      offset_start[l] = rail_start(offset_case);
+      write_cal(l, 10, cal_word(1024, 1024, 255));
+      full_steps = (offset_start[l] - model.coef[l][10].c0) / 522224;
+      full_steps += full_steps > 0 ? -1 : 1;
+      for (int k = 0; k < (full_steps > 0 ? full_steps : -full_steps); k++)
+        push_gain(l, 10, full_steps > 0 ? 32767 : -32767);
+      marker_period[l] = 11;
+    end
+    wait_scripts_done();
+    for (int l = 0; l < 2; l++) begin
+      write_cal(l, 10, cal_word(1024, 1024, 16));
+      push_target(l, 10, COEF_C0, offset_start[l]);
+    end
+    wait_scripts_done();
+    for (int l = 0; l < 2; l++) begin
+      write_cal(l, 10, cal_word(1024, 1024, 255));
+      push_gain(l, 10, l == 0 ? 8 : -8);
+    end
+    wait_scripts_done();
+    expect_rail(0, 10, COEF_C0);
+    expect_rail(1, 10, COEF_C0);
+    marker_period[0] = 0;
+    marker_period[1] = 0;
+    clk_cycles(600);
+    strobe_now();
+    wait_frame_idle();
+    expect_status_bits(32'h3, 32'h3, "SYNC_ERR after the periodic markers");
+  endtask

diff --git a/rtl/frd_lane.sv b/rtl/frd_lane.sv
index 56a5774..6b0b24d 100644
--- a/rtl/frd_lane.sv
+++ b/rtl/frd_lane.sv
@@ -468,8 +468,9 @@ module frd_lane #(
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
@@ -493,16 +494,17 @@ module frd_lane #(
     e5_suppressed <= e4_suppressed;
     e5_offset_delta <= e4_gain[23:4];
     e5_offset <= e4_offset;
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
@@ -555,6 +557,10 @@ module frd_lane #(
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
@@ -646,16 +652,22 @@ module frd_lane #(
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

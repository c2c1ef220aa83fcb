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
index 88061da..ee5758c 100644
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

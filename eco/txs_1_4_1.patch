The step-of-0 repair of releases 1.2.1, 1.3.1 and 1.4.1: the quantizer's squared error is carried
in 31 bits. A step of 0 (a configuration set that was never loaded) puts every coefficient in the
dead zone, where the error is the magnitude itself; at -32768 its square is 2^30, which the
30-bit lane output wrapped to 0. Applied after eco/txs_1_1.patch (release 1.2.1) or after
eco/txs_1_1.patch and eco/txs_1_3.patch (releases 1.3.1 and 1.4.1).

diff --git a/rtl/txs_cost_engine.sv b/rtl/txs_cost_engine.sv
--- a/rtl/txs_cost_engine.sv
+++ b/rtl/txs_cost_engine.sv
@@ -169,7 +169,7 @@
   // quantizer lanes
   logic [LANES-1:0]        nonzero_1;
   logic [LANES-1:0][13:0]  level_4;
-  logic [LANES-1:0][29:0]  square_5;
+  logic [LANES-1:0][30:0]  square_5;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     txs_quantizer u_quantizer (
diff --git a/rtl/txs_quantizer.sv b/rtl/txs_quantizer.sv
--- a/rtl/txs_quantizer.sv
+++ b/rtl/txs_quantizer.sv
@@ -26,13 +26,14 @@
 
   output logic                   nonzero,
   output logic [13:0]            level,
-  output logic [29:0]            square
+  output logic [30:0]            square
 );
 
   // With 4 <= s <= 32767 and |c| <= 32768, n = |c| + floor(s/2) stays below 2^16 and the
   // level is at most 8192. A dead-zone error is below 3s/4, so every error magnitude is at
   // most 24575. Before the correction the error m - q0 s lies in [-floor(s/2), 2s - floor(s/2)),
-  // inside 17 signed bits.
+  // inside 17 signed bits. A step of 0 puts every coefficient in the dead zone, where the error
+  // is the magnitude itself and reaches 32768, so the square takes 31 bits.
   localparam int LEVEL_W = 14;
   localparam int RESIDUE_W = 17;
 
@@ -324,7 +325,7 @@
   assign square_4 = error_4 * error_4;
 
   always_ff @(posedge clk_5) begin
-    square <= square_4[29:0];
+    square <= square_4[30:0];
   end
 
   // multiplier operands hold while their lane has no coefficient outside the dead zone
diff --git a/rtl/txs_rate.sv b/rtl/txs_rate.sv
--- a/rtl/txs_rate.sv
+++ b/rtl/txs_rate.sv
@@ -25,7 +25,7 @@
   input  logic                          set_3,
   input  logic                          first_4,
   input  logic [LANES-1:0][13:0]        level_4,
-  input  logic [LANES-1:0][29:0]        square_5,
+  input  logic [LANES-1:0][30:0]        square_5,
 
   input  logic                          first_5,
   input  logic                          last_5,

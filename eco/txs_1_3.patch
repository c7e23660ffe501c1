Release 1.3: a clock gate on each memory clock port, behind the clock-gate wrapper, its enable the
signal that the port samples at the same edge, so that an edge reaches a port only in a cycle that
reads or writes through it. The kit's memory views charge every clock edge the same energy, and in
release 1.1 the twelve ports drew 31.8 mW at full load, about half of it on edges in cycles without
an access (run record r16). Applied after eco/txs_1_1.patch.

diff --git a/rtl/txs_combiner.sv b/rtl/txs_combiner.sv
--- a/rtl/txs_combiner.sv
+++ b/rtl/txs_combiner.sv
@@ -185,6 +185,7 @@
 
   txs_rf_64x64 u_node_costs (
     .clk            (clk),
+    .test_enable    (scan_en),
     .read_enable    (read_enable),
     .read_address   (read_address),
     .read_data      (read_data),
diff --git a/rtl/txs_queue.sv b/rtl/txs_queue.sv
--- a/rtl/txs_queue.sv
+++ b/rtl/txs_queue.sv
@@ -384,6 +384,7 @@
 
     txs_sram_256x128 u_sram (
       .clk         (unit_clk),
+      .test_enable (scan_en),
       .enable      (sram_read | sram_write),
       .write       (sram_write),
       .address     (sram_read ? {head_slot[SLOT_W-1:1], read_word} : candidate_address),
diff --git a/rtl/txs_rf_64x64.sv b/rtl/txs_rf_64x64.sv
--- a/rtl/txs_rf_64x64.sv
+++ b/rtl/txs_rf_64x64.sv
@@ -1,6 +1,10 @@
-// Two-port 64x64 register file macro with a bit write mask
+// Two-port 64x64 register file macro with a bit write mask. Each clock port has a gate of its
+// own, whose enable is the signal that the port samples at the same edge, so that an edge reaches
+// a port only in a cycle that reads or writes through it: the kit's views charge every clock edge
+// the same energy, enabled or not. The read data holds between reads, so nothing else changes.
 module txs_rf_64x64 (
   input  logic          clk,
+  input  logic          test_enable,
   input  logic          read_enable,
   input  logic [5:0]    read_address,
   output logic [63:0]   read_data,
@@ -10,12 +14,29 @@
   input  logic [63:0]   write_mask
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  txs_clock_gate u_read_clock_gate (
+    .clk          (clk),
+    .enable       (read_enable),
+    .test_enable  (test_enable),
+    .gated_clk    (read_clk)
+  );
+
+  txs_clock_gate u_write_clock_gate (
+    .clk          (clk),
+    .enable       (write_enable),
+    .test_enable  (test_enable),
+    .gated_clk    (write_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk       (clk),
+    .rclk       (read_clk),
     .ren_in     (read_enable),
     .raddr_in   (read_address),
     .rdata_out  (read_data),
-    .wclk       (clk),
+    .wclk       (write_clk),
     .wen_in     (write_enable),
     .waddr_in   (write_address),
     .wdata_in   (write_data),
diff --git a/rtl/txs_sram_256x128.sv b/rtl/txs_sram_256x128.sv
--- a/rtl/txs_sram_256x128.sv
+++ b/rtl/txs_sram_256x128.sv
@@ -1,6 +1,10 @@
-// Single-port 256x128 SRAM macro
+// Single-port 256x128 SRAM macro. Its clock has a gate whose enable is the select that the macro
+// samples at the same edge, so that an edge reaches it only in a cycle that reads or writes: the
+// kit's view charges every clock edge the same energy, selected or not. The read data holds
+// between reads, so nothing else changes.
 module txs_sram_256x128 (
   input  logic          clk,
+  input  logic          test_enable,
   input  logic          enable,
   input  logic          write,
   input  logic [7:0]    address,
@@ -8,8 +12,17 @@
   output logic [127:0]  read_data
 );
 
+  logic macro_clk;
+
+  txs_clock_gate u_clock_gate (
+    .clk          (clk),
+    .enable       (enable),
+    .test_enable  (test_enable),
+    .gated_clk    (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk      (clk),
+    .clk      (macro_clk),
     .ce_in    (enable),
     .we_in    (write),
     .addr_in  (address),
diff --git a/rtl/txs_transpose.sv b/rtl/txs_transpose.sv
--- a/rtl/txs_transpose.sv
+++ b/rtl/txs_transpose.sv
@@ -188,6 +188,7 @@
 
     txs_rf_64x64 u_bank (
       .clk            (clk),
+      .test_enable    (scan_en),
       .read_enable    (read_enable[bank]),
       .read_address   (read_address[bank]),
       .read_data      (bank_data[bank]),

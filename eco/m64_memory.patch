diff -ruN a/rtl/ilv_sram_2x256x64.sv b/rtl/ilv_sram_2x256x64.sv
--- a/rtl/ilv_sram_2x256x64.sv
+++ b/rtl/ilv_sram_2x256x64.sv
@@ -0,0 +1,33 @@
+// ----------------------------------------------------------------------------
+// ilv_sram_2x256x64.sv : 256 x 128 bank of two 256 x 64 SRAMs
+// ----------------------------------------------------------------------------
+module ilv_sram_2x256x64 (
+  input  logic         clk,
+  input  logic         ce_in,
+  input  logic         we_in,
+  input  logic [7:0]   addr_in,
+  input  logic [127:0] wd_in,
+  output logic [127:0] rd_out
+);
+
+  // Bits 63:0
+  fakeram_256x64 u_ram_low (
+    .clk     (clk),
+    .ce_in   (ce_in),
+    .we_in   (we_in),
+    .addr_in (addr_in),
+    .wd_in   (wd_in[63:0]),
+    .rd_out  (rd_out[63:0])
+  );
+
+  // Bits 127:64
+  fakeram_256x64 u_ram_high (
+    .clk     (clk),
+    .ce_in   (ce_in),
+    .we_in   (we_in),
+    .addr_in (addr_in),
+    .wd_in   (wd_in[127:64]),
+    .rd_out  (rd_out[127:64])
+  );
+
+endmodule
diff -ruN a/rtl/ilv_top.sv b/rtl/ilv_top.sv
--- a/rtl/ilv_top.sv
+++ b/rtl/ilv_top.sv
@@ -384,7 +384,7 @@
     .sram_data     (sram_data[0])
   );
 
-  ilv_sram_256x128 u_bank0 (
+  ilv_sram_2x256x64 u_bank0 (
     .clk     (core_clock),
     .ce_in   (sram_ce[0]),
     .we_in   (sram_we[0]),
@@ -408,7 +408,7 @@
     .sram_data     (sram_data[1])
   );
 
-  ilv_sram_256x128 u_bank1 (
+  ilv_sram_2x256x64 u_bank1 (
     .clk     (core_clock),
     .ce_in   (sram_ce[1]),
     .we_in   (sram_we[1]),
@@ -432,7 +432,7 @@
     .sram_data     (sram_data[2])
   );
 
-  ilv_sram_256x128 u_bank2 (
+  ilv_sram_2x256x64 u_bank2 (
     .clk     (core_clock),
     .ce_in   (sram_ce[2]),
     .we_in   (sram_we[2]),
@@ -456,7 +456,7 @@
     .sram_data     (sram_data[3])
   );
 
-  ilv_sram_256x128 u_bank3 (
+  ilv_sram_2x256x64 u_bank3 (
     .clk     (core_clock),
     .ce_in   (sram_ce[3]),
     .we_in   (sram_we[3]),
@@ -480,7 +480,7 @@
     .sram_data     (sram_data[4])
   );
 
-  ilv_sram_256x128 u_bank4 (
+  ilv_sram_2x256x64 u_bank4 (
     .clk     (core_clock),
     .ce_in   (sram_ce[4]),
     .we_in   (sram_we[4]),
@@ -504,7 +504,7 @@
     .sram_data     (sram_data[5])
   );
 
-  ilv_sram_256x128 u_bank5 (
+  ilv_sram_2x256x64 u_bank5 (
     .clk     (core_clock),
     .ce_in   (sram_ce[5]),
     .we_in   (sram_we[5]),
@@ -528,7 +528,7 @@
     .sram_data     (sram_data[6])
   );
 
-  ilv_sram_256x128 u_bank6 (
+  ilv_sram_2x256x64 u_bank6 (
     .clk     (core_clock),
     .ce_in   (sram_ce[6]),
     .we_in   (sram_we[6]),
@@ -552,7 +552,7 @@
     .sram_data     (sram_data[7])
   );
 
-  ilv_sram_256x128 u_bank7 (
+  ilv_sram_2x256x64 u_bank7 (
     .clk     (core_clock),
     .ce_in   (sram_ce[7]),
     .we_in   (sram_we[7]),

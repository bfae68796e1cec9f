diff --git a/rtl/frd_sram_1p_256x32.sv b/rtl/frd_sram_1p_256x32.sv
index 24b600e..3d657a5 100644
--- a/rtl/frd_sram_1p_256x32.sv
+++ b/rtl/frd_sram_1p_256x32.sv
@@ -1,6 +1,7 @@
 module frd_sram_1p_256x32 (
   input  logic        clk,
   input  logic        men,
+  input  logic        scan_en,
   input  logic        wen,
   input  logic        ren,
   input  logic [7:0]  addr,
@@ -10,7 +11,7 @@ module frd_sram_1p_256x32 (
 
   RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
     .A_CLK      (clk),
-    .A_MEN      (men),
+    .A_MEN      (men & ~scan_en),
     .A_WEN      (wen),
     .A_REN      (ren),
     .A_ADDR     (addr),
diff --git a/rtl/frd_sram_1p_256x48.sv b/rtl/frd_sram_1p_256x48.sv
index f682823..6371432 100644
--- a/rtl/frd_sram_1p_256x48.sv
+++ b/rtl/frd_sram_1p_256x48.sv
@@ -1,6 +1,7 @@
 module frd_sram_1p_256x48 (
   input  logic        clk,
   input  logic        men,
+  input  logic        scan_en,
   input  logic        wen,
   input  logic        ren,
   input  logic [7:0]  addr,
@@ -10,7 +11,7 @@ module frd_sram_1p_256x48 (
 
   RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
     .A_CLK      (clk),
-    .A_MEN      (men),
+    .A_MEN      (men & ~scan_en),
     .A_WEN      (wen),
     .A_REN      (ren),
     .A_ADDR     (addr),
diff --git a/rtl/frd_sram_1p_256x64.sv b/rtl/frd_sram_1p_256x64.sv
index 6375f3d..4a1f1da 100644
--- a/rtl/frd_sram_1p_256x64.sv
+++ b/rtl/frd_sram_1p_256x64.sv
@@ -1,6 +1,7 @@
 module frd_sram_1p_256x64 (
   input  logic        clk,
   input  logic        men,
+  input  logic        scan_en,
   input  logic        wen,
   input  logic        ren,
   input  logic [7:0]  addr,
@@ -10,7 +11,7 @@ module frd_sram_1p_256x64 (
 
   RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
     .A_CLK      (clk),
-    .A_MEN      (men),
+    .A_MEN      (men & ~scan_en),
     .A_WEN      (wen),
     .A_REN      (ren),
     .A_ADDR     (addr),
diff --git a/rtl/frd_sram_2p_256x32.sv b/rtl/frd_sram_2p_256x32.sv
index 96aeb6f..3a29ac3 100644
--- a/rtl/frd_sram_2p_256x32.sv
+++ b/rtl/frd_sram_2p_256x32.sv
@@ -1,5 +1,6 @@
 module frd_sram_2p_256x32 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        a_men,
   input  logic        a_ren,
   input  logic [7:0]  a_addr,
@@ -14,7 +15,7 @@ module frd_sram_2p_256x32 (
 
   RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
     .A_CLK      (clk),
-    .A_MEN      (a_men),
+    .A_MEN      (a_men & ~scan_en),
     .A_WEN      (1'b0),
     .A_REN      (a_ren),
     .A_ADDR     (a_addr),
@@ -31,7 +32,7 @@ module frd_sram_2p_256x32 (
     .A_BIST_DIN (32'h0),
     .A_BIST_BM  (32'h0),
     .B_CLK      (clk),
-    .B_MEN      (b_men),
+    .B_MEN      (b_men & ~scan_en),
     .B_WEN      (b_wen),
     .B_REN      (1'b0),
     .B_ADDR     (b_addr),
diff --git a/rtl/frdemod.sv b/rtl/frdemod.sv
index 91960ee..7ed98bd 100644
--- a/rtl/frdemod.sv
+++ b/rtl/frdemod.sv
@@ -406,6 +406,7 @@ module frdemod
 
   frd_sram_2p_256x32 sums_i1 (
     .clk   (clk_core),
+    .scan_en(scan_en),
     .a_men (sums_a_men[0]),
     .a_ren (sums_a_ren[0]),
     .a_addr(sums_a_addr[0]),
@@ -418,6 +419,7 @@ module frdemod
 
   frd_sram_2p_256x32 sums_q1 (
     .clk   (clk_core),
+    .scan_en(scan_en),
     .a_men (sums_a_men[1]),
     .a_ren (sums_a_ren[1]),
     .a_addr(sums_a_addr[1]),
@@ -430,6 +432,7 @@ module frdemod
 
   frd_sram_2p_256x32 sums_i2 (
     .clk   (clk_core),
+    .scan_en(scan_en),
     .a_men (sums_a_men[2]),
     .a_ren (sums_a_ren[2]),
     .a_addr(sums_a_addr[2]),
@@ -442,6 +445,7 @@ module frdemod
 
   frd_sram_2p_256x32 sums_q2 (
     .clk   (clk_core),
+    .scan_en(scan_en),
     .a_men (sums_a_men[3]),
     .a_ren (sums_a_ren[3]),
     .a_addr(sums_a_addr[3]),
@@ -511,6 +515,7 @@ module frdemod
 
   frd_sram_1p_256x64 cal_carrier (
     .clk (clk_core),
+    .scan_en(scan_en),
     .men (cc_men),
     .wen (cc_wen),
     .ren (cc_ren),
@@ -521,6 +526,7 @@ module frdemod
 
   frd_sram_1p_256x64 cal_curve (
     .clk (clk_core),
+    .scan_en(scan_en),
     .men (cv_men),
     .wen (cv_wen),
     .ren (cv_ren),
@@ -587,6 +593,7 @@ module frdemod
 
   frd_sram_1p_256x48 unwrap_state (
     .clk (clk_core),
+    .scan_en(scan_en),
     .men (us_men),
     .wen (us_wen),
     .ren (us_ren),
@@ -621,6 +628,7 @@ module frdemod
 
   frd_sram_1p_256x32 frame_buffer (
     .clk (clk_core),
+    .scan_en(scan_en),
     .men (fb_men),
     .wen (fb_wen),
     .ren (fb_ren),

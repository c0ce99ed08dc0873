diff --git a/rtl/patna_sfe.v b/rtl/patna_sfe.v
index 997965e..8b3e4d9 100644
--- a/rtl/patna_sfe.v
+++ b/rtl/patna_sfe.v
@@ -214,6 +214,7 @@ module patna_sfe #(
     wire [11:0] dec_avg;
     wire [10:0] dec_sinr;
     wire        count_none;
+    wire        count_downgraded;
 
     sfe_decision u_decision (
         .clk          (clk_root),
@@ -245,7 +246,8 @@ module patna_sfe #(
         .dec_exp_sym  (dec_exp_sym),
         .dec_avg      (dec_avg),
         .dec_sinr     (dec_sinr),
-        .count_none   (count_none)
+        .count_none   (count_none),
+        .count_downgraded (count_downgraded)
     );
 
     // prb buffer
@@ -516,7 +518,8 @@ module patna_sfe #(
         .count_llr       (count_llr),
         .count_late      (count_late),
         .count_missing   (count_missing),
-        .count_stale     (count_stale)
+        .count_stale     (count_stale),
+        .count_downgraded (count_downgraded)
     );
 
 endmodule
diff --git a/rtl/sfe_decision.v b/rtl/sfe_decision.v
index 3d939cc..8677b73 100644
--- a/rtl/sfe_decision.v
+++ b/rtl/sfe_decision.v
@@ -34,7 +34,8 @@ module sfe_decision (
     output reg  [7:0]   dec_exp_sym,
     output reg  [11:0]  dec_avg,
     output reg  [10:0]  dec_sinr,
-    output reg          count_none
+    output reg          count_none,
+    output reg          count_downgraded
 );
 
     localparam [1:0] MODE_NONE = 2'd0;
@@ -228,15 +229,22 @@ module sfe_decision (
         endcase
     end
 
+    // the wanted mode is the one the average asks for: IQ below the low
+    // threshold, LLR at or above the high one; a prb decided as symbols while
+    // IQ or LLR was wanted was downgraded by its credit
+    wire wanted_symbols = ~below_low & below_high;
+
     // stage 7: decision and write-back
     always @(posedge clk) begin
         if (core_reset) begin
             dec_valid <= 1'b0;
             count_none <= 1'b0;
+            count_downgraded <= 1'b0;
         end
         else begin
             dec_valid <= stage[6];
             count_none <= stage[6] & (mode == MODE_NONE);
+            count_downgraded <= stage[6] & (mode == MODE_SYMBOLS) & ~wanted_symbols;
         end
     end
 
diff --git a/rtl/sfe_regs.v b/rtl/sfe_regs.v
index 3a4125e..eb753fb 100644
--- a/rtl/sfe_regs.v
+++ b/rtl/sfe_regs.v
@@ -31,7 +31,8 @@ module sfe_regs #(
     input  wire        count_llr,
     input  wire        count_late,
     input  wire        count_missing,
-    input  wire        count_stale
+    input  wire        count_stale,
+    input  wire        count_downgraded
 );
 
     localparam [1:0] ACCESS_WAIT_IDLE = 2'd0;
@@ -54,6 +55,10 @@ module sfe_regs #(
     localparam [11:0] ADDRESS_LLR_LATE      = 12'h034;
     localparam [11:0] ADDRESS_LLR_MISSING   = 12'h038;
     localparam [11:0] ADDRESS_LLR_STALE     = 12'h03C;
+    localparam [11:0] ADDRESS_DOWNGRADED    = 12'h040;
+
+    // 0x04 in releases 1.0 and 1.1; 0x05 from release 1.2, which adds DOWNGRADED
+    localparam [7:0] VERSION = 8'h05;
 
     localparam [3:0] LANES_FIELD = LANES;
 
@@ -76,6 +81,7 @@ module sfe_regs #(
     reg [15:0] late_count;
     reg [15:0] missing_count;
     reg [15:0] stale_count;
+    reg [15:0] downgraded_count;
 
     assign state_user = user_select;
 
@@ -96,7 +102,7 @@ module sfe_regs #(
         read_value = 32'd0;
         mapped = 1'b1;
         case (access_address)
-            ADDRESS_ID:            read_value = {16'h5FE0, 4'd0, LANES_FIELD, 8'h04};
+            ADDRESS_ID:            read_value = {16'h5FE0, 4'd0, LANES_FIELD, VERSION};
             ADDRESS_STATUS:        read_value = {31'd0, grant_valid};
             ADDRESS_THRESHOLD:     read_value = {4'd0, cfg_high, 4'd0, cfg_low};
             ADDRESS_AVERAGE:       read_value = {30'd0, cfg_shift};
@@ -111,6 +117,7 @@ module sfe_regs #(
             ADDRESS_LLR_LATE:      read_value = {16'd0, late_count};
             ADDRESS_LLR_MISSING:   read_value = {16'd0, missing_count};
             ADDRESS_LLR_STALE:     read_value = {16'd0, stale_count};
+            ADDRESS_DOWNGRADED:    read_value = {16'd0, downgraded_count};
             default:               mapped = 1'b0;
         endcase
     end
@@ -326,4 +333,24 @@ module sfe_regs #(
         end
     end
 
+    // downgrades load rarely, so the counter has a clock gate of its own, opened by a
+    // downgrade or by the core reset that clears it
+    wire downgraded_clk;
+
+    sfe_clock_gate u_downgraded_gate (
+        .clk         (clk_core),
+        .enable      (count_downgraded | core_reset),
+        .test_enable (scan_en),
+        .gated_clk   (downgraded_clk)
+    );
+
+    always @(posedge downgraded_clk) begin
+        if (core_reset) begin
+            downgraded_count <= 16'd0;
+        end
+        else begin
+            downgraded_count <= downgraded_count + 16'd1;
+        end
+    end
+
 endmodule

diff -ru a/rtl/sfe_regs.v b/rtl/sfe_regs.v
--- a/rtl/sfe_regs.v	2026-12-24 16:18:03.695276032 +0000
+++ b/rtl/sfe_regs.v	2026-12-24 16:18:03.870309422 +0000
@@ -57,8 +57,9 @@
     localparam [11:0] ADDRESS_LLR_STALE     = 12'h03C;
     localparam [11:0] ADDRESS_DOWNGRADED    = 12'h040;
 
-    // 0x04 in releases 1.0 and 1.1; 0x05 from release 1.2, which adds DOWNGRADED
-    localparam [7:0] VERSION = 8'h05;
+    // 0x04 in releases 1.0 and 1.1, 0x05 in releases 1.2 and 2.0; 0x06 from release 2.1, whose
+    // counters clear on a write
+    localparam [7:0] VERSION = 8'h06;
 
     // version byte from tie pairs
     wire [7:0] version;
@@ -323,43 +324,113 @@
         end
     end
 
+    // counter clears, one per counter, from a write that the register file accepts
+    wire forwarded_iq_clear;
+    wire forwarded_sym_clear;
+    wire forwarded_llr_clear;
+    wire none_clear;
+    wire malformed_clear;
+    wire late_clear;
+    wire missing_clear;
+    wire stale_clear;
+    wire downgraded_clear;
+
+    assign forwarded_iq_clear = write_enable & (access_address == ADDRESS_FORWARDED_IQ);
+    assign forwarded_sym_clear = write_enable & (access_address == ADDRESS_FORWARDED_SYM);
+    assign forwarded_llr_clear = write_enable & (access_address == ADDRESS_FORWARDED_LLR);
+    assign none_clear = write_enable & (access_address == ADDRESS_NONE);
+    assign malformed_clear = write_enable & (access_address == ADDRESS_MALFORMED);
+    assign late_clear = write_enable & (access_address == ADDRESS_LLR_LATE);
+    assign missing_clear = write_enable & (access_address == ADDRESS_LLR_MISSING);
+    assign stale_clear = write_enable & (access_address == ADDRESS_LLR_STALE);
+    assign downgraded_clear = write_enable & (access_address == ADDRESS_DOWNGRADED);
+
     // event counters
     always @(posedge clk_core) begin
-        if (core_reset) begin
+        if (core_reset | forwarded_iq_clear) begin
             forwarded_iq <= 16'd0;
-            forwarded_sym <= 16'd0;
-            forwarded_llr <= 16'd0;
-            none_count <= 16'd0;
-            malformed_count <= 16'd0;
-            late_count <= 16'd0;
-            missing_count <= 16'd0;
-            stale_count <= 16'd0;
         end
         else begin
             forwarded_iq <= forwarded_iq + {15'd0, count_iq};
+        end
+    end
+
+    always @(posedge clk_core) begin
+        if (core_reset | forwarded_sym_clear) begin
+            forwarded_sym <= 16'd0;
+        end
+        else begin
             forwarded_sym <= forwarded_sym + {15'd0, count_sym};
+        end
+    end
+
+    always @(posedge clk_core) begin
+        if (core_reset | forwarded_llr_clear) begin
+            forwarded_llr <= 16'd0;
+        end
+        else begin
             forwarded_llr <= forwarded_llr + {15'd0, count_llr};
+        end
+    end
+
+    always @(posedge clk_core) begin
+        if (core_reset | none_clear) begin
+            none_count <= 16'd0;
+        end
+        else begin
             none_count <= none_count + {15'd0, count_none};
+        end
+    end
+
+    always @(posedge clk_core) begin
+        if (core_reset | malformed_clear) begin
+            malformed_count <= 16'd0;
+        end
+        else begin
             malformed_count <= malformed_count + {15'd0, count_malformed};
+        end
+    end
+
+    always @(posedge clk_core) begin
+        if (core_reset | late_clear) begin
+            late_count <= 16'd0;
+        end
+        else begin
             late_count <= late_count + {15'd0, count_late};
+        end
+    end
+
+    always @(posedge clk_core) begin
+        if (core_reset | missing_clear) begin
+            missing_count <= 16'd0;
+        end
+        else begin
             missing_count <= missing_count + {15'd0, count_missing};
+        end
+    end
+
+    always @(posedge clk_core) begin
+        if (core_reset | stale_clear) begin
+            stale_count <= 16'd0;
+        end
+        else begin
             stale_count <= stale_count + {15'd0, count_stale};
         end
     end
 
     // downgrades load rarely, so the counter has a clock gate of its own, opened by a
-    // downgrade or by the core reset that clears it
+    // downgrade or by the core reset or write that clears it
     wire downgraded_clk;
 
     sfe_clock_gate u_downgraded_gate (
         .clk         (clk_core),
-        .enable      (count_downgraded | core_reset),
+        .enable      (count_downgraded | core_reset | downgraded_clear),
         .test_enable (scan_en),
         .gated_clk   (downgraded_clk)
     );
 
     always @(posedge downgraded_clk) begin
-        if (core_reset) begin
+        if (core_reset | downgraded_clear) begin
             downgraded_count <= 16'd0;
         end
         else begin

--- a/checks/tb/sfe_lockstep.sv
+++ b/checks/tb/sfe_lockstep.sv
@@ -229,8 +229,16 @@
         compare("mac_tuser", 256'(mac_tuser), 256'(release_mac_tuser), edge_name);
     endtask
 
+    // ID gives version 0x06 here, 0x05 in release 2.0; no other register reads 0x5FE0 in its top bits
+    function automatic logic [31:0] release_read(input logic [31:0] value);
+        if (value[31:16] == 16'h5FE0 && value[15:12] == 4'h0 && value[7:0] == 8'h05) begin
+            return {value[31:8], 8'h06};
+        end
+        return value;
+    endfunction
+
     task automatic compare_apb(input string edge_name);
-        compare("apb_prdata", 256'(apb_prdata), 256'(release_apb_prdata), edge_name);
+        compare("apb_prdata", 256'(apb_prdata), 256'(release_read(release_apb_prdata)), edge_name);
         compare("apb_pready", 256'(apb_pready), 256'(release_apb_pready), edge_name);
         compare("apb_pslverr", 256'(apb_pslverr), 256'(release_apb_pslverr), edge_name);
     endtask

--- a/tb/sfe_model.sv
+++ b/tb/sfe_model.sv
@@ -30,6 +30,9 @@
   localparam bit [11:0] ADDR_LLR_LATE = 12'h034;
   localparam bit [11:0] ADDR_LLR_MISSING = 12'h038;
   localparam bit [11:0] ADDR_LLR_STALE = 12'h03C;
+  localparam bit [11:0] ADDR_DOWNGRADED = 12'h040;
+
+  localparam bit [7:0] ID_VERSION = 8'h05;
 
   localparam bit [31:0] THRESHOLD_RESET = 32'h00C0_0040;
   localparam bit [31:0] AVERAGE_RESET = 32'h0000_0002;
@@ -205,6 +208,36 @@
     int count_late;
     int count_missing;
     int count_stale;
+    int count_downgraded;
+
+    // decision cycles of the latest downgrades, for reads that meet decisions in flight
+    longint downgrade_cycles[$];
+
+    // downgrades next to a none decision and in back-to-back prbs of one user
+    int downgrades_beside_none;
+    int downgrades_same_user;
+    longint previous_cycle;
+    int previous_user;
+    bit previous_downgraded;
+
+    // a grant write in flight, set by the testbench for the time of its APB access
+    int flight_user;
+    int flight_amount;
+
+    // a decision of that user whose mode differs with and without the grant waits for the block's
+    // own record of it
+    bit open_waiting;
+    bit open_took_grant;
+    int open_overlaps;
+    int open_modes[2];
+    int open_sinr;
+    int open_average;
+    int open_wanted;
+    logic [29:0] open_tag;
+    longint open_first;
+    longint open_last;
+    logic [127:0] open_iq[12];
+    logic [63:0] open_sym[12];
 
     // llr prbs that arrived after a non-LLR decision and were dropped against it; a block that drops them
     // against the next decision instead counts them as stale when that decision is an LLR one
@@ -263,6 +296,14 @@
       count_late = 0;
       count_missing = 0;
       count_stale = 0;
+      count_downgraded = 0;
+      downgrade_cycles.delete();
+      flight_user = -1;
+      flight_amount = 0;
+      open_waiting = 0;
+      previous_cycle = -1000;
+      previous_user = -1;
+      previous_downgraded = 0;
       stale_ambiguous = 0;
       ambiguous_waiting = 0;
       out.delete();
@@ -315,6 +356,7 @@
         ADDR_LLR_LATE: return 32'(count_late & 16'hFFFF);
         ADDR_LLR_MISSING: return 32'(count_missing & 16'hFFFF);
         ADDR_LLR_STALE: return 32'(count_stale & 16'hFFFF);
+        ADDR_DOWNGRADED: return 32'(count_downgraded & 16'hFFFF);
         default: return 32'h0;
       endcase
     endfunction
@@ -449,43 +491,124 @@
 
     // decision
 
-    function void decide();
+    // the mode that a credit allows for the wanted one
+    function int mode_for(int wanted, int credit);
+      if (credit >= mode_cost(wanted)) return wanted;
+      if (credit >= mode_cost(MODE_SYM)) return MODE_SYM;
+      return MODE_NONE;
+    endfunction
+
+    function int prb_sinr(logic [63:0] gain_noise[12]);
       longint unsigned gain_sum;
       longint unsigned noise_sum;
+      gain_sum = 0;
+      noise_sum = 0;
+      for (int r = 0; r < 12; r++) begin
+        gain_sum += longint'(gain_noise[r][31:0]);
+        noise_sum += longint'(gain_noise[r][63:32]);
+      end
+      return log_value(gain_sum) - log_value(noise_sum);
+    endfunction
+
+    function int new_average(int user, int sinr);
+      int average;
+      average = user_average[user];
+      return sign_extend(longint'(average + ((sinr - average) >>> cfg_shift)), 12);
+    endfunction
+
+    function int wanted_mode(int average);
+      if (average < cfg_low) return MODE_IQ;
+      if (average < cfg_high) return MODE_SYM;
+      return MODE_LLR;
+    endfunction
+
+    function void decide();
       int sinr;
       int user;
       int average;
       int wanted;
       int mode;
       int credit;
-      sfe_packet packet;
-
-      gain_sum = 0;
-      noise_sum = 0;
-      for (int r = 0; r < 12; r++) begin
-        gain_sum += longint'(prb_gn[r][31:0]);
-        noise_sum += longint'(prb_gn[r][63:32]);
-      end
-      sinr = log_value(gain_sum) - log_value(noise_sum);
+      int granted;
 
+      sinr = prb_sinr(prb_gn);
       user = int'(join_tag[21:16]);
-      average = user_average[user];
-      average = sign_extend(longint'(average + ((sinr - average) >>> cfg_shift)), 12);
+      average = new_average(user, sinr);
+      wanted = wanted_mode(average);
+      credit = user_credit[user];
+      mode = mode_for(wanted, credit);
 
-      if (average < cfg_low) wanted = MODE_IQ;
-      else if (average < cfg_high) wanted = MODE_SYM;
-      else wanted = MODE_LLR;
+      decided_prbs++;
+      decision_cycles.push_back(prb_last);
+      decision_seqs.push_back(int'(join_tag[29:22]));
+      if (open_waiting) open_overlaps++;
 
-      credit = user_credit[user];
-      if (credit >= mode_cost(wanted)) mode = wanted;
-      else if (credit >= mode_cost(MODE_SYM)) mode = MODE_SYM;
-      else mode = MODE_NONE;
-      credit = credit - mode_cost(mode);
+      // a grant in flight may reach the user's state before the decision or be added in its write-back
+      if (user == flight_user) begin
+        granted = credit + flight_amount;
+        if (granted > CREDIT_MAX) granted = CREDIT_MAX;
+        if (mode_for(wanted, granted) != mode) begin
+          open_waiting = 1;
+          open_modes[0] = mode;
+          open_modes[1] = mode_for(wanted, granted);
+          open_sinr = sinr;
+          open_average = average;
+          open_wanted = wanted;
+          open_tag = join_tag;
+          open_first = prb_first;
+          open_last = prb_last;
+          open_iq = prb_iq;
+          open_sym = prb_sym;
+          return;
+        end
+      end
+      commit(sinr, average, wanted, mode);
+    endfunction
+
+    // the block's mode for the open decision, from its user state; the message is empty when that mode is allowed
+    function string resolve_open(int mode);
+      if (!open_waiting) return "no decision is open";
+      if (mode != open_modes[0] && mode != open_modes[1])
+        return $sformatf("mode %s, expected %s with the credit before the grant or %s with it", mode_name(mode),
+                         mode_name(open_modes[0]), mode_name(open_modes[1]));
+      if (flight_user >= 0 || join_re != 0) return "the grant or another PRB is still in flight";
+      join_tag = open_tag;
+      prb_first = open_first;
+      prb_last = open_last;
+      prb_iq = open_iq;
+      prb_sym = open_sym;
+      open_waiting = 0;
+      open_took_grant = mode == open_modes[1];
+      commit(open_sinr, open_average, open_wanted, mode);
+      return "";
+    endfunction
+
+    function void commit(int sinr, int average, int wanted, int mode);
+      int user;
+      bit downgraded;
+      bit back_to_back;
+      sfe_packet packet;
+
+      user = int'(join_tag[21:16]);
+
+      // symbols because the credit did not cover the wanted iq or llr
+      downgraded = mode == MODE_SYM && wanted != MODE_SYM;
+      if (downgraded) begin
+        count_downgraded++;
+        downgrade_cycles.push_back(prb_last);
+        if (downgrade_cycles.size() > 64) void'(downgrade_cycles.pop_front());
+      end
+      back_to_back = prb_last - previous_cycle <= 16;
+      if (back_to_back && ((downgraded && previous_mode == MODE_NONE) || (previous_downgraded && mode == MODE_NONE)))
+        downgrades_beside_none++;
+      if (back_to_back && user == previous_user && (downgraded || previous_downgraded)) downgrades_same_user++;
+      previous_cycle = prb_last;
+      previous_user = user;
+      previous_downgraded = downgraded;
 
       user_average[user] = average;
       user_mode[user] = mode;
-      user_credit[user] = credit;
-      decided_prbs++;
+      user_credit[user] = user_credit[user] - mode_cost(mode);
 
       packet = new();
       packet.tag = join_tag;
@@ -500,8 +623,6 @@
       packet.outcome = 0;
       packet.previous_mode = previous_mode;
       previous_mode = mode;
-      decision_cycles.push_back(prb_last);
-      decision_seqs.push_back(packet.seq);
 
       case (mode)
         MODE_NONE: begin
@@ -704,6 +825,14 @@
       end
     endfunction
 
+    // downgrades decided up to the given cycle
+    function int downgraded_until(longint cycle);
+      int count;
+      count = count_downgraded;
+      for (int i = downgrade_cycles.size() - 1; i >= 0 && downgrade_cycles[i] > cycle; i--) count--;
+      return count;
+    endfunction
+
     function int pending();
       return out.size();
     endfunction
--- a/tb/sfe_tb.sv
+++ b/tb/sfe_tb.sv
@@ -388,6 +388,7 @@
         c = edge_cycle();
         if (core_reset_active) begin
           if (!model_reset_done && c >= model_reset_at) begin
+            if (model.count_downgraded > 0) resets_with_downgrades++;
             close_board_for_reset();
             model.reset_core();
             model_reset_done = 1;
@@ -875,12 +876,13 @@
 
     task check_counters();
       bit [31:0] value;
-      bit [11:0] addresses[8];
-      string names[8];
+      bit [11:0] addresses[9];
+      string names[9];
       addresses = '{ADDR_FORWARDED_IQ, ADDR_FORWARDED_SYM, ADDR_FORWARDED_LLR, ADDR_NONE,
-                    ADDR_MALFORMED, ADDR_LLR_LATE, ADDR_LLR_MISSING, ADDR_LLR_STALE};
-      names = '{"FORWARDED_IQ", "FORWARDED_SYM", "FORWARDED_LLR", "NONE", "MALFORMED", "LLR_LATE", "LLR_MISSING", "LLR_STALE"};
-      for (int i = 0; i < 8; i++) begin
+                    ADDR_MALFORMED, ADDR_LLR_LATE, ADDR_LLR_MISSING, ADDR_LLR_STALE, ADDR_DOWNGRADED};
+      names = '{"FORWARDED_IQ", "FORWARDED_SYM", "FORWARDED_LLR", "NONE", "MALFORMED", "LLR_LATE", "LLR_MISSING", "LLR_STALE",
+                "DOWNGRADED"};
+      for (int i = 0; i < 9; i++) begin
         reg_read(addresses[i], value);
         if (addresses[i] == ADDR_LLR_STALE && model.stale_ambiguous > 0) begin
           if (value[15:0] < model.count_stale || value[15:0] > model.count_stale + model.stale_ambiguous)
@@ -893,22 +895,42 @@
         else if (value !== model.counter(addresses[i]))
           fail($sformatf("%s reads %0d, expected %0d", names[i], value, model.counter(addresses[i])));
       end
-      $display("counters [%s] iq %0d sym %0d llr %0d none %0d malformed %0d late %0d missing %0d stale %0d",
+      $display("counters [%s] iq %0d sym %0d llr %0d none %0d malformed %0d late %0d missing %0d stale %0d downgraded %0d",
                test_name, model.count_iq, model.count_sym, model.count_llr, model.count_none,
-               model.count_malformed, model.count_late, model.count_missing, model.count_stale);
+               model.count_malformed, model.count_late, model.count_missing, model.count_stale, model.count_downgraded);
     endtask
 
     task check_reset_values(string when);
-      reg_check(ADDR_ID, {16'h5FE0, 4'h0, 4'(LANES_EXPECTED), 8'h04}, 32'hFFFF_FFFF, {when, " ID"});
+      reg_check(ADDR_ID, {16'h5FE0, 4'h0, 4'(LANES_EXPECTED), ID_VERSION}, 32'hFFFF_FFFF, {when, " ID"});
       reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, {when, " STATUS"});
       reg_check(ADDR_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF, {when, " THRESHOLD"});
       reg_check(ADDR_AVERAGE, AVERAGE_RESET, 32'hFFFF_FFFF, {when, " AVERAGE"});
       reg_check(ADDR_GRANT, 32'h0, 32'hFFFF_FFFF, {when, " GRANT"});
       reg_check(ADDR_USER_SELECT, 32'h0, 32'hFFFF_FFFF, {when, " USER_SELECT"});
-      for (bit [11:0] address = ADDR_FORWARDED_IQ; address <= ADDR_LLR_STALE; address += 4)
+      for (bit [11:0] address = ADDR_FORWARDED_IQ; address <= ADDR_DOWNGRADED; address += 4)
         reg_check(address, 32'h0, 32'hFFFF_FFFF, $sformatf("%s counter %h", when, address));
     endtask
 
+    // DOWNGRADED may take any value between the downgrades decided well before the read started and
+    // those decided when it ended, since the block counts a few cycles after the last RE
+    int downgraded_reads;
+    int downgraded_reads_exact;
+
+    task check_downgraded(string what);
+      bit [31:0] value;
+      int low;
+      int high;
+      low = model.downgraded_until(edge_cycle() - 10);
+      reg_read(ADDR_DOWNGRADED, value);
+      high = model.count_downgraded;
+      downgraded_reads++;
+      if (low == high) downgraded_reads_exact++;
+      if (value[31:16] != 0 || 16'(value[15:0] - 16'(low)) > high - low) begin
+        if (low == high) fail($sformatf("%s: DOWNGRADED reads %0d, expected %0d", what, value, low & 16'hFFFF));
+        else fail($sformatf("%s: DOWNGRADED reads %0d, expected %0d to %0d", what, value, low & 16'hFFFF, high & 16'hFFFF));
+      end
+    endtask
+
     // stimulus
 
     int next_seq;
@@ -1224,10 +1246,26 @@
       llr_pause = 0;
     endtask
 
+    // users that want IQ with credit for at most two IQ packets before one downgrade, so that DOWNGRADED
+    // moves between core resets; granted only while no prb is in flight
+    int starved_first;
+    int starved_last;
+    int resets_with_downgrades;
+
+    task starve_users();
+      int credits[6];
+      credits = '{3, 4, 8, 9, 13, 14};
+      for (int u = starved_first; u >= 0 && u <= starved_last; u++) begin
+        user_sinr[u] = -200;
+        if (model.user_credit[u] < 3) grant(u, credits[random_range(0, 5)] - model.user_credit[u]);
+      end
+    endtask
+
     // after a core reset the user state is cleared, so traffic stays paused until credit is back
     task restore_after_reset(int low, int high, int shift, int first_user, int last_user);
       configure(low, high, shift);
       fund_users(first_user, last_user, 16000);
+      starve_users();
       resume_all();
     endtask
 
@@ -1262,25 +1300,100 @@
           fail($sformatf("%0d of 220 PRBs decided in the sustained workload", model.decision_cycles.size() - first));
       end
       for (int u = 0; u < 16; u++) check_user(u);
+      check_downgraded("after the sustained workload");
+    endtask
+
+    // the counter is read back unchanged after writes of all ones and all zeros, which touch no
+    // other register
+    task downgraded_writes(string what);
+      check_downgraded({what, ", before the writes"});
+      reg_write(ADDR_DOWNGRADED, 32'hFFFF_FFFF);
+      reg_write(ADDR_DOWNGRADED, 32'h0);
+      check_downgraded({what, ", after writes of all ones and zeros"});
+      reg_check(ADDR_THRESHOLD, model.config_word(ADDR_THRESHOLD), 32'h0FFF_0FFF, {what, ": THRESHOLD after writes to DOWNGRADED"});
+      reg_check(ADDR_AVERAGE, model.config_word(ADDR_AVERAGE), 32'h3, {what, ": AVERAGE after writes to DOWNGRADED"});
+      reg_check(ADDR_STATUS, 32'h0, 32'h1, {what, ": GRANT_PENDING after writes to DOWNGRADED"});
+    endtask
+
+    // credits for a directed sequence; only grants can move a credit, so a user never starts above its figure
+    task set_credit(int user, int credit);
+      if (model.user_credit[user] > credit)
+        fail($sformatf("user %0d holds %0d credit, above the %0d that the sequence needs", user, model.user_credit[user], credit));
+      else if (model.user_credit[user] < credit)
+        grant(user, credit - model.user_credit[user]);
+    endtask
+
+    // prbs of the given users and sinr targets back to back, each user with its credit already set
+    task downgrade_sequence(int users[$], int targets[$]);
+      string list;
+      list = "";
+      foreach (users[i]) list = {list, $sformatf(" %0d", users[i])};
+      reg_check(ADDR_STATUS, 32'h0, 32'h1, "GRANT_PENDING before a directed sequence");
+      foreach (users[i]) send_prb(make_prb(users[i], targets[i]), EQ_NORMAL, LLR_WINDOW);
+      wait_idle();
+      check_downgraded({"after the directed sequence of users", list});
+      foreach (users[i]) check_user(users[i]);
+    endtask
+
+    // with shift 0 every prb wants the mode of its own sinr: -150 IQ, 128 symbols, 450 LLR
+    task run_downgrade_sequences();
+      configure(64, 192, 0);
+      sinr_jitter = 0;
+
+      // one user: IQ, downgrade, none; and LLR, downgrade, none
+      set_credit(40, 9);
+      downgrade_sequence('{40, 40, 40}, '{-150, -150, -150});
+      set_credit(41, 7);
+      downgrade_sequence('{41, 41, 41}, '{450, 450, 450});
+
+      // a none decision between two downgrades of other users
+      set_credit(42, 3);
+      set_credit(43, 0);
+      set_credit(44, 4);
+      downgrade_sequence('{42, 43, 44}, '{-150, -150, 450});
+
+      // symbols wanted are never counted, with the credit short or not
+      set_credit(45, 6);
+      downgrade_sequence('{45, 45, 45}, '{128, 128, 128});
+
+      // downgrade and none of one user, twice, and two users interleaved
+      set_credit(46, 4);
+      set_credit(47, 3);
+      downgrade_sequence('{46, 46, 47, 47}, '{-150, -150, 450, 450});
+      set_credit(40, 3);
+      set_credit(41, 4);
+      downgrade_sequence('{40, 41, 40, 41, 40}, '{-150, 450, -150, 450, 128});
+
+      // the credit covers LLR, then IQ is wanted with 4 left
+      set_credit(42, 8);
+      downgrade_sequence('{42, 42, 42}, '{450, -150, 450});
+
+      $display("downgrades next to a none decision %0d, in back-to-back PRBs of one user %0d",
+               model.downgrades_beside_none, model.downgrades_same_user);
+      if (model.downgrades_beside_none == 0 || model.downgrades_same_user == 0)
+        fail("no downgrade next to a none decision, or none in back-to-back PRBs of one user");
     endtask
 
     task run_modes();
       bit [31:0] data;
       int credits[8];
       int offsets_covered;
-      bit [11:0] unmapped[6];
+      bit [11:0] unmapped[13];
       bit traffic_done;
       int grants_in_traffic;
 
       // registers
       check_reset_values("after reset");
       reg_check(ADDR_USER_STATE, 32'h0, 32'h0FFF_FFFF, "user 0 state after reset");
-      unmapped = '{12'h01C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};
+      // the neighbors of 0x040 at one address bit stay unmapped
+      unmapped = '{12'h01C, 12'h044, 12'h048, 12'h050, 12'h060, 12'h0C0, 12'h140, 12'h240, 12'h440, 12'h840,
+                   12'h100, 12'h800, 12'hFFC};
       foreach (unmapped[i]) begin
         reg_read(unmapped[i], data, 1);
         if (data != 0) fail($sformatf("unmapped address %h reads %h", unmapped[i], data));
         reg_write(unmapped[i], 32'hFFFF_FFFF, 1);
       end
+      downgraded_writes("after reset");
       configure(-100, 300, 3);
       reg_check(ADDR_THRESHOLD, model.config_word(ADDR_THRESHOLD), 32'h0FFF_0FFF, "THRESHOLD read back");
       reg_check(ADDR_AVERAGE, 32'h3, 32'h3, "AVERAGE read back");
@@ -1307,10 +1420,20 @@
         end
         reg_check(ADDR_STATUS, 32'h0, 32'h1, "GRANT_PENDING after grants");
         sinr_jitter = 120;
-        for (int k = 0; k < 40; k++) send_prb(next_prb(20, 27), EQ_NORMAL, LLR_WINDOW);
+        fork
+          for (int k = 0; k < 40; k++) send_prb(next_prb(20, 27), EQ_NORMAL, LLR_WINDOW);
+          for (int i = 0; i < 3; i++) begin
+            repeat (120) @(posedge vif.clk_core);
+            check_downgraded($sformatf("during the PRBs at shift %0d", shift));
+          end
+        join
         wait_idle();
         for (int u = 20; u < 28; u++) check_user(u);
+        check_downgraded($sformatf("after the PRBs at shift %0d", shift));
       end
+      if (model.count_downgraded == 0) fail("no downgrade under scarce credit");
+      downgraded_writes("with downgrades counted");
+      run_downgrade_sequences();
 
       // grants to a user whose prbs come back to back, at every cycle offset of the prb period
       configure(64, 192, 2);
@@ -1616,15 +1739,20 @@
         end
         begin
           repeat (22) @(posedge vif.clk_core);
-          if (llr_offset % 2 == 0) reg_write(ADDR_THRESHOLD, 32'h0123_0456, 1);
-          else reg_write(ADDR_GRANT, {2'b0, 14'd99, 10'b0, 6'd3}, 1);
+          case (llr_offset)
+            0: reg_write(ADDR_THRESHOLD, 32'h0123_0456, 1);
+            1: reg_write(ADDR_GRANT, {2'b0, 14'd99, 10'b0, 6'd3}, 1);
+            2: reg_read(ADDR_DOWNGRADED, data, 1);
+            default: reg_write(ADDR_DOWNGRADED, 32'hFFFF_FFFF, 1);
+          endcase
         end
       join
       wait_core_run();
       // access in the first pclk cycle after the core reset sequence
-      reg_check(ADDR_ID, {16'h5FE0, 4'h0, 4'(LANES_EXPECTED), 8'h04}, 32'hFFFF_FFFF, {what, ": ID right after the core reset"});
+      reg_check(ADDR_ID, {16'h5FE0, 4'h0, 4'(LANES_EXPECTED), ID_VERSION}, 32'hFFFF_FFFF, {what, ": ID right after the core reset"});
       reg_check(ADDR_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF, {what, ": THRESHOLD after the core reset"});
       reg_check(ADDR_FORWARDED_IQ, 32'h0, 32'hFFFF_FFFF, {what, ": FORWARDED_IQ after the core reset"});
+      check_downgraded({what, ": after the core reset"});
       check_user(3);
     endtask
 
@@ -1633,14 +1761,18 @@
       configure(64, 192, 2);
       fund_users(0, 7, 16000);
       spread_users(0, 7);
+      starved_first = 8;
+      starved_last = 9;
+      starve_users();
       sinr_jitter = 60;
       generator_stop = 0;
       fork
-        background_traffic(0, 7);
+        background_traffic(0, 9);
         begin
           // every offset of the fall against llr_clk, minimum and longer pulses
           for (int i = 0; i < 8; i++) begin
             repeat (random_range(80, 200)) @(posedge vif.clk_core);
+            check_downgraded($sformatf("before reset %0d", i));
             reset_mid_traffic(i < 4 ? 4 : random_range(5, 40), i % 4, $sformatf("reset %0d", i));
             restore_after_reset(64, 192, 2, 0, 7);
           end
@@ -1662,6 +1794,27 @@
               restore_after_reset(2047, 2047, 2, 0, 7);
             end
           end
+
+          // DOWNGRADED refuses reads and writes all through a long core reset
+          repeat (100) @(posedge vif.clk_core);
+          check_downgraded("before the long core reset");
+          fork
+            core_reset(300, 0.3 * period_ns);
+            begin
+              repeat (3) @(posedge vif.clk_core);
+              pause_all();
+            end
+            begin
+              bit [31:0] data;
+              repeat (20) @(posedge vif.clk_core);
+              reg_read(ADDR_DOWNGRADED, data, 1);
+              reg_write(ADDR_DOWNGRADED, 32'hFFFF_FFFF, 1);
+              reg_read(ADDR_DOWNGRADED, data, 1);
+            end
+          join
+          wait_core_run();
+          check_downgraded("after the long core reset");
+          restore_after_reset(2047, 2047, 2, 0, 7);
           generator_stop = 1;
         end
       join
@@ -1670,6 +1823,12 @@
       $display("core resets %0d, packets closed by an abort word %0d, packets left open %0d, expected packets dropped by resets %0d",
                core_resets_done, aborts_seen, open_at_reset, packets_flushed);
       if (aborts_seen == 0) fail("no packet was open when a core reset started");
+      downgrades_at_resets();
+    endtask
+
+    task downgrades_at_resets();
+      $display("core resets that cleared a nonzero DOWNGRADED: %0d of %0d", resets_with_downgrades, core_resets_done);
+      if (resets_with_downgrades == 0) fail("no core reset came with downgrades counted");
     endtask
 
     // THRESHOLD written and read in turns from before the core leaves reset until two accesses are served, so
@@ -1724,10 +1883,13 @@
       configure(-50, 250, 1);
       fund_users(0, 7, 16000);
       spread_users(0, 7);
+      starved_first = 8;
+      starved_last = 9;
+      starve_users();
       sinr_jitter = 60;
       generator_stop = 0;
       fork
-        background_traffic(0, 7);
+        background_traffic(0, 9);
         begin
           // apb reset alone, at each point of an access in flight
           for (int point = 0; point < 6; point++) begin
@@ -1743,6 +1905,7 @@
             join
             if (done && slverr) fail("APB read in flight at the APB reset ended with pslverr");
             reg_check(ADDR_THRESHOLD, model.config_word(ADDR_THRESHOLD), 32'h0FFF_0FFF, "THRESHOLD right after the APB reset");
+            check_downgraded($sformatf("after the APB reset at point %0d", point));
           end
 
           // both resets together, at their minimum lengths
@@ -1760,7 +1923,8 @@
             end
           join
           wait_core_run();
-          reg_check(ADDR_ID, {16'h5FE0, 4'h0, 4'(LANES_EXPECTED), 8'h04}, 32'hFFFF_FFFF, "ID right after both resets");
+          reg_check(ADDR_ID, {16'h5FE0, 4'h0, 4'(LANES_EXPECTED), ID_VERSION}, 32'hFFFF_FFFF, "ID right after both resets");
+          check_downgraded("after both resets");
           restore_after_reset(-50, 250, 1, 0, 7);
 
           // apb reset inside a long core reset
@@ -1779,6 +1943,7 @@
           join
           wait_core_run();
           reg_check(ADDR_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF, "THRESHOLD right after both resets");
+          check_downgraded("after the APB reset inside a long core reset");
           restore_after_reset(-50, 250, 1, 0, 7);
 
           // accesses running into the end of a core reset, at each pclk phase of their four-cycle cadence
@@ -1792,6 +1957,7 @@
         end
       join
       wait_idle(6000);
+      downgrades_at_resets();
     endtask
 
     task check_all_users_clear(string when);
@@ -1822,11 +1988,15 @@
       // dirty every user, then reset in mid-traffic
       fund_users(0, 15, 200);
       for (int u = 0; u < 64; u++) user_sinr[u] = random_range(-100, 400);
+      starved_first = 16;
+      starved_last = 27;
+      starve_users();
       sinr_jitter = 80;
       fork
         for (int k = 0; k < 80; k++) send_prb(next_prb(0, 59), EQ_NORMAL, LLR_WINDOW);
         begin
-          repeat (500) @(posedge vif.clk_core);
+          repeat (430) @(posedge vif.clk_core);
+          check_downgraded("before the reset in mid-traffic");
           fork
             core_reset(4, 0.5 * period_ns);
             begin
@@ -1836,20 +2006,341 @@
           join
           wait_core_run();
           grant(60, 50);
+          check_downgraded("after a reset in mid-traffic");
           check_all_users_clear("after a reset in mid-traffic");
           resume_all();
         end
       join
       wait_idle();
       first_prbs_after_reset(60, 61);
+      downgrades_at_resets();
+    endtask
+
+    // more than 65,536 downgrades: every prb wants IQ, and one grant before each decision brings its
+    // user's credit back to 3 or 4; two users take turns, so that a grant never meets its own user's
+    // prb in the decision pipeline
+    localparam int WRAP_DOWNGRADES = 65536 + 300;
+
+    task wrap_settle(int decisions);
+      while (model.decision_cycles.size() < decisions) @(posedge vif.clk_core);
+      repeat (12) @(posedge vif.clk_core);
+    endtask
+
+    task run_wrap();
+      int first;
+      int user;
+      int pushed;
+      configure(2047, 2047, 2);
+      sinr_jitter = 200;
+      user_sinr[0] = 100;
+      user_sinr[1] = 100;
+      first = model.decision_cycles.size();
+      pushed = 0;
+      for (int k = 0; k < WRAP_DOWNGRADES && errors == 0; k++) begin
+        user = k % 2;
+        if (k >= 2) begin
+          while (model.decision_cycles.size() < first + k - 1) @(posedge vif.clk_core);
+          while (edge_cycle() < model.decision_cycles[first + k - 2] + 10) @(posedge vif.clk_core);
+        end
+        grant(user, random_range(3, 4) - model.user_credit[user]);
+        wait_queue_room(0);
+        push_prb(make_prb(user, user_sinr[user]), EQ_NORMAL);
+        pushed = k + 1;
+
+        // exact reads at the first carry into bit 8, around the wrap and after it; reads in traffic between
+        if (k + 1 inside {256, 4096, 32768, 65535, 65536, 65537}) begin
+          wrap_settle(first + k + 1);
+          check_downgraded($sformatf("after %0d downgrades", k + 1));
+        end
+        else if (k % 1024 == 700) check_downgraded($sformatf("in traffic after about %0d downgrades", k));
+        if ((k + 1) % 16384 == 0) note($sformatf("%0d downgrades at cycle %0d", k + 1, edge_cycle()));
+      end
+      wrap_settle(first + pushed);
+      check_user(0);
+      check_user(1);
+      if (model.count_downgraded < 65537 && errors == 0)
+        fail($sformatf("only %0d downgrades in the wrap run", model.count_downgraded));
+    endtask
+
+    // a prb whose sinr makes its user want the given mode under the present thresholds and shift
+    function prb_data prb_wanting(int user, int wanted);
+      prb_data prb;
+      int targets[4];
+      int seq;
+      targets = '{0, -150, 128, 450};
+      seq = next_seq;
+      for (int tries = 0; tries < 200; tries++) begin
+        next_seq = seq;
+        prb = make_prb(user, targets[wanted]);
+        if (model.wanted_mode(model.new_average(user, model.prb_sinr(prb.gn))) == wanted) return prb;
+      end
+      fail($sformatf("no PRB of user %0d wants %s", user, mode_name(wanted)));
+      return prb;
+    endfunction
+
+    // credit brought down to the given figure by prbs sent as symbols, then up to it by a grant
+    task credit_exactly(int user, int credit);
+      while (model.user_credit[user] > credit && model.user_credit[user] >= mode_cost(MODE_SYM)) begin
+        send_prb(prb_wanting(user, MODE_SYM), EQ_NORMAL, LLR_NONE);
+        wait_idle();
+      end
+      set_credit(user, credit);
+    endtask
+
+    task grant_in_flight(int user, int amount);
+      model.flight_user = user;
+      model.flight_amount = amount;
+      grant(user, amount);
+      model.flight_user = -1;
+    endtask
+
+    // one prb of a user with the given credit, pushed offset cycles after a grant to that user is started;
+    // outcome 0 when the grant was not in flight at the decision, else 1 for the credit before the grant
+    // and 2 for the credit with it, as the user state read back shows
+    task grant_at_decision(int user, int wanted, int credit, int amount, int offset, output int outcome);
+      int decisions;
+      int waited;
+      bit [31:0] state;
+      bit [31:0] expected;
+      string message;
+      prb_data prb;
+      outcome = 0;
+      credit_exactly(user, credit);
+      prb = prb_wanting(user, wanted);
+      decisions = model.decision_cycles.size();
+
+      // the packet waits at the MAC port until the block's own record of the decision has been read
+      mac_stall_from = edge_cycle();
+      mac_stall_until = edge_cycle() + 1000000;
+      @(posedge vif.pclk);
+      fork
+        grant_in_flight(user, amount);
+        begin
+          repeat (offset) @(posedge vif.clk_core);
+          push_prb(prb, EQ_NORMAL);
+          if (wanted == MODE_LLR) deliver_llr(prb, LLR_WINDOW);
+        end
+      join
+      waited = 0;
+      while (model.decision_cycles.size() == decisions && waited < 200) begin
+        @(posedge vif.clk_core);
+        waited++;
+      end
+      if (waited >= 200) fail($sformatf("the PRB of user %0d was not decided", user));
+
+      // the read must find the decision written back, which the latency bound puts within 20 cycles of the last RE
+      repeat (LATENCY_LIMIT) @(posedge vif.clk_core);
+      reg_read(ADDR_USER_STATE, state);
+      if (model.open_waiting) begin
+        message = model.resolve_open(int'(state[13:12]));
+        if (message != "") begin
+          fail($sformatf("user %0d with %0d credit and a grant of %0d at offset %0d: %s", user, credit, amount, offset, message));
+          void'(model.resolve_open(model.open_modes[0]));
+        end
+        outcome = model.open_took_grant ? 2 : 1;
+      end
+      expected = model.state_word(user);
+      if (state[27:0] !== expected[27:0])
+        fail($sformatf("user %0d state after a grant at offset %0d of its decision: reads %h, expected %h", user, offset,
+                       state[27:0], expected[27:0]));
+      mac_stall_until = edge_cycle();
+      wait_idle();
+      check_downgraded($sformatf("after a grant at offset %0d of a %s PRB of user %0d with %0d credit", offset,
+                                 mode_name(wanted), user, credit));
+    endtask
+
+    // grants that meet decisions of IQ or LLR wanted with short credit, at every cycle offset from well before
+    // the grant can reach the user state to well after; a grant waits at most one PRB period, so at least that
+    // many offsets must see the credit before the grant ahead of the first that sees it with the grant
+    localparam int SWEEP_FIRST = 4;
+    localparam int SWEEP_LAST = 25;
+
+    task run_grant_sweep();
+      int cases[4][3];
+      int without_grant;
+      int with_grant;
+      int first_with;
+      int outcome;
+      cases = '{'{MODE_IQ, 3, 2}, '{MODE_IQ, 2, 1}, '{MODE_LLR, 3, 1}, '{MODE_LLR, 2, 1}};
+      configure(64, 192, 0);
+      sinr_jitter = 0;
+      for (int c = 0; c < 4; c++) begin
+        without_grant = 0;
+        with_grant = 0;
+        first_with = -1;
+        reg_write(ADDR_USER_SELECT, 32'(32 + c));
+        for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+          grant_at_decision(32 + c, cases[c][0], cases[c][1], cases[c][2], offset, outcome);
+          if (outcome == 1) without_grant++;
+          if (outcome == 2) with_grant++;
+          if (outcome == 2 && first_with < 0) first_with = offset;
+        end
+        $display("grant of %0d at the decision of %s wanted with %0d credit, offsets %0d to %0d: %0d decisions took the credit before it, %0d with it from offset %0d",
+                 cases[c][2], mode_name(cases[c][0]), cases[c][1], SWEEP_FIRST, SWEEP_LAST, without_grant, with_grant, first_with);
+        if (with_grant == 0 || first_with - SWEEP_FIRST < 48 / LANES_EXPECTED)
+          fail($sformatf("the grant sweep of %s wanted with %0d credit did not span the decisions that can meet a waiting grant",
+                         mode_name(cases[c][0]), cases[c][1]));
+      end
+      if (model.open_overlaps > 0) fail($sformatf("%0d PRBs decided while a decision was open", model.open_overlaps));
+      check_counters();
+    endtask
+
+    // the core keeps DOWNGRADED and keeps counting through an APB reset alone
+    task run_apb_reset_downgrades();
+      bit [31:0] rdata;
+      bit slverr;
+      bit done;
+      int decisions;
+      int count;
+      longint fall;
+      longint rise;
+      prb_data prb;
+      if (model.count_downgraded == 0) fail("no downgrade counted before the APB resets");
+
+      // a DOWNGRADED read in flight at each point of its access
+      for (int point = 0; point < 4; point++) begin
+        fork
+          apb_access(0, ADDR_DOWNGRADED, 0, rdata, slverr, done);
+          begin
+            @(posedge vif.pclk);
+            repeat (point) @(posedge vif.pclk);
+            #(3.3);
+            apb_reset(4.0 * PCLK_PERIOD);
+          end
+        join
+        if (done && slverr) fail($sformatf("DOWNGRADED read in flight at an APB reset at point %0d ended with pslverr", point));
+        else if (done && rdata !== model.counter(ADDR_DOWNGRADED))
+          fail($sformatf("DOWNGRADED read in flight at an APB reset at point %0d gave %0d, expected %0d", point, rdata,
+                         model.counter(ADDR_DOWNGRADED)));
+        check_downgraded($sformatf("right after an APB reset at point %0d of a DOWNGRADED read", point));
+      end
+
+      // a downgrade decided while presetn is low
+      set_credit(12, 3);
+      prb = prb_wanting(12, MODE_IQ);
+      decisions = model.decision_cycles.size();
+      count = model.count_downgraded;
+      fork
+        begin
+          fall = edge_cycle();
+          apb_reset(10.0 * PCLK_PERIOD);
+          rise = edge_cycle();
+        end
+        begin
+          repeat (2) @(posedge vif.clk_core);
+          push_prb(prb, EQ_NORMAL);
+        end
+      join
+      if (model.decision_cycles.size() != decisions + 1 || model.count_downgraded != count + 1
+          || model.decision_cycles[decisions] < fall || model.decision_cycles[decisions] + LATENCY_LIMIT > rise)
+        fail("no downgrade was decided while presetn was low");
+      check_downgraded("right after an APB reset during a downgrade");
+      wait_idle();
+    endtask
+
+    // DOWNGRADED read and written in turns from before the fall of rst_core_n until a read is served after
+    // the reset; phases by the cycles after the fall for a 4-cycle pulse, from the reset sequence's table
+    string phase_names[6];
+    int phase_accesses[6];
+
+    function int reset_phase(longint cycles_after_fall);
+      if (cycles_after_fall < 3) return 0;
+      if (cycles_after_fall < 15) return 1;
+      if (cycles_after_fall < 23) return 2;
+      if (cycles_after_fall < 27) return 3;
+      if (cycles_after_fall < 35) return 4;
+      return 5;
+    endfunction
+
+    task accesses_through_core_reset(bit [31:0] counted, int resets_before);
+      bit [31:0] rdata;
+      bit slverr;
+      bit done;
+      bit writing;
+      bit fallen;
+      string kind;
+      longint start;
+      int reads_after;
+      reads_after = 0;
+      for (int i = 0; i < 60 && reads_after == 0; i++) begin
+        writing = i % 2 == 1;
+        kind = writing ? "write" : "read";
+        start = edge_cycle();
+        apb_access(writing, ADDR_DOWNGRADED, 32'hFFFF_FFFF, rdata, slverr, done);
+        fallen = core_reset_active || core_resets_done > resets_before;
+
+        // refused from the end of the synchronizer on, while the core is in reset
+        if (!done)
+          fail($sformatf("DOWNGRADED %s %0d across a core reset was not completed", kind, i));
+        else if (fallen && start >= reset_fall_edge + 3 && core_reset_active) begin
+          phase_accesses[reset_phase(start - reset_fall_edge)]++;
+          if (!slverr)
+            fail($sformatf("DOWNGRADED %s started %0d cycles after rst_core_n fell, in the %s phase, ended without pslverr",
+                           kind, start - reset_fall_edge, phase_names[reset_phase(start - reset_fall_edge)]));
+        end
+
+        // a read served after the reset gives zero, one served before it the count
+        else if (!slverr && !writing) begin
+          if (fallen && start >= reset_fall_edge) begin
+            reads_after++;
+            if (rdata !== 32'h0) fail($sformatf("DOWNGRADED reads %0d as the first read after a core reset", rdata));
+          end
+          else if (rdata !== counted)
+            fail($sformatf("DOWNGRADED read started before rst_core_n fell gave %0d, expected %0d", rdata, counted));
+        end
+      end
+      if (reads_after == 0) fail("no DOWNGRADED read was served after the core reset");
+    endtask
+
+    // the first access starts from 40 cycles before the fall of rst_core_n to 40 after it
+    localparam int RESET_STEPS = 21;
+
+    task run_core_reset_downgrades();
+      int resets_before;
+      bit [31:0] counted;
+      phase_names = '{"synchronize", "quiesce", "reset", "park", "release", "clear"};
+      foreach (phase_accesses[i]) phase_accesses[i] = 0;
+      for (int step = 0; step < RESET_STEPS; step++) begin
+        // a downgrade counted before each reset, under the thresholds and shift of the last reset
+        set_credit(13, 3);
+        send_prb(prb_wanting(13, MODE_IQ), EQ_NORMAL, LLR_NONE);
+        wait_idle();
+        if (model.count_downgraded == 0) fail("no downgrade counted before a core reset");
+        check_downgraded($sformatf("before the core reset of step %0d", step));
+        counted = model.counter(ADDR_DOWNGRADED);
+        resets_before = core_resets_done;
+        @(posedge vif.pclk);
+        fork
+          begin
+            repeat (40) @(posedge vif.clk_core);
+            core_reset(4, 0.3 * period_ns);
+          end
+          begin
+            repeat (4 * step + 1) @(posedge vif.clk_core);
+            accesses_through_core_reset(counted, resets_before);
+          end
+        join
+        wait_core_run();
+      end
+      $display("DOWNGRADED accesses in the core reset: quiesce %0d, reset %0d, park %0d, release %0d, clear %0d",
+               phase_accesses[1], phase_accesses[2], phase_accesses[3], phase_accesses[4], phase_accesses[5]);
+      for (int p = 1; p < 6; p++)
+        if (phase_accesses[p] == 0) fail($sformatf("no DOWNGRADED access in the %s phase of the core reset", phase_names[p]));
+      downgrades_at_resets();
+    endtask
+
+    task run_downgraded();
+      run_grant_sweep();
+      run_apb_reset_downgrades();
+      run_core_reset_downgrades();
     endtask
 
     task read_lanes();
       bit [31:0] id;
       reg_read(ADDR_ID, id);
       $display("FIGURE lanes %0d", id[11:8]);
-      if (id[31:16] != 16'h5FE0 || id[7:0] != 8'h04 || id[11:8] != 4'(LANES_EXPECTED))
-        fail($sformatf("ID reads %h, expected block code 5FE0, LANES %0d and version 04", id, LANES_EXPECTED));
+      if (id[31:16] != 16'h5FE0 || id[7:0] != ID_VERSION || id[11:8] != 4'(LANES_EXPECTED))
+        fail($sformatf("ID reads %h, expected block code 5FE0, LANES %0d and version %h", id, LANES_EXPECTED, ID_VERSION));
     endtask
 
     function new(virtual sfe_ports vif, real period_ns);
@@ -1925,6 +2416,11 @@
         gap_left[s] = 0;
       end
       clear_pauses();
+      starved_first = -1;
+      starved_last = -1;
+      resets_with_downgrades = 0;
+      downgraded_reads = 0;
+      downgraded_reads_exact = 0;
 
     endfunction
 
@@ -1974,6 +2470,8 @@
         "reset_core": run_reset_core();
         "reset_apb": run_reset_apb();
         "reset_random": run_reset_random();
+        "wrap": run_wrap();
+        "downgraded": run_downgraded();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
@@ -1989,6 +2487,7 @@
             if (pair_count[a][b] > 0) line = {line, $sformatf(" %s-%s:%0d", mode_name(a), mode_name(b), pair_latency[a][b])};
         $display("largest latency by mode pair (previous-current:cycles)%s", line);
       end
+      $display("DOWNGRADED read %0d times, %0d of them with no downgrade in flight", downgraded_reads, downgraded_reads_exact);
       $display("summary [%s] seed %0d: %0d packets, %0d words, %0d PRBs decided, %0d latencies measured (largest %0d), %0d errors, %0d cycles",
                test_name, seed, packets_checked, words_checked, model.decided_prbs, latency_count, latency_max, errors, edge_cycle());
       error_summary();
@@ -2154,9 +2653,14 @@
     $finish;
   end
 
+  // the wrap run takes about 5 ms of simulated time
   initial begin
-    #(400_000.0);
-    $display("ERROR watchdog: the run did not finish in 400 us");
+    string test;
+    real limit_ns;
+    limit_ns = 400_000.0;
+    if ($value$plusargs("test=%s", test) && test == "wrap") limit_ns = 20_000_000.0;
+    #(limit_ns);
+    $display("ERROR watchdog: the run did not finish in %0.0f us", limit_ns / 1000.0);
     $display("BENCH FAIL");
     $finish;
   end

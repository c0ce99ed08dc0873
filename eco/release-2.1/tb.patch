--- a/tb/sfe_model.sv
+++ b/tb/sfe_model.sv
@@ -32,7 +32,17 @@
   localparam bit [11:0] ADDR_LLR_STALE = 12'h03C;
   localparam bit [11:0] ADDR_DOWNGRADED = 12'h040;
 
-  localparam bit [7:0] ID_VERSION = 8'h05;
+  localparam bit [7:0] ID_VERSION = 8'h06;
+
+  // clk_core edge at which the block counts an event, after the edge that accepted the last RE of
+  // its PRB; a malformed PRB counts after the edge that accepted the beat that showed the fault, and
+  // an LLR framing error after the edge that accepted its last beat
+  localparam int COUNT_DECISION = 8;
+  localparam int COUNT_DISPATCH = 9;
+  localparam int COUNT_MATCH = 10;
+  localparam int COUNT_LATE = 11;
+  localparam int COUNT_MALFORMED = 2;
+  localparam int COUNT_LLR_ARRIVAL = 3;
 
   localparam bit [31:0] THRESHOLD_RESET = 32'h00C0_0040;
   localparam bit [31:0] AVERAGE_RESET = 32'h0000_0002;
@@ -122,6 +132,11 @@
     return 4'(v);
   endfunction
 
+  typedef struct {
+    bit [11:0] address;
+    longint counted_at;
+  } count_event_t;
+
   class sfe_beat;
     logic [127:0] data;
     logic [29:0] user;
@@ -213,6 +228,10 @@
     // decision cycles of the latest downgrades, for reads that meet decisions in flight
     longint downgrade_cycles[$];
 
+    // the latest counted events with their count edges, for clears and exact reads
+    count_event_t count_events[$];
+    longint llr_arrival;
+
     // downgrades next to a none decision and in back-to-back prbs of one user
     int downgrades_beside_none;
     int downgrades_same_user;
@@ -298,6 +317,8 @@
       count_stale = 0;
       count_downgraded = 0;
       downgrade_cycles.delete();
+      count_events.delete();
+      llr_arrival = -1000;
       flight_user = -1;
       flight_amount = 0;
       open_waiting = 0;
@@ -361,6 +382,49 @@
       endcase
     endfunction
 
+    function void count_event(bit [11:0] address, longint at);
+      count_event_t entry;
+      entry.address = address;
+      entry.counted_at = at;
+      count_events.push_back(entry);
+      if (count_events.size() > 1024) void'(count_events.pop_front());
+    endfunction
+
+    // a write to a counter clears it at the edge that ends the serve cycle, as the core reset does, so an
+    // event counted at that edge is lost and one counted at the next edge stays
+    function void clear_counter(bit [11:0] address, longint at);
+      int after;
+      after = 0;
+      foreach (count_events[i]) if (count_events[i].address == address && count_events[i].counted_at > at) after++;
+      case (address)
+        ADDR_FORWARDED_IQ: count_iq = after;
+        ADDR_FORWARDED_SYM: count_sym = after;
+        ADDR_FORWARDED_LLR: count_llr = after;
+        ADDR_NONE: count_none = after;
+        ADDR_MALFORMED: count_malformed = after;
+        ADDR_LLR_LATE: count_late = after;
+        ADDR_LLR_MISSING: count_missing = after;
+        ADDR_LLR_STALE: begin
+          count_stale = after;
+          stale_ambiguous = 0;
+        end
+        ADDR_DOWNGRADED: begin
+          count_downgraded = after;
+          while (downgrade_cycles.size() > 0 && downgrade_cycles[0] + COUNT_DECISION <= at)
+            void'(downgrade_cycles.pop_front());
+        end
+        default: ;
+      endcase
+    endfunction
+
+    // the counter after the given edge, for a read served in the cycle that follows it
+    function bit [31:0] counter_at(bit [11:0] address, longint at);
+      int later;
+      later = 0;
+      foreach (count_events[i]) if (count_events[i].address == address && count_events[i].counted_at > at) later++;
+      return 32'((int'(counter(address)) - later) & 16'hFFFF);
+    endfunction
+
     function bit [31:0] config_word(bit [11:0] address);
       case (address)
         ADDR_THRESHOLD: return {4'b0, 12'(cfg_high), 4'b0, 12'(cfg_low)};
@@ -458,7 +522,11 @@
 
       // the beat that shows the error is drained with the rest of its prb
       if (error) begin
+        longint joined;
+        joined = head[0].cycle;
+        for (int s = 1; s < 3; s++) if (head[s].cycle > joined) joined = head[s].cycle;
         count_malformed++;
+        count_event(ADDR_MALFORMED, joined + COUNT_MALFORMED);
         dropped_prbs++;
         for (int s = 0; s < 3; s++) begin
           void'(queue[s].pop());
@@ -595,6 +663,7 @@
       downgraded = mode == MODE_SYM && wanted != MODE_SYM;
       if (downgraded) begin
         count_downgraded++;
+        count_event(ADDR_DOWNGRADED, prb_last + COUNT_DECISION);
         downgrade_cycles.push_back(prb_last);
         if (downgrade_cycles.size() > 64) void'(downgrade_cycles.pop_front());
       end
@@ -627,6 +696,7 @@
       case (mode)
         MODE_NONE: begin
           count_none++;
+          count_event(ADDR_NONE, prb_last + COUNT_DECISION);
           packet.kind = MODE_NONE;
           packet.resolved = 1;
         end
@@ -635,6 +705,7 @@
           packet.kind = MODE_IQ;
           packet.resolved = 1;
           count_iq++;
+          count_event(ADDR_FORWARDED_IQ, prb_last + COUNT_DISPATCH);
         end
         MODE_SYM: begin
           build_symbols(packet, 0);
@@ -642,6 +713,7 @@
           packet.kind = MODE_SYM;
           packet.resolved = 1;
           count_sym++;
+          count_event(ADDR_FORWARDED_SYM, prb_last + COUNT_DISPATCH);
         end
         default: begin
           build_symbols(packet, 1);
@@ -726,6 +798,7 @@
       sfe_llr_prb prb;
       bit framing_ok;
       advance(cycle);
+      llr_arrival = cycle;
       beat = new('0, user, last, cycle);
       llr_current.push_back(beat);
       llr_data.push_back(data);
@@ -745,7 +818,10 @@
         end
         llr_store.push_back(prb);
       end
-      else count_stale++;
+      else begin
+        count_stale++;
+        count_event(ADDR_LLR_STALE, cycle + COUNT_LLR_ARRIVAL);
+      end
       llr_current.delete();
       llr_data.delete();
       match();
@@ -771,7 +847,20 @@
       match();
     endfunction
 
+    // the edge at which the packer counts the outcome of an LLR decision against the LLR PRB at the
+    // head: at the match after its dispatch, or later when that LLR PRB arrives
+    function longint match_edge(sfe_packet packet);
+      longint at;
+      at = packet.t_last + COUNT_MATCH;
+      if (llr_arrival + COUNT_LLR_ARRIVAL > at) at = llr_arrival + COUNT_LLR_ARRIVAL;
+      return at;
+    endfunction
+
     function void resolve_fallback(sfe_packet packet, int outcome);
+      longint at;
+      at = outcome == 2 ? packet.t_last + COUNT_LATE : match_edge(packet);
+      count_event(ADDR_FORWARDED_SYM, at);
+      count_event(outcome == 2 ? ADDR_LLR_LATE : ADDR_LLR_MISSING, at);
       packet.words = packet.symbol_words;
       packet.kind = MODE_SYM;
       packet.fallback = 1;
@@ -790,6 +879,7 @@
       packet.resolved = 1;
       packet.outcome = 1;
       count_llr++;
+      count_event(ADDR_FORWARDED_LLR, match_edge(packet));
     endfunction
 
     // stored llr prbs against the oldest open decision, in arrival order
@@ -808,6 +898,7 @@
           else if (order < 0) begin
             void'(llr_store.pop_front());
             count_stale++;
+            count_event(ADDR_LLR_STALE, match_edge(candidate));
           end
           else begin
             resolve_fallback(candidate, 3);
--- a/tb/sfe_tb.sv
+++ b/tb/sfe_tb.sv
@@ -40,6 +40,11 @@
   logic [31:0] apb_prdata;
   logic apb_pready;
   logic apb_pslverr;
+  logic scan_clk;
+  logic scan_mode;
+  logic scan_en;
+  logic [15:0] scan_in;
+  logic [15:0] scan_out;
 endinterface
 
 package sfe_tb_pkg;
@@ -773,6 +778,16 @@
       end
     endtask
 
+    // scan_out stays zero until the layout stitches the chains, where a scan_en pulse would shift them
+    bit chains_seen;
+
+    task scan_out_monitor();
+      forever begin
+        @(posedge vif.clk_core);
+        if (checks_on && vif.scan_out !== 16'h0) chains_seen = 1;
+      end
+    endtask
+
     task apb_reset_monitor();
       forever begin
         @(negedge vif.presetn);
@@ -785,6 +800,12 @@
 
     bit apb_busy;
 
+    // the block takes an access at the clk_core edge that ends its serve cycle, 24 edges after the
+    // pclk edge that starts the setup phase: the request at the second pclk edge after it, two
+    // synchronizer edges, the edge into the serve cycle and the serve cycle itself
+    localparam int APB_SERVE_EDGES = 24;
+    longint apb_setup_edge;
+
     task apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                               output bit [31:0] rdata, output bit slverr, output bit done);
       int waits;
@@ -794,6 +815,7 @@
       rdata = '0;
       slverr = 0;
       @(posedge vif.pclk);
+      apb_setup_edge = edge_cycle();
       #1;
       if (vif.presetn) begin
         vif.apb_psel = 1;
@@ -838,9 +860,16 @@
       apb_access(1, address, data, rdata, slverr, done);
       if (!done) fail($sformatf("APB write to %h was not completed", address));
       else if (slverr != expect_error) fail($sformatf("APB write to %h: pslverr %0d, expected %0d", address, slverr, expect_error));
-      if (done && !slverr) model.write_register(address, data);
+      if (done && !slverr) begin
+        model.write_register(address, data);
+        if (is_counter(address)) model.clear_counter(address, apb_setup_edge + APB_SERVE_EDGES);
+      end
     endtask
 
+    function bit is_counter(bit [11:0] address);
+      return address >= ADDR_FORWARDED_IQ && address <= ADDR_DOWNGRADED && address[1:0] == 2'b00;
+    endfunction
+
     task reg_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 0);
       bit slverr;
       bit done;
@@ -1303,13 +1332,12 @@
       check_downgraded("after the sustained workload");
     endtask
 
-    // the counter is read back unchanged after writes of all ones and all zeros, which touch no
-    // other register
+    // writes of all ones and all zeros clear the counter and touch no other register
     task downgraded_writes(string what);
       check_downgraded({what, ", before the writes"});
       reg_write(ADDR_DOWNGRADED, 32'hFFFF_FFFF);
       reg_write(ADDR_DOWNGRADED, 32'h0);
-      check_downgraded({what, ", after writes of all ones and zeros"});
+      check_downgraded({what, ", after writes of all ones and zeros, which clear it"});
       reg_check(ADDR_THRESHOLD, model.config_word(ADDR_THRESHOLD), 32'h0FFF_0FFF, {what, ": THRESHOLD after writes to DOWNGRADED"});
       reg_check(ADDR_AVERAGE, model.config_word(ADDR_AVERAGE), 32'h3, {what, ": AVERAGE after writes to DOWNGRADED"});
       reg_check(ADDR_STATUS, 32'h0, 32'h1, {what, ": GRANT_PENDING after writes to DOWNGRADED"});
@@ -2279,6 +2307,12 @@
                            kind, start - reset_fall_edge, phase_names[reset_phase(start - reset_fall_edge)]));
         end
 
+        // a write served before the fall clears the counter
+        else if (!slverr && writing) begin
+          if (!(fallen && start >= reset_fall_edge)) counted = 0;
+          model.clear_counter(ADDR_DOWNGRADED, apb_setup_edge + APB_SERVE_EDGES);
+        end
+
         // a read served after the reset gives zero, one served before it the count
         else if (!slverr && !writing) begin
           if (fallen && start >= reset_fall_edge) begin
@@ -2335,6 +2369,467 @@
       run_core_reset_downgrades();
     endtask
 
+    // counter clears
+
+    bit [11:0] counter_addresses[9];
+    string counter_names[9];
+
+    function void counter_table();
+      counter_addresses = '{ADDR_FORWARDED_IQ, ADDR_FORWARDED_SYM, ADDR_FORWARDED_LLR, ADDR_NONE, ADDR_MALFORMED,
+                            ADDR_LLR_LATE, ADDR_LLR_MISSING, ADDR_LLR_STALE, ADDR_DOWNGRADED};
+      counter_names = '{"FORWARDED_IQ", "FORWARDED_SYM", "FORWARDED_LLR", "NONE", "MALFORMED", "LLR_LATE", "LLR_MISSING",
+                        "LLR_STALE", "DOWNGRADED"};
+    endfunction
+
+    task counter_check(int index, string what);
+      bit [31:0] value;
+      bit [31:0] expected;
+      reg_read(counter_addresses[index], value);
+      expected = model.counter(counter_addresses[index]);
+      if (value !== expected) fail($sformatf("%s: %s reads %0d, expected %0d", what, counter_names[index], value, expected));
+    endtask
+
+    task all_counters_check(string what);
+      for (int i = 0; i < 9; i++) counter_check(i, what);
+    endtask
+
+    // users 48 to 56 give the events of the nine counters
+    localparam int EVENT_USER = 48;
+
+    // the stream of an LLR prb, waited for until its last beat is taken
+    task llr_ahead(prb_data prb);
+      push_llr(prb, -1, 0, 0, LLR_WINDOW);
+      while (llr_queue.size() > 0 || vif.llr_tvalid) @(posedge vif.clk_core);
+    endtask
+
+    // prbs that give one event of the counter, on the paused equalizer streams; lead is the number of
+    // edges from the release of the streams to the edge that counts the event
+    task stage_event(int index, output int lead);
+      int user;
+      prb_data prb;
+      prb_data other;
+      user = EVENT_USER + index;
+      lead = 12 + COUNT_DECISION;
+      for (int s = 0; s < 3; s++) stream_pause[s] = 1;
+      case (counter_addresses[index])
+        ADDR_FORWARDED_IQ: begin
+          set_credit(user, 5);
+          push_prb(prb_wanting(user, MODE_IQ), EQ_NORMAL);
+          lead = 12 + COUNT_DISPATCH;
+        end
+        ADDR_FORWARDED_SYM: begin
+          set_credit(user, 3);
+          push_prb(prb_wanting(user, MODE_SYM), EQ_NORMAL);
+          lead = 12 + COUNT_DISPATCH;
+        end
+        ADDR_FORWARDED_LLR: begin
+          set_credit(user, 4);
+          prb = prb_wanting(user, MODE_LLR);
+          llr_ahead(prb);
+          push_prb(prb, EQ_NORMAL);
+          lead = 12 + COUNT_MATCH;
+        end
+        ADDR_NONE: begin
+          if (model.user_credit[user] >= mode_cost(MODE_SYM)) fail($sformatf("user %0d holds credit for a packet", user));
+          push_prb(make_prb(user, 100), EQ_NORMAL);
+        end
+        // every stream ends the prb one RE early, so the eleventh beat shows the fault
+        ADDR_MALFORMED: begin
+          push_prb(make_prb(user, 100), EQ_ALL_SHORT);
+          lead = 11 + COUNT_MALFORMED;
+        end
+        ADDR_LLR_LATE: begin
+          set_credit(user, 4);
+          push_prb(prb_wanting(user, MODE_LLR), EQ_NORMAL);
+          lead = 12 + COUNT_LATE;
+        end
+        // the LLRs of the next prb are already in, and that prb goes to a user without credit
+        ADDR_LLR_MISSING: begin
+          set_credit(user, 4);
+          prb = prb_wanting(user, MODE_LLR);
+          other = make_prb(EVENT_USER + 3, 100);
+          llr_ahead(other);
+          push_prb(prb, EQ_NORMAL);
+          push_prb(other, EQ_NORMAL);
+          lead = 12 + COUNT_MATCH;
+        end
+        // the LLRs of a sequence number that no decision takes, ahead of the prb's own
+        ADDR_LLR_STALE: begin
+          set_credit(user, 4);
+          other = make_prb(user, 450);
+          prb = prb_wanting(user, MODE_LLR);
+          llr_ahead(other);
+          llr_ahead(prb);
+          push_prb(prb, EQ_NORMAL);
+          lead = 12 + COUNT_MATCH;
+        end
+        default: begin
+          set_credit(user, 3);
+          push_prb(prb_wanting(user, MODE_IQ), EQ_NORMAL);
+        end
+      endcase
+    endtask
+
+    // one event of a counter placed against the edge at which the block takes an access to that counter,
+    // offset edges later: at offset 0 the event counts at that edge, so a read there does not see it and
+    // a clear there drops it
+    task counter_trial(int index, bit write, int offset);
+      bit [11:0] address;
+      bit [31:0] rdata;
+      bit [31:0] expected;
+      bit slverr;
+      bit done;
+      bit placed;
+      int lead;
+      longint access_edge;
+      longint release_edge;
+      string what;
+      string access;
+      address = counter_addresses[index];
+      if (write) access = "cleared";
+      else access = "read";
+      what = $sformatf("%s %s with its event counted %0d edges after the edge that takes the access",
+                       counter_names[index], access, offset);
+      wait_idle();
+      stage_event(index, lead);
+
+      // the access starts two pclk cycles after the next one
+      @(posedge vif.pclk);
+      access_edge = edge_cycle() + 3 * 10 + APB_SERVE_EDGES;
+      release_edge = access_edge + offset - lead;
+      fork
+        begin
+          repeat (2) @(posedge vif.pclk);
+          apb_access(write, address, 32'hFFFF_FFFF, rdata, slverr, done);
+          if (apb_setup_edge + APB_SERVE_EDGES != access_edge)
+            fail($sformatf("%s: the access started at edge %0d, not %0d", what, apb_setup_edge, access_edge - APB_SERVE_EDGES));
+        end
+        begin
+          while (edge_cycle() < release_edge) @(posedge vif.clk_core);
+          for (int s = 0; s < 3; s++) stream_pause[s] = 0;
+        end
+      join
+      if (!done || slverr) fail($sformatf("%s: access ended with done %0d pslverr %0d", what, done, slverr));
+      wait_idle();
+
+      placed = 0;
+      foreach (model.count_events[i])
+        if (model.count_events[i].address == address && model.count_events[i].counted_at == access_edge + offset) placed = 1;
+      if (!placed) fail($sformatf("%s: no event counted at edge %0d", what, access_edge + offset));
+      // the prb after a malformed one waits a cycle while the streams realign, so one is sent untimed
+      if (address == ADDR_MALFORMED) begin
+        send_prb(make_prb(EVENT_USER + 3, 100), EQ_NORMAL, LLR_NONE);
+        wait_idle();
+      end
+      if (write) begin
+        model.clear_counter(address, access_edge);
+        counter_check(index, what);
+      end
+      else begin
+        expected = model.counter_at(address, access_edge - 1);
+        if (rdata !== expected) fail($sformatf("%s: reads %0d, expected %0d", what, rdata, expected));
+        counter_check(index, {what, ", read again"});
+      end
+    endtask
+
+    task run_counter_trials();
+      configure(64, 192, 0);
+      sinr_jitter = 0;
+      for (int i = 0; i < 9; i++) begin
+        counter_trial(i, 0, -1);
+        counter_trial(i, 0, 0);
+        counter_trial(i, 1, 1);
+        counter_trial(i, 1, 0);
+      end
+    endtask
+
+    // scan_en high for one cycle between the SINR load of a prb and its compare, while the next prb of the
+    // same tag joins: the log stage then holds that prb's first sums, and only a SINR register loaded on the
+    // rising edge still gives the compare the first prb's SINR. Both go to a user without credit, whose
+    // average alone shows it, and a core reset follows for the other registers that the pulse loaded.
+    localparam int SINR_USER = 60;
+
+    task sinr_edge();
+      prb_data first;
+      prb_data second;
+      longint last_edge;
+      bit [31:0] state;
+      bit [31:0] expected;
+      wait_idle();
+      configure(64, 192, 2);
+      if (model.user_credit[SINR_USER] >= mode_cost(MODE_SYM)) fail($sformatf("user %0d holds credit for a packet", SINR_USER));
+      reg_write(ADDR_USER_SELECT, 32'(SINR_USER));
+      first = make_prb(SINR_USER, 400);
+      second = make_prb(SINR_USER, -400);
+      second.tag = first.tag;
+      for (int s = 0; s < 3; s++) stream_pause[s] = 1;
+      push_prb(first, EQ_NORMAL);
+      push_prb(second, EQ_NORMAL);
+      @(posedge vif.clk_core);
+      for (int s = 0; s < 3; s++) stream_pause[s] = 0;
+
+      // the last RE of the first prb is taken at edge p, its SINR loads at p + 4 and its compare at p + 6
+      forever begin
+        @(posedge vif.clk_core);
+        #(0.1 * period_ns);
+        if (prb_done.exists(first.index)) break;
+      end
+      last_edge = prb_done[first.index];
+      repeat (3) @(posedge vif.clk_core);
+      #(0.25 * period_ns);
+      if (chains_seen) note("scan_out has left zero, so the scan chains are stitched and the scan_en pulse is left out");
+      else vif.scan_en = 1;
+      @(posedge vif.clk_core);
+      #(0.25 * period_ns);
+      vif.scan_en = 0;
+      if (!iq_accept.exists(second.index * 16) || iq_accept[second.index * 16] != last_edge + 1)
+        fail("the second prb of the scan_en pulse did not follow the first back to back");
+
+      wait_idle();
+      reg_read(ADDR_USER_STATE, state);
+      expected = model.state_word(SINR_USER);
+      if (state[27:0] !== expected[27:0])
+        fail($sformatf("user %0d state after a scan_en pulse between the SINR and the compare of its prb: reads %h, expected %h",
+                       SINR_USER, state[27:0], expected[27:0]));
+      fork
+        core_reset(4, 0.3 * period_ns);
+        begin
+          repeat (3) @(posedge vif.clk_core);
+          pause_all();
+        end
+      join
+      wait_core_run();
+      resume_all();
+      all_counters_check("after the core reset that follows the scan_en pulse");
+    endtask
+
+    // writes to the nine counters in turns, from before the fall of rst_core_n until one is served after
+    // the reset; each that starts in a phase of the reset must end with pslverr and clear nothing
+    task counter_writes_through_core_reset(int step, int first);
+      bit [31:0] rdata;
+      bit slverr;
+      bit done;
+      bit fallen;
+      int index;
+      int resets_before;
+      int served_after;
+      longint start;
+      resets_before = core_resets_done;
+      @(posedge vif.pclk);
+      fork
+        begin
+          repeat (40) @(posedge vif.clk_core);
+          core_reset(4, 0.3 * period_ns);
+        end
+        begin
+          repeat (4 * step + 1) @(posedge vif.clk_core);
+          served_after = 0;
+          for (int i = 0; i < 60 && served_after == 0; i++) begin
+            index = (first + i) % 9;
+            start = edge_cycle();
+            apb_access(1, counter_addresses[index], 32'hFFFF_FFFF, rdata, slverr, done);
+            fallen = core_reset_active || core_resets_done > resets_before;
+            if (!done)
+              fail($sformatf("write to %s %0d across a core reset was not completed", counter_names[index], i));
+            else if (fallen && start >= reset_fall_edge + 3 && core_reset_active) begin
+              phase_accesses[reset_phase(start - reset_fall_edge)]++;
+              if (!slverr)
+                fail($sformatf("write to %s started %0d cycles after rst_core_n fell, in the %s phase, ended without pslverr",
+                               counter_names[index], start - reset_fall_edge, phase_names[reset_phase(start - reset_fall_edge)]));
+            end
+            else if (!slverr) begin
+              model.clear_counter(counter_addresses[index], apb_setup_edge + APB_SERVE_EDGES);
+              if (fallen && start >= reset_fall_edge) served_after++;
+            end
+          end
+          if (served_after == 0) fail("no counter write was served after the core reset");
+        end
+        begin
+          repeat (3) @(posedge vif.clk_core);
+          pause_all();
+        end
+      join
+      wait_core_run();
+      resume_all();
+      all_counters_check($sformatf("after the core reset of step %0d of the counter writes", step));
+    endtask
+
+    // one event of every counter
+    task count_every_counter();
+      for (int i = 0; i < 9; i++) begin
+        int lead;
+        stage_event(i, lead);
+        for (int s = 0; s < 3; s++) stream_pause[s] = 0;
+        wait_idle();
+      end
+      all_counters_check("with every counter counting");
+    endtask
+
+    task run_counter_writes_in_reset();
+      phase_names = '{"synchronize", "quiesce", "reset", "park", "release", "clear"};
+      foreach (phase_accesses[i]) phase_accesses[i] = 0;
+      for (int step = 0; step < RESET_STEPS; step++) begin
+        configure(64, 192, 0);
+        count_every_counter();
+        counter_writes_through_core_reset(step, step);
+      end
+      $display("counter writes in the core reset: quiesce %0d, reset %0d, park %0d, release %0d, clear %0d",
+               phase_accesses[1], phase_accesses[2], phase_accesses[3], phase_accesses[4], phase_accesses[5]);
+      for (int p = 1; p < 6; p++)
+        if (phase_accesses[p] == 0) fail($sformatf("no counter write in the %s phase of the core reset", phase_names[p]));
+    endtask
+
+    // an ID read, with the clk_core edges from the start of its setup phase to its end
+    task timed_id_read(string what, output longint edges);
+      bit [31:0] id;
+      reg_read(ADDR_ID, id);
+      edges = edge_cycle() - apb_setup_edge;
+      if (id !== {16'h5FE0, 4'h0, 4'(LANES_EXPECTED), ID_VERSION}) fail($sformatf("%s: ID reads %h", what, id));
+    endtask
+
+    // an APB reset alone keeps every counter, and a clearing write in flight at it clears its counter only
+    // if the request had reached the core, which the read that follows tells
+    task run_counter_apb_resets();
+      bit [31:0] rdata;
+      bit [31:0] held;
+      bit slverr;
+      bit done;
+      int lost;
+      int taken;
+      longint write_edge;
+      longint steady;
+      longint after_reset;
+      configure(64, 192, 0);
+      count_every_counter();
+
+      // the first access after the reset also waits for the reset's synchronizer
+      timed_id_read("before an APB reset alone", steady);
+      apb_reset(4.0 * PCLK_PERIOD);
+      timed_id_read("right after an APB reset alone", after_reset);
+      if (after_reset <= steady)
+        fail($sformatf("the first access after an APB reset took %0d clk_core cycles, no more than the %0d of one before it",
+                       after_reset, steady));
+      all_counters_check("after an APB reset alone");
+      lost = 0;
+      taken = 0;
+      for (int point = 0; point < 6; point++) begin
+        held = model.counter(counter_addresses[point]);
+        if (held == 0) fail($sformatf("%s is zero before the APB reset at point %0d", counter_names[point], point));
+        fork
+          apb_access(1, counter_addresses[point], 32'hFFFF_FFFF, rdata, slverr, done);
+          begin
+            @(posedge vif.pclk);
+            repeat (point) @(posedge vif.pclk);
+            #(3.3);
+            apb_reset(point == 5 ? 95.0 : 4.0 * PCLK_PERIOD);
+          end
+        join
+        if (done && slverr) fail($sformatf("write to %s in flight at an APB reset at point %0d ended with pslverr",
+                                           counter_names[point], point));
+        write_edge = apb_setup_edge + APB_SERVE_EDGES;
+        reg_read(counter_addresses[point], rdata);
+        if (rdata == 0) begin
+          taken++;
+          model.clear_counter(counter_addresses[point], write_edge);
+        end
+        else if (rdata == held) lost++;
+        else fail($sformatf("%s after a clearing write in flight at an APB reset at point %0d reads %0d, expected %0d or 0",
+                            counter_names[point], point, rdata, held));
+        all_counters_check($sformatf("after a clearing write in flight at an APB reset at point %0d", point));
+      end
+      $display("clearing writes in flight at an APB reset: %0d lost before the core, %0d taken", lost, taken);
+      if (lost == 0 || taken == 0) fail("the APB resets did not meet clearing writes both before and after the core took them");
+    endtask
+
+    // in scan mode with scan_en low every register runs on scan_clk, and the divided clocks pass each of its
+    // edges, so the MAC output register samples the core's output word in every cycle; once the reset
+    // sequence has run, the idle block must hold mac_tvalid low. scan_mode changes only while both root
+    // clocks are low, and a functional core reset follows.
+    localparam real SCAN_PERIOD = 10.0;
+
+    task scan_clock(int cycles);
+      repeat (cycles) begin
+        #(SCAN_PERIOD / 2.0);
+        vif.scan_clk = 1;
+        #(SCAN_PERIOD / 2.0);
+        vif.scan_clk = 0;
+      end
+    endtask
+
+    task scan_capture();
+      int waited;
+      int valid_seen;
+      wait_idle();
+      pause_all();
+      checks_on = 0;
+      @(posedge vif.clk_core);
+      vif.scan_mode = 1;
+      vif.rst_core_n = 0;
+      scan_clock(25);
+      vif.rst_core_n = 1;
+      waited = 0;
+      while (vif.eq_iq_tready !== 1'b1 && waited < 400) begin
+        scan_clock(1);
+        waited++;
+      end
+      if (waited >= 400) fail("the reset sequence did not end in scan mode");
+      valid_seen = 0;
+      repeat (16) begin
+        scan_clock(1);
+        if (vif.mac_tvalid !== 1'b0) valid_seen++;
+      end
+      if (valid_seen > 0)
+        fail($sformatf("mac_tvalid high or unknown at %0d of 16 scan_clk edges with the block idle in scan mode", valid_seen));
+      @(posedge vif.clk_core);
+      vif.scan_mode = 0;
+      repeat (2) @(posedge vif.clk_core);
+      core_reset(20, 0.3 * period_ns);
+      wait_core_run();
+      resume_all();
+      all_counters_check("after the core reset that ends scan mode");
+    endtask
+
+    // A stitched netlist passes a pattern shifted in at scan_in through to scan_out, while the RTL and
+    // the synthesized netlist hold scan_out low. On stitched chains a scan_en pulse in functional
+    // operation is a shift, so the SINR edge test leaves its pulse out there.
+    task scan_chain_probe();
+      wait_idle();
+      pause_all();
+      checks_on = 0;
+      @(posedge vif.clk_core);
+      vif.scan_mode = 1;
+      vif.scan_en = 1;
+      for (int i = 0; i < 1200; i++) begin
+        vif.scan_in = (i % 2 == 1) ? 16'hFFFF : 16'h0000;
+        scan_clock(1);
+        if (vif.scan_out !== 16'h0) chains_seen = 1;
+      end
+      vif.scan_en = 0;
+      vif.scan_in = '0;
+      @(posedge vif.clk_core);
+      vif.scan_mode = 0;
+      repeat (2) @(posedge vif.clk_core);
+      // a shift scrambles the APB side too, which only presetn resets
+      apb_reset(50.0);
+      core_reset(20, 0.3 * period_ns);
+      wait_core_run();
+      resume_all();
+      all_counters_check("after the resets that end the scan chain probe");
+      if (chains_seen) $display("scan chain probe: scan_out follows scan_in, the chains are stitched");
+      else $display("scan chain probe: scan_out stays low");
+    endtask
+
+    task run_clear();
+      counter_table();
+      run_counter_trials();
+      run_counter_apb_resets();
+      scan_chain_probe();
+      sinr_edge();
+      scan_capture();
+      run_counter_writes_in_reset();
+      reg_check(ADDR_ID, {16'h5FE0, 4'h0, 4'(LANES_EXPECTED), ID_VERSION}, 32'hFFFF_FFFF, "ID at the end of the clear run");
+    endtask
+
     task read_lanes();
       bit [31:0] id;
       reg_read(ADDR_ID, id);
@@ -2398,6 +2893,11 @@
       vif.apb_pwrite = 0;
       vif.apb_paddr = '0;
       vif.apb_pwdata = '0;
+      vif.scan_clk = 0;
+      vif.scan_mode = 0;
+      vif.scan_en = 0;
+      vif.scan_in = '0;
+      chains_seen = 0;
       llr_pause = 0;
       llr_gap_percent = 0;
       llr_beats_accepted = 0;
@@ -2437,6 +2937,7 @@
         mac_output_monitor();
         apb_output_monitor();
         apb_reset_monitor();
+        scan_out_monitor();
       join_none
     endtask
 
@@ -2472,6 +2973,10 @@
         "reset_random": run_reset_random();
         "wrap": run_wrap();
         "downgraded": run_downgraded();
+        "clear": begin
+          run_clear();
+          run_downgraded();
+        end
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
@@ -2569,6 +3074,10 @@
     apb_pwrite_in = ports.apb_pwrite;
     apb_paddr_in = ports.apb_paddr;
     apb_pwdata_in = ports.apb_pwdata;
+    scan_clk = ports.scan_clk;
+    scan_mode = ports.scan_mode;
+    scan_en = ports.scan_en;
+    scan_in = ports.scan_in;
   end
 
   patna_sfe dut (
@@ -2617,6 +3126,8 @@
     .scan_in(scan_in),
     .scan_out(scan_out)  );
 
+  assign ports.scan_out = scan_out;
+
   function automatic real plusarg_period();
     string text;
     if ($value$plusargs("period_ns=%s", text)) return text.atoreal();

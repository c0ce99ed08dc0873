`timescale 1ns/1ps

interface sfe_ports;
  logic clk_core;
  logic rst_core_n;
  logic [127:0] eq_iq_tdata;
  logic eq_iq_tvalid;
  logic eq_iq_tlast;
  logic [29:0] eq_iq_tuser;
  logic eq_iq_tready;
  logic [63:0] eq_sym_tdata;
  logic eq_sym_tvalid;
  logic eq_sym_tlast;
  logic [29:0] eq_sym_tuser;
  logic eq_sym_tready;
  logic [63:0] eq_gn_tdata;
  logic eq_gn_tvalid;
  logic eq_gn_tlast;
  logic [29:0] eq_gn_tuser;
  logic eq_gn_tready;
  logic llr_clk;
  logic [511:0] llr_tdata;
  logic llr_tvalid;
  logic llr_tlast;
  logic [29:0] llr_tuser;
  logic llr_tready;
  logic mac_clk;
  logic [255:0] mac_tdata;
  logic mac_tvalid;
  logic mac_tlast;
  logic mac_tuser;
  logic mac_tready;
  logic pclk;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
endinterface

package sfe_tb_pkg;
  import sfe_model_pkg::*;

  typedef struct {
    logic [127:0] data;
    logic [29:0] user;
    bit last;
    bit idle;
    int prb;
    int re;
  } stream_beat_t;

  typedef struct {
    logic [511:0] data;
    logic [29:0] user;
    bit last;
    int prb;
    int anchor_prb;
    int anchor_re;
    int delay;
  } llr_beat_t;

  // arrays of queues lose entries in the simulator, so each stream gets a queue object
  class stream_fifo;
    stream_beat_t items[$];

    function void push(stream_beat_t beat);
      items.push_back(beat);
    endfunction

    function stream_beat_t pop();
      return items.pop_front();
    endfunction

    function stream_beat_t head();
      return items[0];
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  class prb_data;
    int index;
    logic [29:0] tag;
    logic [127:0] iq[12];
    logic [63:0] sym[12];
    logic [63:0] gn[12];
  endclass

  // llr delivery for one prb
  localparam int LLR_NONE = 0;
  localparam int LLR_WINDOW = 1;
  localparam int LLR_EDGE = 2;
  localparam int LLR_EARLY = 3;
  localparam int LLR_LATE = 4;
  localparam int LLR_DUPLICATE = 5;
  localparam int LLR_SHORT = 6;
  localparam int LLR_LONG = 7;
  localparam int LLR_TUSER = 8;
  localparam int LLR_FAST = 9;

  // equalizer framing faults
  localparam int EQ_NORMAL = 0;
  localparam int EQ_IQ_LONG = 1;
  localparam int EQ_SYM_SHORT = 2;
  localparam int EQ_TUSER_CHANGE = 3;
  localparam int EQ_GN_SLIP = 4;
  localparam int EQ_SYM_TUSER = 5;
  localparam int EQ_ALL_LONG = 6;
  localparam int EQ_IQ_EARLY_LAST = 7;
  localparam int EQ_ALL_SHORT = 8;
  localparam int EQ_SYM_NO_LAST = 9;

`ifdef SFE_LANES
  localparam int LANES_EXPECTED = `SFE_LANES;
`else
  localparam int LANES_EXPECTED = 4;
`endif
  localparam int LATENCY_LIMIT = 20;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.7;

  class sfe_bench;
    virtual sfe_ports vif;

    real period_ns;
    string test_name;
    int seed;
    int unsigned errors;
    longint unsigned random_state;
    sfe_model model;
    bit checks_on;
    bit trace;

    function longint edge_cycle();
      return longint'($floor($realtime / period_ns - 0.5 + 1.0e-4));
    endfunction

    function bit on_core_edge(real t);
      real phase;
      phase = t / period_ns - 0.5;
      return (phase - $floor(phase + 1.0e-4)) < 1.0e-3;
    endfunction

    // errors of one kind (the message without its numbers) are printed three times at most
    int error_kinds[string];

    function string error_kind(string message);
      string kind;
      kind = "";
      for (int i = 0; i < message.len() && message[i] != ":"; i++)
        if (!(message[i] inside {["0":"9"]})) kind = {kind, message.substr(i, i)};
      return kind;
    endfunction

    function void fail(string message);
      string kind;
      errors++;
      kind = error_kind(message);
      if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
      error_kinds[kind]++;
      if (error_kinds[kind] <= 3)
        $display("ERROR [%s] t=%0.3f ns cycle %0d: %s", test_name, $realtime, edge_cycle(), message);
    endfunction

    function void error_summary();
      foreach (error_kinds[kind])
        if (error_kinds[kind] > 3) $display("ERROR [%s] %0d errors in all like: %s", test_name, error_kinds[kind], kind);
    endfunction

    function void note(string message);
      $display("NOTE [%s] %s", test_name, message);
    endfunction

    // random numbers, seeded from +seed alone
    function int unsigned random32();
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      return int'((random_state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'(random32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    real last_mac_rise;
    real last_llr_rise;
    real last_pclk_rise;

    // core reset bookkeeping

    bit core_reset_active;
    bit reset_window;
    bit reset_rise_seen;
    bit model_reset_done;
    bit mac_ready_quiesce_ok;
    longint reset_fall_edge;
    longint reset_rise_edge;
    longint run_earliest;
    longint model_reset_at;
    longint run_edge;
    int core_resets_done;
    int packets_flushed;
    int aborts_seen;
    int open_at_reset;

    function bit eq_forbidden(longint c);
      if (!core_reset_active) return 0;
      if (c < reset_fall_edge + 4) return 0;
      return !(reset_rise_seen && c >= run_earliest);
    endfunction

    function bit llr_forbidden(longint c);
      if (!core_reset_active) return 0;
      if (c < reset_fall_edge + 8) return 0;
      return !(reset_rise_seen && c >= run_earliest);
    endfunction

    function bit mac_forbidden(longint c);
      if (!core_reset_active) return 0;
      if (c < reset_fall_edge + 12) return 0;
      return !(reset_rise_seen && c >= run_earliest);
    endfunction

    // scoreboard state

    sfe_packet board_packet;
    int board_word;
    bit board_aborted;
    int packets_checked;
    int words_checked;
    longint mac_ready_low_last;
    int latency_max;
    int latency_count;
    int latency_after_stall;
    longint stall_end_cycle;
    int pair_latency[4][4];
    int pair_count[4][4];
    int last_word_index;
    int mac_words_in_packet;

    function string describe_header(logic [255:0] word);
      return $sformatf("seq %0d user %0d prb %0d kind %0d exponents %h average %0d fallback %0d sinr %0d",
                       word[29:22], word[21:16], word[15:7], word[31:30], word[47:32],
                       sign_extend(longint'(word[59:48]), 12), word[60], sign_extend(longint'(word[74:64]), 11));
    endfunction

    function string describe_difference(logic [255:0] expected, logic [255:0] got, int kind);
      if (kind == MODE_LLR) begin
        for (int j = 0; j < 64; j++)
          if (expected[4*j +: 4] !== got[4*j +: 4])
            return $sformatf("first differing LLR %0d: expected %0d, got %0d", j,
                             sign_extend(longint'(expected[4*j +: 4]), 4), sign_extend(longint'(got[4*j +: 4]), 4));
        return "no LLR differs";
      end
      for (int k = 0; k < 14; k++) begin
        if (k < 12 && expected[18*k +: 18] !== got[18*k +: 18])
          return $sformatf("first differing item %0d: expected I %0d Q %0d, got I %0d Q %0d", k,
                           sign_extend(longint'(expected[18*k +: 9]), 9), sign_extend(longint'(expected[18*k+9 +: 9]), 9),
                           sign_extend(longint'(got[18*k +: 9]), 9), sign_extend(longint'(got[18*k+9 +: 9]), 9));
      end
      return "difference in bits 255:216";
    endfunction

    function void close_board_for_reset();
      if (board_packet != null) begin
        open_at_reset++;
        if (mac_ready_quiesce_ok)
          fail($sformatf("packet seq %0d left open after word %0d across the core reset, though mac_tready was high%s",
                         board_packet.seq, board_word - 1, mac_blinked ? " but where the abort word was first offered" : ""));
        else
          note($sformatf("packet seq %0d left open across the core reset with mac_tready low", board_packet.seq));
      end
      board_packet = null;
      board_word = 0;
      packets_flushed += model.out.size();
    endfunction

    function void record_latency(sfe_packet packet, longint c);
      int latency;
      latency = int'(c - packet.t_last);
      if (mac_ready_low_last >= packet.t_first) return;
      latency_count++;
      if (packet.t_first > stall_end_cycle && stall_end_cycle > 0) latency_after_stall++;
      if (latency > latency_max) latency_max = latency;
      if (latency > pair_latency[packet.previous_mode][packet.mode]) pair_latency[packet.previous_mode][packet.mode] = latency;
      pair_count[packet.previous_mode][packet.mode]++;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles for seq %0d (%s after %s, last RE at cycle %0d, header at cycle %0d)",
                       latency, packet.seq, mode_name(packet.mode), mode_name(packet.previous_mode), packet.t_last, c));
    endfunction

    // resynchronize on a header that matches a later expected packet, so that one lost packet is reported once
    function bit resync_on_header(logic [255:0] data);
      for (int i = 0; i < model.out.size() && i < 8; i++) begin
        if (model.out[i].tag == data[29:0]) begin
          for (int j = 0; j < i; j++) begin
            sfe_packet lost;
            lost = model.out.pop_front();
            fail($sformatf("packet missing at the MAC port: %s", describe_header(lost.resolved ? lost.words[0] : lost.llr_header)));
          end
          return 1;
        end
      end
      return 0;
    endfunction

    function void mac_word(logic [255:0] data, bit last, bit user, longint c);
      logic [255:0] expected;
      model.advance(c);
      words_checked++;

      if (user) begin
        if (!reset_window)
          fail($sformatf("mac_tuser high outside a core reset: %h", data));
        else if (board_packet == null)
          fail("abort word with no open packet");
        else if (!last || data != '0)
          fail($sformatf("abort word must have mac_tlast high and zero data, got tlast %0d data %h", last, data));
        else
          aborts_seen++;
        board_packet = null;
        board_word = 0;
        board_aborted = 1;
        return;
      end

      if (board_aborted && reset_window) begin
        fail($sformatf("word after the abort word while in reset: %h", data));
        return;
      end

      if (board_packet == null) begin
        if (model.out.size() == 0) begin
          fail($sformatf("unexpected word at the MAC port: %s", describe_header(data)));
          return;
        end
        if (model.out[0].tag != data[29:0] && data[31:30] != 0) void'(resync_on_header(data));
        board_packet = model.out.pop_front();
        board_word = 0;
        if (!board_packet.resolved) begin
          fail($sformatf("header of LLR decision seq %0d sent before its LLRs arrived or its window closed (last RE at cycle %0d): got %s",
                         board_packet.seq, board_packet.t_last, describe_header(data)));
          if (data[31:30] == 2'd3) model.resolve_fallback(board_packet, 3);
          else model.resolve_fallback(board_packet, 2);
        end
      end

      expected = board_packet.words[board_word];
      if (data !== expected) begin
        if (board_word == 0)
          fail($sformatf("header of seq %0d: expected %s, got %s", board_packet.seq, describe_header(expected), describe_header(data)));
        else
          fail($sformatf("seq %0d %s word %0d: expected %h, got %h; %s", board_packet.seq, mode_name(board_packet.kind),
                         board_word, expected, data, describe_difference(expected, data, board_packet.kind)));
      end
      if (last != (board_word == board_packet.length() - 1))
        fail($sformatf("seq %0d word %0d of %0d: mac_tlast %0d", board_packet.seq, board_word, board_packet.length(), last));
      if (board_word == 0) record_latency(board_packet, c);
      if (trace && board_word == 0)
        $display("trace %0d: header %s, last RE at %0d", c, describe_header(data), board_packet.t_last);
      board_word++;
      if (board_word == board_packet.length()) begin
        packets_checked++;
        board_packet = null;
        board_word = 0;
      end
    endfunction

    // core reset tracker

    task reset_tracker();
      longint c;
      forever begin
        @(posedge vif.clk_core);
        c = edge_cycle();
        if (core_reset_active) begin
          if (!model_reset_done && c >= model_reset_at) begin
            if (model.count_downgraded > 0) resets_with_downgrades++;
            close_board_for_reset();
            model.reset_core();
            model_reset_done = 1;
          end
          if (reset_rise_seen && c >= run_earliest) begin
            if (vif.eq_iq_tready === 1'b1 && vif.eq_sym_tready === 1'b1 && vif.eq_gn_tready === 1'b1) begin
              core_reset_active = 0;
              reset_window = 0;
              board_aborted = 0;
              run_edge = c;
              core_resets_done++;
              checks_on = 1;
              if (trace) $display("trace %0d: core running again", c);
            end
            else if (c > run_earliest + 100) begin
              fail("the core has not left reset 100 cycles after the earliest end of its reset sequence");
              core_reset_active = 0;
              reset_window = 0;
              run_edge = c;
            end
          end
        end
      end
    endtask

    task core_reset(int length_cycles, real offset_ns);
      @(posedge vif.clk_core);
      #(offset_ns);
      vif.rst_core_n = 0;
      reset_fall_edge = edge_cycle();
      reset_rise_seen = 0;
      model_reset_at = reset_fall_edge + 20;
      model_reset_done = 0;
      reset_window = 1;
      core_reset_active = 1;
      mac_ready_quiesce_ok = 1;
      board_aborted = 0;
      #(length_cycles * period_ns);
      vif.rst_core_n = 1;
      reset_rise_edge = edge_cycle();
      run_earliest = reset_fall_edge + 98;
      if (reset_rise_edge + 78 > run_earliest) run_earliest = reset_rise_edge + 78;
      reset_rise_seen = 1;
    endtask

    // a pulse that keeps the core in reset, with the 78 cycles of the sequence after it, at least as long as
    // the given pulse does at 1.0 ns, since APB accesses timed in ns must meet it
    function int pulse_cycles(int cycles);
      int stretched;
      stretched = int'($ceil((cycles + 78) / period_ns)) - 78;
      return stretched > cycles ? stretched : cycles;
    endfunction

    task wait_core_run();
      wait (!core_reset_active);
      @(posedge vif.clk_core);
    endtask

    task apb_reset(real length_ns);
      vif.presetn = 0;
      vif.apb_psel = 0;
      vif.apb_penable = 0;
      #(length_ns);
      vif.presetn = 1;
    endtask

    // equalizer stream drivers

    stream_fifo stream_queue[3];
    logic [127:0] stream_data[3];
    logic [29:0] stream_user[3];
    logic stream_valid[3];
    logic stream_last[3];
    bit stream_pause[3];
    int pause_after_prb[3];
    int pause_after_re[3];
    int gap_percent[3];
    int gap_burst[3];
    int gap_left[3];
    longint beats_accepted[3];

    longint prb_done[int];
    longint prb_first[int];
    longint iq_accept[int];
    int prb_last_count[int];
    longint prb_last_max[int];
    longint last_done_cycle;

    function void apply_stream(int s);
      case (s)
        0: begin
          vif.eq_iq_tdata = stream_data[0];
          vif.eq_iq_tuser = stream_user[0];
          vif.eq_iq_tlast = stream_last[0];
          vif.eq_iq_tvalid = stream_valid[0];
        end
        1: begin
          vif.eq_sym_tdata = stream_data[1][63:0];
          vif.eq_sym_tuser = stream_user[1];
          vif.eq_sym_tlast = stream_last[1];
          vif.eq_sym_tvalid = stream_valid[1];
        end
        default: begin
          vif.eq_gn_tdata = stream_data[2][63:0];
          vif.eq_gn_tuser = stream_user[2];
          vif.eq_gn_tlast = stream_last[2];
          vif.eq_gn_tvalid = stream_valid[2];
        end
      endcase
    endfunction

    function bit stream_ready(int s);
      case (s)
        0: return vif.eq_iq_tready === 1'b1;
        1: return vif.eq_sym_tready === 1'b1;
        default: return vif.eq_gn_tready === 1'b1;
      endcase
    endfunction

    function void eq_accept(int s, longint c);
      stream_beat_t beat;
      beat = stream_queue[s].pop();
      model.eq_beat(s, beat.data, beat.user, beat.last, c);
      beats_accepted[s]++;
      if (s == 0) iq_accept[beat.prb * 16 + beat.re] = c;
      if (!prb_first.exists(beat.prb)) prb_first[beat.prb] = c;
      if (beat.last) begin
        if (!prb_last_count.exists(beat.prb)) begin
          prb_last_count[beat.prb] = 0;
          prb_last_max[beat.prb] = c;
        end
        prb_last_count[beat.prb]++;
        if (c > prb_last_max[beat.prb]) prb_last_max[beat.prb] = c;
        if (prb_last_count[beat.prb] == 3) begin
          prb_done[beat.prb] = prb_last_max[beat.prb];
          last_done_cycle = prb_last_max[beat.prb];
        end
      end
      if (beat.prb == pause_after_prb[s] && beat.re == pause_after_re[s]) stream_pause[s] = 1;
    endfunction

    function void drive_next(int s);
      stream_beat_t head;
      if (gap_left[s] > 0) begin
        gap_left[s]--;
        stream_valid[s] = 0;
      end
      else if (stream_pause[s] || stream_queue[s].size() == 0) stream_valid[s] = 0;
      else if (stream_queue[s].head().idle) begin
        void'(stream_queue[s].pop());
        stream_valid[s] = 0;
      end
      else if (gap_percent[s] > 0 && chance(gap_percent[s])) begin
        gap_left[s] = random_range(0, gap_burst[s] - 1);
        stream_valid[s] = 0;
      end
      else begin
        head = stream_queue[s].head();
        stream_data[s] = head.data;
        stream_user[s] = head.user;
        stream_last[s] = head.last;
        stream_valid[s] = 1;
        apply_stream(s);
        return;
      end
      stream_data[s] = {random32(), random32(), random32(), random32()};
      stream_user[s] = 30'(random32());
      stream_last[s] = random32() & 1;
      apply_stream(s);
    endfunction

    task eq_driver();
      bit accepted[3];
      longint c;
      for (int s = 0; s < 3; s++) begin
        stream_valid[s] = 0;
        stream_data[s] = '0;
        stream_user[s] = '0;
        stream_last[s] = 0;
        apply_stream(s);
      end
      forever begin
        @(posedge vif.clk_core);
        c = edge_cycle();
        for (int s = 0; s < 3; s++) begin
          accepted[s] = 0;
          if (stream_valid[s] && stream_ready(s)) begin
            if (checks_on && eq_forbidden(c))
              fail($sformatf("equalizer stream %0d beat accepted %0d cycles after rst_core_n fell, while the core is in reset",
                             s, c - reset_fall_edge));
            eq_accept(s, c);
            accepted[s] = 1;
          end
        end
        if (checks_on && !core_reset_active) model.advance(c);
        #(period_ns * 0.25);
        for (int s = 0; s < 3; s++) if (accepted[s] || !stream_valid[s]) drive_next(s);
      end
    endtask

    // llr stream driver, on the block's llr_clk

    llr_beat_t llr_queue[$];
    bit llr_pause;
    int llr_gap_percent;
    longint llr_beats_accepted;
    longint llr_ready_low;
    int llr_offset_count[int];
    longint llr_prbs_accepted;

    function bit anchor_reached(llr_beat_t beat, longint c);
      longint anchor;
      int key;
      if (beat.anchor_prb < 0) return 1;
      if (beat.anchor_re == 11) begin
        if (!prb_done.exists(beat.anchor_prb)) return 0;
        anchor = prb_done[beat.anchor_prb];
      end
      else begin
        key = beat.anchor_prb * 16 + beat.anchor_re;
        if (!iq_accept.exists(key)) return 0;
        anchor = iq_accept[key];
      end
      return c + 4 >= anchor + beat.delay;
    endfunction

    task llr_driver();
      bit accepted;
      real t;
      longint c;
      llr_beat_t beat;
      vif.llr_tvalid = 0;
      vif.llr_tdata = '0;
      vif.llr_tuser = '0;
      vif.llr_tlast = 0;
      forever begin
        @(posedge vif.llr_clk);
        t = $realtime;
        c = edge_cycle();
        if (checks_on) begin
          if (!on_core_edge(t)) fail("llr_clk rising edge away from a clk_core rising edge");
          if (last_llr_rise > 0 && t - last_llr_rise < 4.0 * period_ns - 1.0e-3) fail("llr_clk period shorter than four clk_core periods");
          if (!core_reset_active && last_llr_rise > 0 && c > run_edge + 4 && t - last_llr_rise > 4.0 * period_ns + 1.0e-3)
            fail("llr_clk period longer than four clk_core periods while running");
        end
        last_llr_rise = t;
        accepted = 0;
        if (vif.llr_tvalid && vif.llr_tready === 1'b1) begin
          if (checks_on && llr_forbidden(c))
            fail($sformatf("LLR beat accepted %0d cycles after rst_core_n fell, while the core is in reset", c - reset_fall_edge));
          beat = llr_queue.pop_front();
          model.llr_beat(beat.data, beat.user, beat.last, c);
          llr_beats_accepted++;
          accepted = 1;
          if (beat.last) begin
            llr_prbs_accepted++;
            if (beat.prb >= 0 && prb_done.exists(beat.prb)) llr_offset_count[int'(c - prb_done[beat.prb])]++;
          end
        end
        if (checks_on && !core_reset_active && vif.llr_tready !== 1'b1) llr_ready_low++;
        #(period_ns * 0.25);
        if (accepted || !vif.llr_tvalid) begin
          if (llr_pause || llr_queue.size() == 0 || !anchor_reached(llr_queue[0], c)
              || (llr_gap_percent > 0 && chance(llr_gap_percent))) begin
            vif.llr_tvalid = 0;
            vif.llr_tdata = {16{random32()}};
            vif.llr_tuser = 30'(random32());
            vif.llr_tlast = random32() & 1;
          end
          else begin
            vif.llr_tdata = llr_queue[0].data;
            vif.llr_tuser = llr_queue[0].user;
            vif.llr_tlast = llr_queue[0].last;
            vif.llr_tvalid = 1;
          end
        end
        if (checks_on && (t - last_mac_rise > 1.0e-3 || last_mac_rise - t > 1.0e-3))
          fail("llr_clk rising edge without a coincident mac_clk rising edge");
      end
    endtask

    // mac port

    int mac_ready_percent;
    longint mac_stall_from;
    longint mac_stall_until;
    bit mac_always_ready;
    bit mac_pending;
    logic [255:0] mac_pending_data;
    logic mac_pending_last;
    logic mac_pending_user;
    int mac_watch_word;
    bit mac_watch_hit;
    longint mac_pending_edge;
    bit mac_blink_abort;
    bit mac_blinked;
    bit mac_blink_now;

    function bit next_mac_ready(longint c);
      if (c >= mac_stall_from && c < mac_stall_until) return 0;
      if (mac_blink_abort && !mac_blinked && vif.mac_tvalid === 1'b1 && vif.mac_tuser === 1'b1) begin
        mac_blinked = 1;
        mac_blink_now = 1;
        return 0;
      end
      if (mac_ready_percent >= 100) return 1;
      return chance(mac_ready_percent);
    endfunction

    task mac_monitor();
      longint c;
      real t;
      vif.mac_tready = 1;
      forever begin
        @(posedge vif.mac_clk);
        t = $realtime;
        c = edge_cycle();
        if (checks_on) begin
          if (!on_core_edge(t)) fail("mac_clk rising edge away from a clk_core rising edge");
          if (last_mac_rise > 0 && t - last_mac_rise < 2.0 * period_ns - 1.0e-3) fail("mac_clk period shorter than two clk_core periods");
          if (!core_reset_active && last_mac_rise > 0 && c > run_edge + 2 && t - last_mac_rise > 2.0 * period_ns + 1.0e-3)
            fail("mac_clk period longer than two clk_core periods while running");
        end
        last_mac_rise = t;
        if (checks_on) begin
          if (vif.mac_tvalid === 1'bx || vif.mac_tvalid === 1'bz)
            fail("mac_tvalid is unknown after reset");
          if (vif.mac_tvalid === 1'b1 && vif.mac_tready) begin
            if (mac_forbidden(c))
              fail($sformatf("MAC word transferred %0d cycles after rst_core_n fell, while the core is in reset", c - reset_fall_edge));
            if (mac_watch_word >= 0 && !vif.mac_tuser && board_packet == null && mac_watch_word == 0) mac_watch_hit = 1;
            if (mac_watch_word > 0 && board_packet != null && board_word == mac_watch_word) mac_watch_hit = 1;
            mac_word(vif.mac_tdata, vif.mac_tlast, vif.mac_tuser, c);
          end
          if (mac_pending && !core_reset_active) begin
            if (vif.mac_tvalid !== 1'b1)
              fail("mac_tvalid fell before the word was accepted");
            else if (vif.mac_tdata !== mac_pending_data || vif.mac_tlast !== mac_pending_last || vif.mac_tuser !== mac_pending_user)
              fail("MAC word changed while mac_tvalid was high and mac_tready low");
          end
          // in the quiesce phase too a word is kept until taken, and mac_tvalid falls only for the last 4
          // quiesce cycles, which begin 11 edges after the fall
          if (mac_pending && core_reset_active) begin
            if (vif.mac_tvalid === 1'b1) begin
              if (vif.mac_tdata !== mac_pending_data || vif.mac_tlast !== mac_pending_last || vif.mac_tuser !== mac_pending_user)
                fail($sformatf("MAC word offered %0d cycles after rst_core_n fell changed while mac_tready was low",
                               mac_pending_edge - reset_fall_edge));
            end
            else if (mac_pending_edge < reset_fall_edge + 10)
              fail($sformatf("MAC word offered %0d cycles after rst_core_n fell withdrawn before it was accepted",
                             mac_pending_edge - reset_fall_edge));
          end
          mac_pending = vif.mac_tvalid === 1'b1 && !vif.mac_tready;
          mac_pending_edge = c;
          mac_pending_data = vif.mac_tdata;
          mac_pending_last = vif.mac_tlast;
          mac_pending_user = vif.mac_tuser;
          if (!vif.mac_tready) begin
            mac_ready_low_last = c;
            mac_always_ready = 0;
            if (core_reset_active && c >= reset_fall_edge + 2 && c <= reset_fall_edge + 11 && !mac_blink_now) mac_ready_quiesce_ok = 0;
          end
          mac_blink_now = 0;
        end
        #(period_ns * 0.25);
        vif.mac_tready = next_mac_ready(c);
      end
    endtask

    task pclk_monitor();
      forever begin
        @(posedge vif.pclk);
        last_pclk_rise = $realtime;
      end
    endtask

    task high_phase_monitor();
      forever begin
        @(negedge vif.mac_clk or negedge vif.llr_clk);
        if (checks_on && vif.mac_clk === 1'b0 && $realtime - last_mac_rise < period_ns / 2.0 - 1.0e-3 && $realtime - last_mac_rise > 0)
          fail("mac_clk high phase shorter than clk_core's");
        if (checks_on && vif.llr_clk === 1'b0 && $realtime - last_llr_rise < period_ns / 2.0 - 1.0e-3 && $realtime - last_llr_rise > 0)
          fail("llr_clk high phase shorter than clk_core's");
      end
    endtask

    // ready and output registers are seen changing only at their own clock edges
    task eq_ready_monitor();
      forever begin
        @(vif.eq_iq_tready or vif.eq_sym_tready or vif.eq_gn_tready);
        if (checks_on && !on_core_edge($realtime)) fail("an equalizer tready changed between clk_core rising edges");
      end
    endtask

    task llr_ready_monitor();
      forever begin
        @(vif.llr_tready);
        if (checks_on && ($realtime - last_llr_rise > 1.0e-3)) fail("llr_tready changed away from a llr_clk rising edge");
      end
    endtask

    task mac_output_monitor();
      forever begin
        @(vif.mac_tvalid or vif.mac_tlast or vif.mac_tuser or vif.mac_tdata);
        if (checks_on && ($realtime - last_mac_rise > 1.0e-3)) fail("a MAC output changed away from a mac_clk rising edge");
      end
    endtask

    task apb_output_monitor();
      forever begin
        @(vif.apb_pready or vif.apb_prdata or vif.apb_pslverr);
        if (checks_on && vif.presetn && ($realtime - last_pclk_rise > 1.0e-3)) fail("an APB output changed away from a pclk rising edge");
      end
    endtask

    // scan_out stays zero until the layout stitches the chains, where a scan_en pulse would shift them
    bit chains_seen;

    task scan_out_monitor();
      forever begin
        @(posedge vif.clk_core);
        if (checks_on && vif.scan_out !== 16'h0) chains_seen = 1;
      end
    endtask

    task apb_reset_monitor();
      forever begin
        @(negedge vif.presetn);
        vif.apb_psel = 0;
        vif.apb_penable = 0;
      end
    endtask

    // apb master

    bit apb_busy;

    // The block takes an access at the clk_core edge that ends its serve cycle, four clk_core edges after
    // the pclk edge that raises the request, and apb_pready is seen four pclk edges after that request at
    // any clk_core period below 2.5 ns. The take is therefore read back from the edge that sees apb_pready,
    // which also finds a request that the slave held back while the core side returned to idle.
    localparam int APB_TAKE_EDGES = 4;
    localparam int APB_READY_PCLKS = 4;
    longint apb_setup_edge;
    longint apb_take_edge;

    function longint edge_at(real t);
      return longint'($floor(t / period_ns - 0.5 + 1.0e-4));
    endfunction

    function longint take_edge(real request_time);
      return edge_at(request_time) + APB_TAKE_EDGES;
    endfunction

    task apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit slverr, output bit done);
      int waits;
      while (apb_busy) @(posedge vif.pclk);
      apb_busy = 1;
      done = 0;
      rdata = '0;
      slverr = 0;
      @(posedge vif.pclk);
      apb_setup_edge = edge_cycle();
      apb_take_edge = take_edge($realtime + 2.0 * PCLK_PERIOD);
      #1;
      if (vif.presetn) begin
        vif.apb_psel = 1;
        vif.apb_penable = 0;
        vif.apb_pwrite = write;
        vif.apb_paddr = address;
        vif.apb_pwdata = wdata;
        @(posedge vif.pclk);
        #1;
        if (vif.presetn) begin
          vif.apb_penable = 1;
          waits = 0;
          forever begin
            @(posedge vif.pclk);
            if (!vif.presetn) break;
            if (vif.apb_pready === 1'b1) begin
              rdata = vif.apb_prdata;
              slverr = vif.apb_pslverr;
              done = 1;
              apb_take_edge = take_edge($realtime - APB_READY_PCLKS * PCLK_PERIOD);
              if (^vif.apb_prdata === 1'bx || vif.apb_pslverr === 1'bx) fail($sformatf("unknown APB read data or pslverr at address %h", address));
              break;
            end
            waits++;
            if (waits > 400) begin
              fail($sformatf("APB access to %h did not complete", address));
              break;
            end
          end
          #1;
        end
      end
      vif.apb_psel = 0;
      vif.apb_penable = 0;
      apb_busy = 0;
      if (trace) $display("trace %0d: APB %s %h data %h pslverr %0d", edge_cycle(), write ? "write" : "read", address, write ? wdata : rdata, slverr);
    endtask

    task reg_write(bit [11:0] address, bit [31:0] data, bit expect_error = 0);
      bit [31:0] rdata;
      bit slverr;
      bit done;
      apb_access(1, address, data, rdata, slverr, done);
      if (!done) fail($sformatf("APB write to %h was not completed", address));
      else if (slverr != expect_error) fail($sformatf("APB write to %h: pslverr %0d, expected %0d", address, slverr, expect_error));
      if (done && !slverr) begin
        model.write_register(address, data);
        if (is_counter(address)) model.clear_counter(address, apb_take_edge);
      end
    endtask

    function bit is_counter(bit [11:0] address);
      return address >= ADDR_FORWARDED_IQ && address <= ADDR_DOWNGRADED && address[1:0] == 2'b00;
    endfunction

    task reg_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 0);
      bit slverr;
      bit done;
      apb_access(0, address, 0, data, slverr, done);
      if (!done) fail($sformatf("APB read of %h was not completed", address));
      else if (slverr != expect_error) fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, slverr, expect_error));
    endtask

    task reg_check(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (expected & mask)) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    endtask

    task configure(int low, int high, int shift);
      reg_write(ADDR_THRESHOLD, {4'b0, 12'(high), 4'b0, 12'(low)});
      reg_write(ADDR_AVERAGE, 32'(shift));
    endtask

    task grant(int user, int amount);
      reg_write(ADDR_GRANT, {2'b0, 14'(amount), 10'b0, 6'(user)});
    endtask

    task fund_users(int first, int last, int amount);
      for (int u = first; u <= last; u++) grant(u, amount);
      reg_check(ADDR_STATUS, 32'h0, 32'h1, "GRANT_PENDING after grants");
    endtask

    task check_user(int user);
      reg_write(ADDR_USER_SELECT, 32'(user));
      reg_check(ADDR_USER_STATE, model.state_word(user), 32'h0FFF_FFFF, $sformatf("user %0d state", user));
    endtask

    task check_counters();
      bit [31:0] value;
      bit [11:0] addresses[9];
      string names[9];
      addresses = '{ADDR_FORWARDED_IQ, ADDR_FORWARDED_SYM, ADDR_FORWARDED_LLR, ADDR_NONE,
                    ADDR_MALFORMED, ADDR_LLR_LATE, ADDR_LLR_MISSING, ADDR_LLR_STALE, ADDR_DOWNGRADED};
      names = '{"FORWARDED_IQ", "FORWARDED_SYM", "FORWARDED_LLR", "NONE", "MALFORMED", "LLR_LATE", "LLR_MISSING", "LLR_STALE",
                "DOWNGRADED"};
      for (int i = 0; i < 9; i++) begin
        reg_read(addresses[i], value);
        if (addresses[i] == ADDR_LLR_STALE && model.stale_ambiguous > 0) begin
          if (value[15:0] < model.count_stale || value[15:0] > model.count_stale + model.stale_ambiguous)
            fail($sformatf("LLR_STALE reads %0d, expected %0d to %0d", value[15:0], model.count_stale,
                           model.count_stale + model.stale_ambiguous));
          else if (value[15:0] != model.count_stale)
            note($sformatf("LLR_STALE reads %0d where the model gives %0d; the %0d extra are LLR PRBs of non-LLR decisions compared with the next LLR decision",
                           value[15:0], model.count_stale, value[15:0] - model.count_stale));
        end
        else if (value !== model.counter(addresses[i]))
          fail($sformatf("%s reads %0d, expected %0d", names[i], value, model.counter(addresses[i])));
      end
      $display("counters [%s] iq %0d sym %0d llr %0d none %0d malformed %0d late %0d missing %0d stale %0d downgraded %0d",
               test_name, model.count_iq, model.count_sym, model.count_llr, model.count_none,
               model.count_malformed, model.count_late, model.count_missing, model.count_stale, model.count_downgraded);
    endtask

    task check_reset_values(string when);
      reg_check(ADDR_ID, {16'h5FE0, 4'h0, 4'(LANES_EXPECTED), ID_VERSION}, 32'hFFFF_FFFF, {when, " ID"});
      reg_check(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, {when, " STATUS"});
      reg_check(ADDR_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF, {when, " THRESHOLD"});
      reg_check(ADDR_AVERAGE, AVERAGE_RESET, 32'hFFFF_FFFF, {when, " AVERAGE"});
      reg_check(ADDR_GRANT, 32'h0, 32'hFFFF_FFFF, {when, " GRANT"});
      reg_check(ADDR_USER_SELECT, 32'h0, 32'hFFFF_FFFF, {when, " USER_SELECT"});
      for (bit [11:0] address = ADDR_FORWARDED_IQ; address <= ADDR_DOWNGRADED; address += 4)
        reg_check(address, 32'h0, 32'hFFFF_FFFF, $sformatf("%s counter %h", when, address));
    endtask

    // DOWNGRADED may take any value between the downgrades decided well before the read started and
    // those decided when it ended, since the block counts a few cycles after the last RE
    int downgraded_reads;
    int downgraded_reads_exact;

    task check_downgraded(string what);
      bit [31:0] value;
      int low;
      int high;
      low = model.downgraded_until(edge_cycle() - 10);
      reg_read(ADDR_DOWNGRADED, value);
      high = model.count_downgraded;
      downgraded_reads++;
      if (low == high) downgraded_reads_exact++;
      if (value[31:16] != 0 || 16'(value[15:0] - 16'(low)) > high - low) begin
        if (low == high) fail($sformatf("%s: DOWNGRADED reads %0d, expected %0d", what, value, low & 16'hFFFF));
        else fail($sformatf("%s: DOWNGRADED reads %0d, expected %0d to %0d", what, value, low & 16'hFFFF, high & 16'hFFFF));
      end
    endtask

    // stimulus

    int next_seq;
    int prb_count;
    int user_sinr[64];
    int sinr_jitter;
    bit generator_stop;

    function logic [15:0] random_sample(int bits);
      int value;
      int span;
      if (bits >= 15) span = 32768;
      else span = 1 << bits;
      if (chance(4)) return 16'(-span);
      if (chance(4)) return 16'(span - 1);
      value = int'(random32() % (2 * span)) - span;
      return 16'(value);
    endfunction

    function int random_bits();
      int pick;
      pick = random_range(0, 99);
      if (pick < 20) return random_range(0, 8);
      if (pick < 85) return random_range(9, 14);
      return 15;
    endfunction

    function logic [31:0] random_in_bits(int bits);
      longint value;
      if (bits <= 0) return 32'h0;
      if (bits >= 32) return 32'h8000_0000 | random32();
      value = (longint'(1) << (bits - 1)) + longint'(random32() % (32'h1 << (bits - 1)));
      return 32'(value);
    endfunction

    function prb_data make_prb(int user, int target);
      prb_data prb;
      int bits;
      int noise_bits;
      int gain_bits;
      prb = new();
      prb.index = prb_count++;
      prb.tag = {8'(next_seq), 6'(user), 9'(random_range(0, 272)), 4'(random_range(0, 13)), 3'(random_range(0, 7))};
      next_seq = (next_seq + 1) & 255;
      for (int a = 0; a < 4; a++) begin
        bits = random_bits();
        for (int r = 0; r < 12; r++) begin
          prb.iq[r][32*a +: 16] = random_sample(bits);
          prb.iq[r][32*a+16 +: 16] = random_sample(bits);
        end
      end
      for (int l = 0; l < 2; l++) begin
        bits = random_bits();
        for (int r = 0; r < 12; r++) begin
          prb.sym[r][32*l +: 16] = random_sample(bits);
          prb.sym[r][32*l+16 +: 16] = random_sample(bits);
        end
      end
      noise_bits = random_range(3, 24);
      gain_bits = noise_bits + (target + random_range(-sinr_jitter, sinr_jitter)) / 16;
      if (gain_bits < 0) gain_bits = 0;
      if (gain_bits > 32) gain_bits = 32;
      for (int r = 0; r < 12; r++) begin
        prb.gn[r][31:0] = random_in_bits(gain_bits);
        prb.gn[r][63:32] = random_in_bits(noise_bits);
      end
      if (chance(2)) for (int r = 0; r < 12; r++) prb.gn[r][31:0] = 0;
      if (chance(2)) for (int r = 0; r < 12; r++) prb.gn[r][63:32] = 0;
      return prb;
    endfunction

    function void push_beat(int s, logic [127:0] data, logic [29:0] user, bit last, int prb, int re);
      stream_beat_t beat;
      beat.data = data;
      beat.user = user;
      beat.last = last;
      beat.idle = 0;
      beat.prb = prb;
      beat.re = re;
      stream_queue[s].push(beat);
    endfunction

    function void push_idle(int s);
      stream_beat_t beat;
      beat.data = '0;
      beat.user = '0;
      beat.last = 0;
      beat.idle = 1;
      beat.prb = -1;
      beat.re = -1;
      stream_queue[s].push(beat);
    endfunction

    function logic [127:0] stream_word(prb_data prb, int s, int r);
      case (s)
        0: return prb.iq[r];
        1: return {64'h0, prb.sym[r]};
        default: return {64'h0, prb.gn[r]};
      endcase
    endfunction

    function void push_prb(prb_data prb, int fault);
      logic [29:0] other;
      other = prb.tag ^ 30'h0000_0080;
      for (int s = 0; s < 3; s++) begin
        for (int r = 0; r < 12; r++) begin
          logic [29:0] user;
          bit last;
          user = prb.tag;
          last = r == 11;
          if (fault == EQ_TUSER_CHANGE && r >= 6) user = other;
          if (fault == EQ_SYM_TUSER && s == 1 && r == 3) user = other;
          if ((fault == EQ_IQ_LONG && s == 0) || fault == EQ_ALL_LONG) last = 0;
          if (fault == EQ_SYM_NO_LAST && s == 1) last = 0;
          if (fault == EQ_IQ_EARLY_LAST && s == 0 && r == 5) last = 1;
          if ((fault == EQ_SYM_SHORT && s == 1) || fault == EQ_ALL_SHORT) begin
            if (r == 11) continue;
            last = r == 10;
          end
          if (fault == EQ_GN_SLIP && s == 2 && r == 5) continue;
          push_beat(s, stream_word(prb, s, r), user, last, prb.index, r);
        end
        if ((fault == EQ_IQ_LONG && s == 0) || fault == EQ_ALL_LONG)
          push_beat(s, {random32(), random32(), random32(), random32()}, prb.tag, 1, prb.index, 12);
      end
    endfunction

    function void push_llr_beat(logic [511:0] data, logic [29:0] user, bit last, int prb,
                                          int anchor_prb, int anchor_re, int delay);
      llr_beat_t beat;
      beat.data = data;
      beat.user = user;
      beat.last = last;
      beat.prb = last ? prb : -1;
      beat.anchor_prb = anchor_prb;
      beat.anchor_re = anchor_re;
      beat.delay = delay;
      llr_queue.push_back(beat);
    endfunction

    function logic [511:0] random_llr_beat();
      logic [511:0] data;
      for (int i = 0; i < 16; i++) data[32*i +: 32] = random32();
      // some beats stay inside the 4-bit range so that not every LLR saturates
      if (chance(30)) for (int j = 0; j < 64; j++) data[8*j +: 8] = 8'(random_range(-8, 7));
      return data;
    endfunction

    // the last beat waits until delay cycles after the anchor, so it is accepted at the first llr_clk edge at or after that
    function void push_llr(prb_data prb, int anchor_prb, int anchor_re, int delay, int kind);
      logic [511:0] data[4];
      for (int b = 0; b < 4; b++) data[b] = random_llr_beat();
      case (kind)
        LLR_SHORT: begin
          push_llr_beat(data[0], prb.tag, 0, -1, -1, 0, 0);
          push_llr_beat(data[1], prb.tag, 1, -1, anchor_prb, anchor_re, delay);
        end
        LLR_LONG: begin
          for (int b = 0; b < 3; b++) push_llr_beat(data[b], prb.tag, 0, -1, -1, 0, 0);
          push_llr_beat(data[3], prb.tag, 1, -1, anchor_prb, anchor_re, delay);
        end
        LLR_TUSER: begin
          push_llr_beat(data[0], prb.tag, 0, -1, -1, 0, 0);
          push_llr_beat(data[1], prb.tag ^ 30'h0000_0100, 0, -1, -1, 0, 0);
          push_llr_beat(data[2], prb.tag, 1, -1, anchor_prb, anchor_re, delay);
        end
        default: begin
          push_llr_beat(data[0], prb.tag, 0, -1, -1, 0, 0);
          push_llr_beat(data[1], prb.tag, 0, -1, -1, 0, 0);
          push_llr_beat(data[2], prb.tag, 1, prb.index, anchor_prb, anchor_re, delay);
        end
      endcase
    endfunction

    // llr delivery of one prb relative to its own last RE
    function void deliver_llr(prb_data prb, int kind);
      case (kind)
        LLR_NONE: ;
        LLR_WINDOW: push_llr(prb, prb.index, 11, random_range(1, 5), kind);
        LLR_FAST: push_llr(prb, prb.index, 11, random_range(1, 3), kind);
        LLR_EDGE: push_llr(prb, prb.index, 11, random_range(5, 12), kind);
        LLR_EARLY: push_llr(prb, prb.index, 4, 0, kind);
        LLR_LATE: push_llr(prb, prb.index, 11, random_range(12, 20), kind);
        LLR_DUPLICATE: begin
          push_llr(prb, prb.index, 11, random_range(1, 5), LLR_WINDOW);
          push_llr(prb, -1, 0, 0, LLR_WINDOW);
        end
        default: begin
          push_llr(prb, prb.index, 4, 0, kind);
          push_llr(prb, prb.index, 11, random_range(1, 5), LLR_WINDOW);
        end
      endcase
    endfunction

    task wait_queue_room(bit with_llr = 1);
      int waited;
      waited = 0;
      while (stream_queue[0].size() > 36 || stream_queue[1].size() > 36 || stream_queue[2].size() > 36
             || (with_llr && llr_queue.size() > 12)) begin
        @(posedge vif.clk_core);
        waited++;
        if (trace && waited % 500 == 0)
          $display("trace %0d: waiting for room, queues %0d %0d %0d llr %0d, valid %0d%0d%0d ready %0d%0d%0d", edge_cycle(),
                   stream_queue[0].size(), stream_queue[1].size(), stream_queue[2].size(), llr_queue.size(),
                   stream_valid[0], stream_valid[1], stream_valid[2], vif.eq_iq_tready, vif.eq_sym_tready, vif.eq_gn_tready);
      end
    endtask

    function int pick_user(int first, int last);
      return random_range(first, last);
    endfunction

    // a prb whose three streams pause for some cycles ahead of one of its REs
    function void push_prb_paused(prb_data prb, int re, int cycles);
      for (int s = 0; s < 3; s++)
        for (int r = 0; r < 12; r++) begin
          if (r == re) repeat (cycles) push_idle(s);
          push_beat(s, stream_word(prb, s, r), prb.tag, r == 11, prb.index, r);
        end
    endfunction

    function prb_data next_prb(int first_user, int last_user);
      int user;
      user = pick_user(first_user, last_user);
      return make_prb(user, user_sinr[user]);
    endfunction

    task send_prb(prb_data prb, int fault, int llr_kind);
      wait_queue_room();
      push_prb(prb, fault);
      deliver_llr(prb, llr_kind);
    endtask

    function bit streams_empty();
      for (int s = 0; s < 3; s++) if (stream_queue[s].size() > 0 || stream_valid[s]) return 0;
      return llr_queue.size() == 0 && !vif.llr_tvalid;
    endfunction

    // the block has sent every packet that the model expects, with the streams possibly paused
    task wait_drained();
      int waited;
      waited = 0;
      repeat (40) @(posedge vif.clk_core);
      while ((model.out.size() > 0 || board_packet != null || model.llr_waiting()) && waited < 3000) begin
        @(posedge vif.clk_core);
        waited++;
      end
      if (waited >= 3000) fail($sformatf("%0d expected packets not sent", model.out.size()));
    endtask

    task wait_idle(int limit = 3000);
      int waited;
      waited = 0;
      while (!streams_empty() && waited < limit) begin
        @(posedge vif.clk_core);
        waited++;
      end
      repeat (40) @(posedge vif.clk_core);
      while ((model.out.size() > 0 || board_packet != null || model.llr_waiting()) && waited < limit) begin
        @(posedge vif.clk_core);
        waited++;
      end
      if (trace) $display("trace %0d: idle after %0d cycles", edge_cycle(), waited);
      if (waited >= limit) begin
        fail($sformatf("traffic did not drain: %0d/%0d/%0d equalizer beats and %0d LLR beats queued, %0d packets expected",
                       stream_queue[0].size(), stream_queue[1].size(), stream_queue[2].size(), llr_queue.size(), model.out.size()));
        for (int i = 0; i < model.out.size() && i < 4; i++)
          note($sformatf("still expected: %s", describe_header(model.out[i].resolved ? model.out[i].words[0] : model.out[i].llr_header)));
      end
      repeat (8) @(posedge vif.clk_core);
    endtask

    function void set_gaps(int iq, int sym, int gn, int burst);
      gap_percent = '{iq, sym, gn};
      gap_burst = '{burst, burst, burst};
    endfunction

    function void clear_pauses();
      for (int s = 0; s < 3; s++) begin
        stream_pause[s] = 0;
        pause_after_prb[s] = -1;
        pause_after_re[s] = -1;
      end
    endfunction

    function bit decided(prb_data prb);
      foreach (model.decision_seqs[i]) if (model.decision_seqs[i] == int'(prb.tag[29:22])) return 1;
      return 0;
    endfunction

    function void spread_users(int first, int last);
      int targets[4];
      targets = '{-20, 128, 300, 180};
      for (int u = first; u <= last; u++) user_sinr[u] = targets[(u - first) % 4] + random_range(-30, 30);
    endfunction

    function real prb_cycles_since(int first_decision);
      int count;
      count = model.decision_cycles.size() - first_decision;
      if (count < 2) return 0.0;
      return real'(model.decision_cycles[model.decision_cycles.size() - 1] - model.decision_cycles[first_decision]) / real'(count - 1);
    endfunction

    // background traffic for the reset runs
    task background_traffic(int first_user, int last_user);
      int kind;
      kind = LLR_WINDOW;
      while (!generator_stop) begin
        if (kind == LLR_EDGE) kind = LLR_NONE;
        else kind = chance(80) ? LLR_WINDOW : chance(50) ? LLR_EDGE : LLR_NONE;
        send_prb(next_prb(first_user, last_user), EQ_NORMAL, kind);
      end
    endtask

    task pause_all();
      for (int s = 0; s < 3; s++) stream_pause[s] = 1;
      llr_pause = 1;
    endtask

    task resume_all();
      clear_pauses();
      llr_pause = 0;
    endtask

    // users that want IQ with credit for at most two IQ packets before one downgrade, so that DOWNGRADED
    // moves between core resets; granted only while no prb is in flight
    int starved_first;
    int starved_last;
    int resets_with_downgrades;

    task starve_users();
      int credits[6];
      credits = '{3, 4, 8, 9, 13, 14};
      for (int u = starved_first; u >= 0 && u <= starved_last; u++) begin
        user_sinr[u] = -200;
        if (model.user_credit[u] < 3) grant(u, credits[random_range(0, 5)] - model.user_credit[u]);
      end
    endtask

    // after a core reset the user state is cleared, so traffic stays paused until credit is back
    task restore_after_reset(int low, int high, int shift, int first_user, int last_user);
      configure(low, high, shift);
      fund_users(first_user, last_user, 16000);
      starve_users();
      resume_all();
    endtask

    // runs

    task run_workload();
      int first;
      int pick;
      int kind;
      configure(64, 192, 2);
      fund_users(0, 15, 16000);
      spread_users(0, 15);
      sinr_jitter = 40;
      next_seq = 180;
      first = model.decision_cycles.size();
      kind = LLR_WINDOW;
      for (int k = 0; k < 220; k++) begin
        // a prb without llrs follows each late delivery, so that the llr stream catches up
        pick = random_range(0, 99);
        if (kind == LLR_EDGE || kind == LLR_LATE) kind = LLR_NONE;
        else kind = pick < 88 ? LLR_WINDOW : pick < 93 ? LLR_EDGE : pick < 97 ? LLR_LATE : LLR_NONE;
        send_prb(next_prb(0, 15), EQ_NORMAL, kind);
      end
      wait_idle();
      begin
        real cycles;
        cycles = prb_cycles_since(first);
        $display("FIGURE prb_cycles %0.3f", cycles);
        if (cycles > 48.0 / LANES_EXPECTED + 0.05)
          fail($sformatf("sustained rate %0.3f cycles per PRB, above 48/LANES = %0.1f", cycles, 48.0 / LANES_EXPECTED));
        if (model.decision_cycles.size() - first != 220)
          fail($sformatf("%0d of 220 PRBs decided in the sustained workload", model.decision_cycles.size() - first));
      end
      for (int u = 0; u < 16; u++) check_user(u);
      check_downgraded("after the sustained workload");
    endtask

    // writes of all ones and all zeros clear the counter and touch no other register
    task downgraded_writes(string what);
      check_downgraded({what, ", before the writes"});
      reg_write(ADDR_DOWNGRADED, 32'hFFFF_FFFF);
      reg_write(ADDR_DOWNGRADED, 32'h0);
      check_downgraded({what, ", after writes of all ones and zeros, which clear it"});
      reg_check(ADDR_THRESHOLD, model.config_word(ADDR_THRESHOLD), 32'h0FFF_0FFF, {what, ": THRESHOLD after writes to DOWNGRADED"});
      reg_check(ADDR_AVERAGE, model.config_word(ADDR_AVERAGE), 32'h3, {what, ": AVERAGE after writes to DOWNGRADED"});
      reg_check(ADDR_STATUS, 32'h0, 32'h1, {what, ": GRANT_PENDING after writes to DOWNGRADED"});
    endtask

    // credits for a directed sequence; only grants can move a credit, so a user never starts above its figure
    task set_credit(int user, int credit);
      if (model.user_credit[user] > credit)
        fail($sformatf("user %0d holds %0d credit, above the %0d that the sequence needs", user, model.user_credit[user], credit));
      else if (model.user_credit[user] < credit)
        grant(user, credit - model.user_credit[user]);
    endtask

    // prbs of the given users and sinr targets back to back, each user with its credit already set
    task downgrade_sequence(int users[$], int targets[$]);
      string list;
      list = "";
      foreach (users[i]) list = {list, $sformatf(" %0d", users[i])};
      reg_check(ADDR_STATUS, 32'h0, 32'h1, "GRANT_PENDING before a directed sequence");
      foreach (users[i]) send_prb(make_prb(users[i], targets[i]), EQ_NORMAL, LLR_WINDOW);
      wait_idle();
      check_downgraded({"after the directed sequence of users", list});
      foreach (users[i]) check_user(users[i]);
    endtask

    // with shift 0 every prb wants the mode of its own sinr: -150 IQ, 128 symbols, 450 LLR
    task run_downgrade_sequences();
      configure(64, 192, 0);
      sinr_jitter = 0;

      // one user: IQ, downgrade, none; and LLR, downgrade, none
      set_credit(40, 9);
      downgrade_sequence('{40, 40, 40}, '{-150, -150, -150});
      set_credit(41, 7);
      downgrade_sequence('{41, 41, 41}, '{450, 450, 450});

      // a none decision between two downgrades of other users
      set_credit(42, 3);
      set_credit(43, 0);
      set_credit(44, 4);
      downgrade_sequence('{42, 43, 44}, '{-150, -150, 450});

      // symbols wanted are never counted, with the credit short or not
      set_credit(45, 6);
      downgrade_sequence('{45, 45, 45}, '{128, 128, 128});

      // downgrade and none of one user, twice, and two users interleaved
      set_credit(46, 4);
      set_credit(47, 3);
      downgrade_sequence('{46, 46, 47, 47}, '{-150, -150, 450, 450});
      set_credit(40, 3);
      set_credit(41, 4);
      downgrade_sequence('{40, 41, 40, 41, 40}, '{-150, 450, -150, 450, 128});

      // the credit covers LLR, then IQ is wanted with 4 left
      set_credit(42, 8);
      downgrade_sequence('{42, 42, 42}, '{450, -150, 450});

      $display("downgrades next to a none decision %0d, in back-to-back PRBs of one user %0d",
               model.downgrades_beside_none, model.downgrades_same_user);
      if (model.downgrades_beside_none == 0 || model.downgrades_same_user == 0)
        fail("no downgrade next to a none decision, or none in back-to-back PRBs of one user");
    endtask

    task run_modes();
      bit [31:0] data;
      int credits[8];
      int offsets_covered;
      int offsets_aimed;
      int all_offsets;
      int prb_period;
      int lead;
      longint grant_takes[$];
      bit [11:0] unmapped[13];
      bit traffic_done;
      int grants_in_traffic;
      int grants_placed;

      // registers
      check_reset_values("after reset");
      reg_check(ADDR_USER_STATE, 32'h0, 32'h0FFF_FFFF, "user 0 state after reset");
      // the neighbors of 0x040 at one address bit stay unmapped
      unmapped = '{12'h01C, 12'h044, 12'h048, 12'h050, 12'h060, 12'h0C0, 12'h140, 12'h240, 12'h440, 12'h840,
                   12'h100, 12'h800, 12'hFFC};
      foreach (unmapped[i]) begin
        reg_read(unmapped[i], data, 1);
        if (data != 0) fail($sformatf("unmapped address %h reads %h", unmapped[i], data));
        reg_write(unmapped[i], 32'hFFFF_FFFF, 1);
      end
      downgraded_writes("after reset");
      configure(-100, 300, 3);
      reg_check(ADDR_THRESHOLD, model.config_word(ADDR_THRESHOLD), 32'h0FFF_0FFF, "THRESHOLD read back");
      reg_check(ADDR_AVERAGE, 32'h3, 32'h3, "AVERAGE read back");
      reg_write(ADDR_USER_SELECT, 32'd45);
      reg_check(ADDR_USER_SELECT, 32'd45, 32'h3F, "USER_SELECT read back");
      reg_check(ADDR_GRANT, 32'h0, 32'hFFFF_FFFF, "GRANT reads zero");

      // credit limit and grants that meet at the register
      grant(30, 16000);
      grant(30, 1000);
      grant(31, 10);
      grant(31, 20);
      reg_check(ADDR_STATUS, 32'h0, 32'h1, "GRANT_PENDING after grants");
      check_user(30);
      check_user(31);

      // mode choice under scarce credit, each average shift
      credits = '{0, 2, 3, 4, 5, 7, 9, 12};
      for (int shift = 0; shift < 4; shift++) begin
        configure(shift == 1 ? -30 : 64, shift == 2 ? 120 : 192, shift);
        for (int u = 0; u < 8; u++) begin
          user_sinr[20 + u] = random_range(-100, 400);
          if (credits[u] > 0) grant(20 + u, credits[u] + shift);
        end
        reg_check(ADDR_STATUS, 32'h0, 32'h1, "GRANT_PENDING after grants");
        sinr_jitter = 120;
        fork
          for (int k = 0; k < 40; k++) send_prb(next_prb(20, 27), EQ_NORMAL, LLR_WINDOW);
          for (int i = 0; i < 3; i++) begin
            repeat (120) @(posedge vif.clk_core);
            check_downgraded($sformatf("during the PRBs at shift %0d", shift));
          end
        join
        wait_idle();
        for (int u = 20; u < 28; u++) check_user(u);
        check_downgraded($sformatf("after the PRBs at shift %0d", shift));
      end
      if (model.count_downgraded == 0) fail("no downgrade under scarce credit");
      downgraded_writes("with downgrades counted");
      run_downgrade_sequences();

      // grants to a user whose prbs come back to back, at every cycle offset of the prb period
      configure(64, 192, 2);
      grant(5, 6000);
      grant(6, 100);
      reg_check(ADDR_STATUS, 32'h0, 32'h1, "GRANT_PENDING after grants");
      user_sinr[5] = 130;
      sinr_jitter = 260;
      offsets_covered = 0;
      offsets_aimed = 0;
      traffic_done = 0;
      grants_in_traffic = 0;
      grants_placed = 0;
      prb_period = 48 / LANES_EXPECTED;
      all_offsets = (1 << prb_period) - 1;
      fork
        begin
          bit late;
          int llr_kind;
          late = 0;
          for (int k = 0; k < 150; k++) begin
            prb_data prb;
            prb = make_prb(5, user_sinr[5]);
            wait_queue_room();
            if (chance(30)) for (int s = 0; s < 3; s++) push_idle(s);
            push_prb(prb, EQ_NORMAL);
            if (late) llr_kind = LLR_NONE;
            else llr_kind = chance(85) ? LLR_WINDOW : chance(50) ? LLR_NONE : LLR_LATE;
            late = llr_kind == LLR_LATE;
            deliver_llr(prb, llr_kind);
          end
          while (!streams_empty()) @(posedge vif.clk_core);
          traffic_done = 1;
        end
        begin
          // each grant is aimed at an offset not yet aimed at, from the edge that will take it and the last prb
          // seen, and counted at the offset at which it was taken
          wait (beats_accepted[0] > 0);
          while (!traffic_done) begin
            longint offset;
            @(posedge vif.pclk);
            offset = edge_cycle() - last_done_cycle;
            if (offset < 0 || offset >= prb_period) continue;
            offset = (take_edge($realtime + 3.0 * PCLK_PERIOD) - last_done_cycle) % prb_period;
            if (offsets_aimed[offset] && !chance(10)) continue;
            offsets_aimed |= 1 << offset;
            grant(chance(75) ? 5 : 6, random_range(1, 40));
            grant_takes.push_back(apb_take_edge);
            grants_in_traffic++;
          end
        end
      join
      wait_idle();
      foreach (grant_takes[i]) begin
        int offset;
        offset = offset_in_period(grant_takes[i]);
        if (offset >= 0) offsets_covered |= 1 << offset;
      end

      // where the pclk edges fall on few offsets of the prb period, each offset missed is placed against a
      // fresh stream of back-to-back prbs, with the lead from release to take corrected by each offset taken
      lead = 12 + 3 * prb_period;
      for (int tries = 0; tries < 2 * prb_period && offsets_covered != all_offsets; tries++) begin
        int wanted;
        int offset;
        wanted = 0;
        while (offsets_covered[wanted]) wanted++;
        grant_after_release(lead + wanted, offset);
        grants_placed++;
        if (offset >= 0) begin
          offsets_covered |= 1 << offset;
          lead = lead + wanted - offset;
        end
      end
      check_user(5);
      check_user(6);
      $display("grants during back-to-back traffic: %0d, offsets covered %s", grants_in_traffic, bit_string(offsets_covered, prb_period));
      $display("SPAN modes grant offsets: %0d of the %0d edges after the last RE of a PRB covered, %0d grants in traffic and %0d placed",
               $countones(offsets_covered), prb_period, grants_in_traffic, grants_placed);
      if (offsets_covered != all_offsets)
        fail($sformatf("grant offsets in the PRB period not all covered: %s", bit_string(offsets_covered, prb_period)));
    endtask

    function string bit_string(int bits, int width);
      string text;
      text = "";
      for (int i = width - 1; i >= 0; i--) text = {text, bits[i] ? "1" : "0"};
      return text;
    endfunction

    // edges from the last RE of the latest prb to the given edge, or -1 beyond one prb period
    function int offset_in_period(longint at);
      longint latest;
      latest = -1;
      foreach (prb_done[i]) if (prb_done[i] <= at && prb_done[i] > latest) latest = prb_done[i];
      if (latest < 0 || at - latest >= 48 / LANES_EXPECTED) return -1;
      return int'(at - latest);
    endfunction

    // five back-to-back prbs of user 5 released so that a grant is taken the given number of edges later
    task grant_after_release(int lead, output int offset);
      int extra;
      longint take;
      longint release_edge;
      wait_idle();
      for (int s = 0; s < 3; s++) stream_pause[s] = 1;
      for (int k = 0; k < 5; k++) push_prb(make_prb(5, user_sinr[5]), EQ_NORMAL);
      @(posedge vif.pclk);
      extra = 0;
      while (take_edge($realtime + (3 + extra) * PCLK_PERIOD) - lead <= edge_cycle()) extra++;
      take = take_edge($realtime + (3 + extra) * PCLK_PERIOD);
      release_edge = take - lead;
      fork
        begin
          repeat (extra) @(posedge vif.pclk);
          grant(5, random_range(1, 40));
        end
        begin
          while (edge_cycle() < release_edge) @(posedge vif.clk_core);
          for (int s = 0; s < 3; s++) stream_pause[s] = 0;
        end
      join
      if (apb_take_edge != take) fail($sformatf("a grant placed in traffic was taken at edge %0d, not %0d", apb_take_edge, take));
      wait_idle();
      offset = offset_in_period(apb_take_edge);
    endtask

    task run_mac_stall();
      longint stall_from;
      configure(64, 192, 2);
      fund_users(0, 15, 16000);
      spread_users(0, 15);
      sinr_jitter = 60;

      mac_ready_percent = 50;
      for (int k = 0; k < 60; k++) send_prb(next_prb(0, 15), EQ_NORMAL, LLR_WINDOW);
      while (!streams_empty()) @(posedge vif.clk_core);

      stall_from = edge_cycle() + 60;
      mac_stall_from = stall_from;
      mac_stall_until = stall_from + 300;
      stall_end_cycle = stall_from + 300;
      mac_ready_percent = 100;
      for (int k = 0; k < 90; k++) send_prb(next_prb(0, 15), EQ_NORMAL, chance(80) ? LLR_WINDOW : LLR_EDGE);
      wait_idle(6000);
      if (latency_after_stall < 20) fail($sformatf("only %0d PRBs measured after the MAC stall", latency_after_stall));

      // short stalls every hundred cycles
      fork
        begin
          for (int k = 0; k < 60; k++) send_prb(next_prb(0, 15), EQ_NORMAL, LLR_WINDOW);
        end
        begin
          for (int i = 0; i < 6; i++) begin
            repeat (100) @(posedge vif.clk_core);
            mac_stall_from = edge_cycle() + 2;
            mac_stall_until = mac_stall_from + random_range(4, 30);
          end
        end
      join
      wait_idle(6000);
      $display("latency measured on %0d PRBs, %0d of them joined after the long stall", latency_count, latency_after_stall);
    endtask

    // core reset with the streams paused at the given REs of one prb, then at most two prbs may be lost
    task reset_streams_apart(int iq_re, int sym_re, int gn_re);
      prb_data prb;
      int waited;
      int loss;
      prb = next_prb(0, 15);
      pause_after_prb = '{prb.index, prb.index, prb.index};
      pause_after_re = '{iq_re, sym_re, gn_re};
      wait_queue_room();
      push_prb(prb, EQ_NORMAL);
      // pushed without waiting for room, since the paused streams do not drain
      for (int k = 0; k < 12; k++) push_prb(next_prb(0, 15), EQ_NORMAL);
      waited = 0;
      while (!(stream_pause[0] && stream_pause[1] && stream_pause[2]) && waited < 400) begin
        @(posedge vif.clk_core);
        waited++;
      end
      if (waited >= 400) fail("the streams did not reach the chosen RE before the reset");
      repeat (3) @(posedge vif.clk_core);
      core_reset(4, 0.3 * period_ns);
      wait_core_run();
      configure(64, 400, 2);
      fund_users(0, 15, 16000);
      resume_all();
      wait_idle();
      loss = 0;
      for (int k = prb.index; k < prb.index + 13; k++) begin
        bit found;
        found = 0;
        foreach (model.decision_seqs[i]) if (model.decision_seqs[i] == ((int'(prb.tag[29:22]) + (k - prb.index)) & 255)) found = 1;
        if (found) break;
        loss++;
      end
      $display("reset with the streams at REs %0d, %0d and %0d: %0d PRBs lost, MALFORMED %0d", iq_re, sym_re, gn_re, loss, model.count_malformed);
      if (loss > 2) fail($sformatf("%0d PRBs lost after the reset that left the streams at REs %0d, %0d and %0d", loss, iq_re, sym_re, gn_re));
    endtask

    task run_malformed();
      int faults[10];
      prb_data faulty[10];
      prb_data after[10];
      prb_data prb;
      int index;

      configure(64, 400, 2);
      fund_users(0, 15, 16000);
      spread_users(0, 15);
      sinr_jitter = 60;
      faults = '{EQ_IQ_LONG, EQ_SYM_SHORT, EQ_TUSER_CHANGE, EQ_GN_SLIP, EQ_SYM_TUSER, EQ_ALL_LONG, EQ_IQ_EARLY_LAST,
                 EQ_ALL_SHORT, EQ_IQ_LONG, EQ_SYM_NO_LAST};
      index = 0;
      for (int k = 0; k < 110; k++) begin
        prb = next_prb(0, 15);
        if (index < 10 && k == 8 + 11 * index) begin
          faulty[index] = prb;
          send_prb(prb, faults[index], LLR_NONE);
          index++;
        end
        else begin
          if (index > 0 && k == 8 + 11 * (index - 1) + 2) after[index - 1] = prb;
          send_prb(prb, EQ_NORMAL, LLR_NONE);
        end
      end
      wait_idle();
      for (int i = 0; i < 10; i++)
        if (!decided(after[i])) fail($sformatf("PRB seq %0d, two after the malformed PRB seq %0d (fault %0d), was not decided",
                                               after[i].tag[29:22], faulty[i].tag[29:22], faults[i]));
      check_counters();

      // iq a prb ahead of the other two, then gain and noise a prb behind the other two
      reset_streams_apart(11, 9, 9);
      reset_streams_apart(11, 11, 9);
    endtask

    task run_gaps();
      int settings[6][4];
      configure(64, 260, 2);
      fund_users(0, 15, 16000);
      spread_users(0, 15);
      sinr_jitter = 60;
      settings = '{'{30, 0, 0, 3}, '{0, 40, 0, 4}, '{0, 0, 50, 6}, '{20, 35, 50, 6}, '{60, 10, 30, 12}, '{5, 5, 5, 2}};
      for (int phase = 0; phase < 6; phase++) begin
        set_gaps(settings[phase][0], settings[phase][1], settings[phase][2], settings[phase][3]);
        for (int k = 0; k < 25; k++) send_prb(next_prb(0, 15), EQ_NORMAL, chance(85) ? LLR_WINDOW : LLR_EDGE);
      end
      wait_idle(6000);
      set_gaps(0, 0, 0, 1);

      // an IQ prb that pauses before one of its REs with the next IQ prb right behind it, the MAC ready
      configure(2047, 2047, 0);
      for (int re = 1; re < 12; re++)
        for (int cycles = 1; cycles <= 6; cycles++) begin
          push_prb_paused(next_prb(0, 15), re, cycles);
          push_prb(next_prb(0, 15), EQ_NORMAL);
          wait_idle();
        end
      for (int u = 0; u < 16; u++) check_user(u);
    endtask

    task run_symbols();
      int first;
      configure(-2048, 2047, 2);
      fund_users(0, 15, 16000);
      spread_users(0, 15);
      sinr_jitter = 60;
      first = model.decision_cycles.size();
      for (int k = 0; k < 200; k++) send_prb(next_prb(0, 15), EQ_NORMAL, LLR_NONE);
      wait_idle();
      $display("symbol PRBs back to back: %0.3f cycles per PRB", prb_cycles_since(first));
      if (model.count_sym != 200) fail($sformatf("%0d of 200 PRBs sent as symbols", model.count_sym));
    endtask

    task run_llr();
      int pick;
      prb_data first;
      prb_data second;
      bit wrapped;
      configure(-2048, -2048, 2);
      fund_users(0, 7, 16000);
      spread_users(0, 7);
      sinr_jitter = 60;
      next_seq = 200;
      for (int k = 0; k < 150; k++) begin
        pick = random_range(0, 99);
        // idle cycles let the llr stream catch up after a late delivery
        repeat (random_range(0, 10)) for (int s = 0; s < 3; s++) push_idle(s);
        if (pick < 8) begin
          // newer llrs first: the older prb misses its llrs
          first = next_prb(0, 7);
          second = next_prb(0, 7);
          wait_queue_room();
          push_prb(first, EQ_NORMAL);
          push_prb(second, EQ_NORMAL);
          push_llr(second, first.index, 11, random_range(1, 4), LLR_WINDOW);
          push_llr(first, first.index, 11, random_range(1, 4), LLR_WINDOW);
          k++;
        end
        else if (pick < 16) begin
          // no llrs for the first prb, the next one's arrive inside its window
          first = next_prb(0, 7);
          second = next_prb(0, 7);
          wait_queue_room();
          push_prb(first, EQ_NORMAL);
          push_prb(second, EQ_NORMAL);
          push_llr(second, first.index, 11, random_range(1, 4), LLR_WINDOW);
          k++;
        end
        else begin
          int kind;
          kind = pick < 40 ? LLR_WINDOW : pick < 65 ? LLR_EDGE : pick < 73 ? LLR_EARLY : pick < 81 ? LLR_LATE :
                 pick < 88 ? LLR_DUPLICATE : pick < 92 ? LLR_SHORT : pick < 96 ? LLR_LONG : LLR_TUSER;
          send_prb(next_prb(0, 7), EQ_NORMAL, kind);
        end
      end
      wait_idle(6000);
      wrapped = 0;
      for (int i = 1; i < model.decision_seqs.size(); i++) if (model.decision_seqs[i] < model.decision_seqs[i-1]) wrapped = 1;
      if (!wrapped) fail("the sequence number did not wrap");
      if (model.count_llr == 0 || model.count_late == 0 || model.count_missing == 0 || model.count_stale == 0)
        fail("not every LLR outcome was reached");
      if (!llr_offset_count.exists(8) || !(llr_offset_count.exists(9) || llr_offset_count.exists(10) || llr_offset_count.exists(11)))
        fail("the window edge was not reached from both sides");
      begin
        string line;
        line = "";
        for (int d = 0; d <= 12; d++) if (llr_offset_count.exists(d)) line = {line, $sformatf(" %0d:%0d", d, llr_offset_count[d])};
        $display("last LLR beat after the last RE (cycles:count)%s", line);
      end
    endtask

    task run_llr_rate();
      prb_data ahead[$];
      longint accepted_before;
      longint first_hold;
      int decisions;
      configure(-2048, -2048, 2);
      fund_users(0, 7, 16000);
      spread_users(0, 7);
      sinr_jitter = 60;

      // full llr rate with llr packets read
      for (int k = 0; k < 100; k++) send_prb(next_prb(0, 7), EQ_NORMAL, LLR_FAST);
      wait_idle();
      if (model.count_llr != 100 || model.count_late != 0 || model.count_missing != 0)
        fail($sformatf("at the full LLR rate %0d of 100 PRBs were sent with their LLRs (%0d late, %0d missing)",
                       model.count_llr, model.count_late, model.count_missing));
      $display("full LLR rate: llr_tready low at %0d llr_clk edges", llr_ready_low);

      // llrs far ahead of their prbs fill the llr buffer
      for (int k = 0; k < 60; k++) begin
        prb_data prb;
        prb = next_prb(0, 7);
        ahead.push_back(prb);
        push_llr(prb, -1, 0, 0, LLR_WINDOW);
      end
      accepted_before = llr_prbs_accepted;
      first_hold = -1;
      for (int i = 0; i < 400; i++) begin
        @(posedge vif.llr_clk);
        if (vif.llr_tvalid && vif.llr_tready !== 1'b1 && first_hold < 0) first_hold = llr_prbs_accepted - accepted_before;
      end
      $display("LLR PRBs stored ahead before llr_tready fell: %0d", first_hold < 0 ? llr_prbs_accepted - accepted_before : first_hold);
      if (first_hold >= 0 && first_hold < 40) fail($sformatf("llr_tready fell after %0d stored LLR PRBs", first_hold));
      decisions = model.decision_seqs.size();
      // the llr queue stays long here until decisions free llr buffer space
      foreach (ahead[i]) begin
        wait_queue_room(0);
        push_prb(ahead[i], EQ_NORMAL);
      end
      wait_idle(6000);
      if (model.count_llr != 160) fail($sformatf("%0d of 160 PRBs sent with their LLRs", model.count_llr));
    endtask

    task reset_mid_traffic(int length, int llr_offset, string what);
      bit [31:0] data;
      @(posedge vif.llr_clk);
      repeat (llr_offset) @(posedge vif.clk_core);
      fork
        core_reset(length, 0.3 * period_ns);
        begin
          repeat (3) @(posedge vif.clk_core);
          pause_all();
        end
        begin
          repeat (22) @(posedge vif.clk_core);
          case (llr_offset)
            0: reg_write(ADDR_THRESHOLD, 32'h0123_0456, 1);
            1: reg_write(ADDR_GRANT, {2'b0, 14'd99, 10'b0, 6'd3}, 1);
            2: reg_read(ADDR_DOWNGRADED, data, 1);
            default: reg_write(ADDR_DOWNGRADED, 32'hFFFF_FFFF, 1);
          endcase
        end
      join
      wait_core_run();
      // access in the first pclk cycle after the core reset sequence
      reg_check(ADDR_ID, {16'h5FE0, 4'h0, 4'(LANES_EXPECTED), ID_VERSION}, 32'hFFFF_FFFF, {what, ": ID right after the core reset"});
      reg_check(ADDR_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF, {what, ": THRESHOLD after the core reset"});
      reg_check(ADDR_FORWARDED_IQ, 32'h0, 32'hFFFF_FFFF, {what, ": FORWARDED_IQ after the core reset"});
      check_downgraded({what, ": after the core reset"});
      check_user(3);
    endtask

    task run_reset_core();
      int flushed;
      configure(64, 192, 2);
      fund_users(0, 7, 16000);
      spread_users(0, 7);
      starved_first = 8;
      starved_last = 9;
      starve_users();
      sinr_jitter = 60;
      generator_stop = 0;
      fork
        background_traffic(0, 9);
        begin
          // every offset of the fall against llr_clk, minimum and longer pulses
          for (int i = 0; i < 8; i++) begin
            repeat (random_range(80, 200)) @(posedge vif.clk_core);
            check_downgraded($sformatf("before reset %0d", i));
            reset_mid_traffic(i < 4 ? 4 : random_range(5, 40), i % 4, $sformatf("reset %0d", i));
            restore_after_reset(64, 192, 2, 0, 7);
          end

          // inside an IQ packet at every word, with the thresholds changed while no prb is in flight
          pause_all();
          wait_drained();
          configure(2047, 2047, 2);
          resume_all();
          for (int word = 0; word < 5; word++) begin
            for (int extra = 0; extra < 2; extra++) begin
              repeat (random_range(60, 120)) @(posedge vif.clk_core);
              mac_watch_word = word;
              mac_watch_hit = 0;
              wait (mac_watch_hit);
              mac_watch_word = -1;
              repeat (extra) @(posedge vif.clk_core);
              reset_mid_traffic(4, 0, $sformatf("reset after word %0d", word));
              restore_after_reset(2047, 2047, 2, 0, 7);
            end
          end

          // the MAC refuses the next word for 1 to 6 mac_clk edges from about the fall (case 1 to 6), or refuses
          // only the first edge at which it sees the abort word (case -3 to 0, the fall moved by the case)
          for (int word = 0; word < 5; word++) begin
            for (int hold = -3; hold <= 6; hold++) begin
              repeat (random_range(60, 120)) @(posedge vif.clk_core);
              mac_watch_word = word;
              mac_watch_hit = 0;
              wait (mac_watch_hit);
              mac_watch_word = -1;
              if (hold <= 0) begin
                mac_blink_abort = 1;
                mac_blinked = 0;
              end
              else begin
                repeat (hold % 2) @(posedge vif.clk_core);
                mac_stall_from = edge_cycle();
                mac_stall_until = edge_cycle() + 2 + 2 * hold;
              end
              reset_mid_traffic(4, hold <= 0 ? -hold : 0, $sformatf("reset after word %0d, MAC case %0d", word, hold));
              mac_blink_abort = 0;
              mac_blinked = 0;
              mac_stall_until = 0;
              restore_after_reset(2047, 2047, 2, 0, 7);
            end
          end

          // DOWNGRADED refuses reads and writes all through a long core reset
          repeat (100) @(posedge vif.clk_core);
          check_downgraded("before the long core reset");
          fork
            core_reset(pulse_cycles(300), 0.3 * period_ns);
            begin
              repeat (3) @(posedge vif.clk_core);
              pause_all();
            end
            begin
              bit [31:0] data;
              repeat (20) @(posedge vif.clk_core);
              reg_read(ADDR_DOWNGRADED, data, 1);
              reg_write(ADDR_DOWNGRADED, 32'hFFFF_FFFF, 1);
              reg_read(ADDR_DOWNGRADED, data, 1);
            end
          join
          wait_core_run();
          check_downgraded("after the long core reset");
          restore_after_reset(2047, 2047, 2, 0, 7);
          generator_stop = 1;
        end
      join
      resume_all();
      wait_idle(6000);
      $display("core resets %0d, packets closed by an abort word %0d, packets left open %0d, expected packets dropped by resets %0d",
               core_resets_done, aborts_seen, open_at_reset, packets_flushed);
      if (aborts_seen == 0) fail("no packet was open when a core reset started");
      downgrades_at_resets();
    endtask

    task downgrades_at_resets();
      $display("core resets that cleared a nonzero DOWNGRADED: %0d of %0d", resets_with_downgrades, core_resets_done);
      if (resets_with_downgrades == 0) fail("no core reset came with downgrades counted");
    endtask

    // THRESHOLD written and read in turns from before the core leaves reset until two accesses are served, so
    // that one run in four has an access refused at the pclk edge where the core becomes active
    task access_across_reset_end(int offset);
      bit [31:0] expected;
      bit [31:0] value;
      bit [31:0] rdata;
      bit slverr;
      bit done;
      int served;
      @(posedge vif.pclk);
      fork
        core_reset(4, 0.3 * period_ns);
        begin
          repeat (3) @(posedge vif.clk_core);
          pause_all();
        end
      join
      repeat (offset) @(posedge vif.pclk);

      expected = THRESHOLD_RESET;
      served = 0;
      for (int i = 0; i < 60 && served < 2; i++) begin
        value = {4'b0, 12'(200 + 16 * offset + i), 4'b0, 12'(-100 - i)};
        apb_access(i % 2 == 0, ADDR_THRESHOLD, value, rdata, slverr, done);
        if (!done) fail($sformatf("APB access %0d at the end of a core reset was not completed", i));
        else if (slverr) begin
          if (served > 0) fail($sformatf("APB access %0d refused after an earlier one was served at the end of a core reset", i));
        end
        else begin
          served++;
          if (i % 2 == 0) begin
            expected = value;
            model.write_register(ADDR_THRESHOLD, value);
          end
          else if (rdata !== expected)
            fail($sformatf("THRESHOLD read %0d at the end of a core reset gave %h, expected %h", i, rdata, expected));
        end
      end
      if (served < 2) fail("no APB access was served after the core reset");

      wait_core_run();
      reg_check(ADDR_THRESHOLD, expected, 32'hFFFF_FFFF, $sformatf("THRESHOLD after accesses across the end of a core reset, phase %0d", offset));
    endtask

    task run_reset_apb();
      bit [31:0] data;
      bit [31:0] rdata;
      bit slverr;
      bit done;
      configure(-50, 250, 1);
      fund_users(0, 7, 16000);
      spread_users(0, 7);
      starved_first = 8;
      starved_last = 9;
      starve_users();
      sinr_jitter = 60;
      generator_stop = 0;
      fork
        background_traffic(0, 9);
        begin
          // apb reset alone, at each point of an access in flight
          for (int point = 0; point < 6; point++) begin
            repeat (random_range(50, 150)) @(posedge vif.clk_core);
            fork
              apb_access(0, ADDR_THRESHOLD, 0, rdata, slverr, done);
              begin
                @(posedge vif.pclk);
                repeat (point) @(posedge vif.pclk);
                #(3.3);
                apb_reset(point == 5 ? 95.0 : 4.0 * PCLK_PERIOD);
              end
            join
            if (done && slverr) fail("APB read in flight at the APB reset ended with pslverr");
            reg_check(ADDR_THRESHOLD, model.config_word(ADDR_THRESHOLD), 32'h0FFF_0FFF, "THRESHOLD right after the APB reset");
            check_downgraded($sformatf("after the APB reset at point %0d", point));
          end

          // both resets together, at their minimum lengths
          repeat (100) @(posedge vif.clk_core);
          fork
            core_reset(4, 0.3 * period_ns);
            begin
              #(0.3 * period_ns);
              apb_reset(4.0 * PCLK_PERIOD);
              reg_read(ADDR_ID, data, 1);
            end
            begin
              repeat (3) @(posedge vif.clk_core);
              pause_all();
            end
          join
          wait_core_run();
          reg_check(ADDR_ID, {16'h5FE0, 4'h0, 4'(LANES_EXPECTED), ID_VERSION}, 32'hFFFF_FFFF, "ID right after both resets");
          check_downgraded("after both resets");
          restore_after_reset(-50, 250, 1, 0, 7);

          // apb reset inside a long core reset
          repeat (150) @(posedge vif.clk_core);
          fork
            core_reset(pulse_cycles(50), 0.6 * period_ns);
            begin
              #(10.0);
              apb_reset(60.0);
              reg_read(ADDR_STATUS, data, 1);
            end
            begin
              repeat (3) @(posedge vif.clk_core);
              pause_all();
            end
          join
          wait_core_run();
          reg_check(ADDR_THRESHOLD, THRESHOLD_RESET, 32'hFFFF_FFFF, "THRESHOLD right after both resets");
          check_downgraded("after the APB reset inside a long core reset");
          restore_after_reset(-50, 250, 1, 0, 7);

          // accesses running into the end of a core reset, at each pclk phase of their four-cycle cadence
          for (int offset = 0; offset < 4; offset++) begin
            repeat (100) @(posedge vif.clk_core);
            access_across_reset_end(offset);
            restore_after_reset(-50, 250, 1, 0, 7);
          end
          repeat (200) @(posedge vif.clk_core);
          generator_stop = 1;
        end
      join
      wait_idle(6000);
      downgrades_at_resets();
    endtask

    task check_all_users_clear(string when);
      for (int u = 0; u < 64; u++) begin
        reg_write(ADDR_USER_SELECT, 32'(u));
        reg_check(ADDR_USER_STATE, model.state_word(u), 32'h0FFF_FFFF, $sformatf("%s: user %0d state", when, u));
      end
    endtask

    task first_prbs_after_reset(int granted, int fresh);
      send_prb(make_prb(granted, 150), EQ_NORMAL, LLR_NONE);
      send_prb(make_prb(fresh, 150), EQ_NORMAL, LLR_NONE);
      send_prb(make_prb(granted, 350), EQ_NORMAL, LLR_WINDOW);
      wait_idle();
      check_user(granted);
      check_user(fresh);
    endtask

    task run_reset_random();
      // a grant in the first pclk cycle after the reset sequence
      grant(62, 100);
      read_lanes();
      reg_check(ADDR_STATUS, 32'h0, 32'h1, "GRANT_PENDING after the first grant");
      check_reset_values("after the reset from a random state");
      check_all_users_clear("after the reset from a random state");
      first_prbs_after_reset(62, 63);

      // dirty every user, then reset in mid-traffic
      fund_users(0, 15, 200);
      for (int u = 0; u < 64; u++) user_sinr[u] = random_range(-100, 400);
      starved_first = 16;
      starved_last = 27;
      starve_users();
      sinr_jitter = 80;
      fork
        for (int k = 0; k < 80; k++) send_prb(next_prb(0, 59), EQ_NORMAL, LLR_WINDOW);
        begin
          // the prb contents, and with them the first downgrade, move with the random draws of idle cycles,
          // so the reset also waits for a downgrade
          repeat (430) @(posedge vif.clk_core);
          for (int waited = 0; model.count_downgraded == 0 && waited < 2000; waited++) @(posedge vif.clk_core);
          check_downgraded("before the reset in mid-traffic");
          fork
            core_reset(4, 0.5 * period_ns);
            begin
              repeat (3) @(posedge vif.clk_core);
              pause_all();
            end
          join
          wait_core_run();
          grant(60, 50);
          check_downgraded("after a reset in mid-traffic");
          check_all_users_clear("after a reset in mid-traffic");
          resume_all();
        end
      join
      wait_idle();
      first_prbs_after_reset(60, 61);
      downgrades_at_resets();
    endtask

    // more than 65,536 downgrades: every prb wants IQ, and one grant before each decision brings its
    // user's credit back to 3 or 4; two users take turns, so that a grant never meets its own user's
    // prb in the decision pipeline
    localparam int WRAP_DOWNGRADES = 65536 + 300;

    task wrap_settle(int decisions);
      while (model.decision_cycles.size() < decisions) @(posedge vif.clk_core);
      repeat (12) @(posedge vif.clk_core);
    endtask

    task run_wrap();
      int first;
      int user;
      int pushed;
      configure(2047, 2047, 2);
      sinr_jitter = 200;
      user_sinr[0] = 100;
      user_sinr[1] = 100;
      first = model.decision_cycles.size();
      pushed = 0;
      for (int k = 0; k < WRAP_DOWNGRADES && errors == 0; k++) begin
        user = k % 2;
        if (k >= 2) begin
          while (model.decision_cycles.size() < first + k - 1) @(posedge vif.clk_core);
          while (edge_cycle() < model.decision_cycles[first + k - 2] + 10) @(posedge vif.clk_core);
        end
        grant(user, random_range(3, 4) - model.user_credit[user]);
        wait_queue_room(0);
        push_prb(make_prb(user, user_sinr[user]), EQ_NORMAL);
        pushed = k + 1;

        // exact reads at the first carry into bit 8, around the wrap and after it; reads in traffic between
        if (k + 1 inside {256, 4096, 32768, 65535, 65536, 65537}) begin
          wrap_settle(first + k + 1);
          check_downgraded($sformatf("after %0d downgrades", k + 1));
        end
        else if (k % 1024 == 700) check_downgraded($sformatf("in traffic after about %0d downgrades", k));
        if ((k + 1) % 16384 == 0) note($sformatf("%0d downgrades at cycle %0d", k + 1, edge_cycle()));
      end
      wrap_settle(first + pushed);
      check_user(0);
      check_user(1);
      if (model.count_downgraded < 65537 && errors == 0)
        fail($sformatf("only %0d downgrades in the wrap run", model.count_downgraded));
    endtask

    // a prb whose sinr makes its user want the given mode under the present thresholds and shift
    function prb_data prb_wanting(int user, int wanted);
      prb_data prb;
      int targets[4];
      int seq;
      targets = '{0, -150, 128, 450};
      seq = next_seq;
      for (int tries = 0; tries < 200; tries++) begin
        next_seq = seq;
        prb = make_prb(user, targets[wanted]);
        if (model.wanted_mode(model.new_average(user, model.prb_sinr(prb.gn))) == wanted) return prb;
      end
      fail($sformatf("no PRB of user %0d wants %s", user, mode_name(wanted)));
      return prb;
    endfunction

    // credit brought down to the given figure by prbs sent as symbols, then up to it by a grant
    task credit_exactly(int user, int credit);
      while (model.user_credit[user] > credit && model.user_credit[user] >= mode_cost(MODE_SYM)) begin
        send_prb(prb_wanting(user, MODE_SYM), EQ_NORMAL, LLR_NONE);
        wait_idle();
      end
      set_credit(user, credit);
    endtask

    task grant_in_flight(int user, int amount);
      model.flight_user = user;
      model.flight_amount = amount;
      grant(user, amount);
      model.flight_user = -1;
    endtask

    // The offsets count from 34 edges before the clk_core edge that takes the grant, where the pclk edge
    // ahead of the grant's setup phase lies at 1.0 ns. Where an offset would fall before that pclk edge,
    // the grant starts a pclk cycle later.
    localparam int SWEEP_TAKE = 34;

    // one prb of a user with the given credit, pushed offset cycles after the origin of a grant to that user;
    // outcome 0 when the grant was not in flight at the decision, else 1 for the credit before the grant
    // and 2 for the credit with it, as the user state read back shows
    task grant_at_decision(int user, int wanted, int credit, int amount, int offset, output int outcome, output int decision);
      int decisions;
      int waited;
      int extra;
      longint grant_edge;
      longint push_edge;
      bit [31:0] state;
      bit [31:0] expected;
      string message;
      prb_data prb;
      outcome = 0;
      decision = 0;
      credit_exactly(user, credit);
      prb = prb_wanting(user, wanted);
      decisions = model.decision_cycles.size();

      // the packet waits at the MAC port until the block's own record of the decision has been read
      mac_stall_from = edge_cycle();
      mac_stall_until = edge_cycle() + 1000000;
      @(posedge vif.pclk);
      extra = 0;
      while (take_edge($realtime + (3 + extra) * PCLK_PERIOD) - SWEEP_TAKE + offset < edge_cycle()) extra++;
      grant_edge = take_edge($realtime + (3 + extra) * PCLK_PERIOD);
      push_edge = grant_edge - SWEEP_TAKE + offset;
      fork
        begin
          repeat (extra) @(posedge vif.pclk);
          grant_in_flight(user, amount);
        end
        begin
          while (edge_cycle() < push_edge) @(posedge vif.clk_core);
          push_prb(prb, EQ_NORMAL);
          if (wanted == MODE_LLR) deliver_llr(prb, LLR_WINDOW);
        end
      join
      if (apb_take_edge != grant_edge)
        fail($sformatf("the grant to user %0d at offset %0d was taken at edge %0d, not %0d", user, offset, apb_take_edge, grant_edge));
      waited = 0;
      while (model.decision_cycles.size() == decisions && waited < 200) begin
        @(posedge vif.clk_core);
        waited++;
      end
      if (waited >= 200) fail($sformatf("the PRB of user %0d was not decided", user));
      else decision = int'(model.decision_cycles[decisions] + COUNT_DECISION - grant_edge);

      // the read must find the decision written back, which the latency bound puts within 20 cycles of the last RE
      repeat (LATENCY_LIMIT) @(posedge vif.clk_core);
      reg_read(ADDR_USER_STATE, state);
      if (model.open_waiting) begin
        message = model.resolve_open(int'(state[13:12]));
        if (message != "") begin
          fail($sformatf("user %0d with %0d credit and a grant of %0d at offset %0d: %s", user, credit, amount, offset, message));
          void'(model.resolve_open(model.open_modes[0]));
        end
        outcome = model.open_took_grant ? 2 : 1;
      end
      expected = model.state_word(user);
      if (state[27:0] !== expected[27:0])
        fail($sformatf("user %0d state after a grant at offset %0d of its decision: reads %h, expected %h", user, offset,
                       state[27:0], expected[27:0]));
      mac_stall_until = edge_cycle();
      wait_idle();
      check_downgraded($sformatf("after a grant at offset %0d of a %s PRB of user %0d with %0d credit", offset,
                                 mode_name(wanted), user, credit));
    endtask

    // grants that meet decisions of IQ or LLR wanted with short credit, at every cycle offset from well before
    // the grant can reach the user state to well after; a grant waits at most one PRB period, so at least that
    // many offsets must see the credit before the grant ahead of the first that sees it with the grant
    localparam int SWEEP_FIRST = 4;
    localparam int SWEEP_LAST = 25;

    task run_grant_sweep();
      int cases[4][3];
      int without_grant;
      int with_grant;
      int first_with;
      int outcome;
      int decision;
      int earliest;
      int latest;
      int first_decision;
      cases = '{'{MODE_IQ, 3, 2}, '{MODE_IQ, 2, 1}, '{MODE_LLR, 3, 1}, '{MODE_LLR, 2, 1}};
      configure(64, 192, 0);
      sinr_jitter = 0;
      for (int c = 0; c < 4; c++) begin
        without_grant = 0;
        with_grant = 0;
        first_with = -1;
        first_decision = 0;
        earliest = 1000;
        latest = -1000;
        reg_write(ADDR_USER_SELECT, 32'(32 + c));
        for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
          grant_at_decision(32 + c, cases[c][0], cases[c][1], cases[c][2], offset, outcome, decision);
          if (outcome == 1) without_grant++;
          if (outcome == 2) with_grant++;
          if (outcome == 2 && first_with < 0) begin
            first_with = offset;
            first_decision = decision;
          end
          if (decision < earliest) earliest = decision;
          if (decision > latest) latest = decision;
        end
        $display("grant of %0d at the decision of %s wanted with %0d credit, offsets %0d to %0d: %0d decisions took the credit before it, %0d with it from offset %0d",
                 cases[c][2], mode_name(cases[c][0]), cases[c][1], SWEEP_FIRST, SWEEP_LAST, without_grant, with_grant, first_with);
        $display("SPAN grant sweep %s credit %0d: decisions %0d to %0d edges from the take of the grant covered, %0d with the credit before it, %0d with it from %0d",
                 mode_name(cases[c][0]), cases[c][1], earliest, latest, without_grant, with_grant, first_decision);
        if (with_grant == 0 || first_with - SWEEP_FIRST < 48 / LANES_EXPECTED)
          fail($sformatf("the grant sweep of %s wanted with %0d credit did not span the decisions that can meet a waiting grant",
                         mode_name(cases[c][0]), cases[c][1]));
      end
      if (model.open_overlaps > 0) fail($sformatf("%0d PRBs decided while a decision was open", model.open_overlaps));
      check_counters();
    endtask

    // the core keeps DOWNGRADED and keeps counting through an APB reset alone
    task run_apb_reset_downgrades();
      bit [31:0] rdata;
      bit slverr;
      bit done;
      int decisions;
      int count;
      longint fall;
      longint rise;
      longint held_edge;
      prb_data prb;
      if (model.count_downgraded == 0) fail("no downgrade counted before the APB resets");

      // a DOWNGRADED read in flight at each point of its access
      for (int point = 0; point < 4; point++) begin
        fork
          apb_access(0, ADDR_DOWNGRADED, 0, rdata, slverr, done);
          begin
            @(posedge vif.pclk);
            repeat (point) @(posedge vif.pclk);
            #(3.3);
            apb_reset(4.0 * PCLK_PERIOD);
          end
        join
        if (done && slverr) fail($sformatf("DOWNGRADED read in flight at an APB reset at point %0d ended with pslverr", point));
        else if (done && rdata !== model.counter(ADDR_DOWNGRADED))
          fail($sformatf("DOWNGRADED read in flight at an APB reset at point %0d gave %0d, expected %0d", point, rdata,
                         model.counter(ADDR_DOWNGRADED)));
        check_downgraded($sformatf("right after an APB reset at point %0d of a DOWNGRADED read", point));
      end

      // a downgrade decided while presetn is low
      set_credit(12, 3);
      prb = prb_wanting(12, MODE_IQ);
      decisions = model.decision_cycles.size();
      count = model.count_downgraded;
      fork
        begin
          fall = edge_cycle();
          apb_reset(10.0 * PCLK_PERIOD);
          rise = edge_cycle();
        end
        begin
          real seen;
          real held;
          longint push_edge;
          // presetn reaches the block at the next falling clk_core edge, and the APB side is held from the
          // second pclk edge after that; the downgrade, counted about 20 edges after the push, lands three
          // edges later, but never earlier than from a push two edges after the fall
          seen = ($floor($realtime / period_ns) + 1.0) * period_ns;
          held = last_pclk_rise + PCLK_PERIOD;
          while (held <= seen) held += PCLK_PERIOD;
          held_edge = edge_at(held + PCLK_PERIOD);
          push_edge = held_edge + 3 - 20;
          if (push_edge < edge_cycle() + 2) push_edge = edge_cycle() + 2;
          while (edge_cycle() < push_edge) @(posedge vif.clk_core);
          push_prb(prb, EQ_NORMAL);
        end
      join
      if (model.decision_cycles.size() != decisions + 1 || model.count_downgraded != count + 1
          || model.decision_cycles[decisions] < fall || model.decision_cycles[decisions] + LATENCY_LIMIT > rise
          || model.decision_cycles[decisions] + COUNT_DECISION <= held_edge)
        fail("no downgrade was decided while presetn was low and the APB side held");
      check_downgraded("right after an APB reset during a downgrade");
      wait_idle();
    endtask

    // DOWNGRADED read and written in turns from before the fall of rst_core_n until a read is served after
    // the reset; phases by the cycles after the fall for a 4-cycle pulse, from the reset sequence's table
    string phase_names[6];
    int phase_accesses[6];

    function int reset_phase(longint cycles_after_fall);
      if (cycles_after_fall < 3) return 0;
      if (cycles_after_fall < 15) return 1;
      if (cycles_after_fall < 23) return 2;
      if (cycles_after_fall < 27) return 3;
      if (cycles_after_fall < 35) return 4;
      return 5;
    endfunction

    // the first access of each step, from the fall of rst_core_n, for the span of the sweep
    longint sweep_start;
    int sweep_earliest;
    int sweep_latest;
    int sweep_phases[6];

    function void sweep_first(int step);
      int from_fall;
      if (step == 0) begin
        sweep_earliest = 1000;
        sweep_latest = -1000;
        foreach (sweep_phases[i]) sweep_phases[i] = 0;
      end
      from_fall = int'(sweep_start - reset_fall_edge);
      if (from_fall < sweep_earliest) sweep_earliest = from_fall;
      if (from_fall > sweep_latest) sweep_latest = from_fall;
      if (from_fall >= 3) sweep_phases[reset_phase(from_fall)]++;
    endfunction

    function void sweep_span(string what);
      $display("SPAN core reset sweep of %s: first accesses %0d to %0d edges from the fall of rst_core_n covered, in quiesce %0d, reset %0d, park %0d, release %0d, clear %0d",
               what, sweep_earliest, sweep_latest, sweep_phases[1], sweep_phases[2], sweep_phases[3], sweep_phases[4], sweep_phases[5]);
    endfunction

    task accesses_through_core_reset(bit [31:0] counted, int resets_before);
      bit [31:0] rdata;
      bit slverr;
      bit done;
      bit writing;
      bit fallen;
      string kind;
      longint start;
      int reads_after;
      reads_after = 0;
      for (int i = 0; i < 60 && reads_after == 0; i++) begin
        writing = i % 2 == 1;
        kind = writing ? "write" : "read";
        start = edge_cycle();
        if (i == 0) sweep_start = start;
        apb_access(writing, ADDR_DOWNGRADED, 32'hFFFF_FFFF, rdata, slverr, done);
        fallen = core_reset_active || core_resets_done > resets_before;

        // refused from the end of the synchronizer on, while the core is in reset
        if (!done)
          fail($sformatf("DOWNGRADED %s %0d across a core reset was not completed", kind, i));
        else if (fallen && start >= reset_fall_edge + 3 && core_reset_active) begin
          phase_accesses[reset_phase(start - reset_fall_edge)]++;
          if (!slverr)
            fail($sformatf("DOWNGRADED %s started %0d cycles after rst_core_n fell, in the %s phase, ended without pslverr",
                           kind, start - reset_fall_edge, phase_names[reset_phase(start - reset_fall_edge)]));
        end

        // a write served before the fall clears the counter
        else if (!slverr && writing) begin
          if (!(fallen && start >= reset_fall_edge)) counted = 0;
          model.clear_counter(ADDR_DOWNGRADED, apb_take_edge);
        end

        // a read served after the reset gives zero, one served before it the count
        else if (!slverr && !writing) begin
          if (fallen && start >= reset_fall_edge) begin
            reads_after++;
            if (rdata !== 32'h0) fail($sformatf("DOWNGRADED reads %0d as the first read after a core reset", rdata));
          end
          else if (rdata !== counted)
            fail($sformatf("DOWNGRADED read started before rst_core_n fell gave %0d, expected %0d", rdata, counted));
        end
      end
      if (reads_after == 0) fail("no DOWNGRADED read was served after the core reset");
    endtask

    // the first access starts from 40 cycles before the fall of rst_core_n to 40 after it
    localparam int RESET_STEPS = 21;

    task run_core_reset_downgrades();
      int resets_before;
      bit [31:0] counted;
      phase_names = '{"synchronize", "quiesce", "reset", "park", "release", "clear"};
      foreach (phase_accesses[i]) phase_accesses[i] = 0;
      for (int step = 0; step < RESET_STEPS; step++) begin
        // a downgrade counted before each reset, under the thresholds and shift of the last reset
        set_credit(13, 3);
        send_prb(prb_wanting(13, MODE_IQ), EQ_NORMAL, LLR_NONE);
        wait_idle();
        if (model.count_downgraded == 0) fail("no downgrade counted before a core reset");
        check_downgraded($sformatf("before the core reset of step %0d", step));
        counted = model.counter(ADDR_DOWNGRADED);
        resets_before = core_resets_done;
        @(posedge vif.pclk);
        fork
          begin
            repeat (40) @(posedge vif.clk_core);
            core_reset(4, 0.3 * period_ns);
          end
          begin
            repeat (4 * step + 1) @(posedge vif.clk_core);
            accesses_through_core_reset(counted, resets_before);
          end
        join
        sweep_first(step);
        wait_core_run();
      end
      $display("DOWNGRADED accesses in the core reset: quiesce %0d, reset %0d, park %0d, release %0d, clear %0d",
               phase_accesses[1], phase_accesses[2], phase_accesses[3], phase_accesses[4], phase_accesses[5]);
      sweep_span("DOWNGRADED accesses");
      for (int p = 1; p < 6; p++)
        if (phase_accesses[p] == 0) fail($sformatf("no DOWNGRADED access in the %s phase of the core reset", phase_names[p]));
      downgrades_at_resets();
    endtask

    task run_downgraded();
      run_grant_sweep();
      run_apb_reset_downgrades();
      run_core_reset_downgrades();
    endtask

    // counter clears

    bit [11:0] counter_addresses[9];
    string counter_names[9];

    function void counter_table();
      counter_addresses = '{ADDR_FORWARDED_IQ, ADDR_FORWARDED_SYM, ADDR_FORWARDED_LLR, ADDR_NONE, ADDR_MALFORMED,
                            ADDR_LLR_LATE, ADDR_LLR_MISSING, ADDR_LLR_STALE, ADDR_DOWNGRADED};
      counter_names = '{"FORWARDED_IQ", "FORWARDED_SYM", "FORWARDED_LLR", "NONE", "MALFORMED", "LLR_LATE", "LLR_MISSING",
                        "LLR_STALE", "DOWNGRADED"};
    endfunction

    task counter_check(int index, string what);
      bit [31:0] value;
      bit [31:0] expected;
      reg_read(counter_addresses[index], value);
      expected = model.counter(counter_addresses[index]);
      if (value !== expected) fail($sformatf("%s: %s reads %0d, expected %0d", what, counter_names[index], value, expected));
    endtask

    task all_counters_check(string what);
      for (int i = 0; i < 9; i++) counter_check(i, what);
    endtask

    // users 48 to 56 give the events of the nine counters
    localparam int EVENT_USER = 48;

    // the stream of an LLR prb, waited for until its last beat is taken
    task llr_ahead(prb_data prb);
      push_llr(prb, -1, 0, 0, LLR_WINDOW);
      while (llr_queue.size() > 0 || vif.llr_tvalid) @(posedge vif.clk_core);
    endtask

    // prbs that give one event of the counter, on the paused equalizer streams; lead is the number of
    // edges from the release of the streams to the edge that counts the event
    task stage_event(int index, output int lead);
      int user;
      prb_data prb;
      prb_data other;
      user = EVENT_USER + index;
      lead = 12 + COUNT_DECISION;
      for (int s = 0; s < 3; s++) stream_pause[s] = 1;
      case (counter_addresses[index])
        ADDR_FORWARDED_IQ: begin
          set_credit(user, 5);
          push_prb(prb_wanting(user, MODE_IQ), EQ_NORMAL);
          lead = 12 + COUNT_DISPATCH;
        end
        ADDR_FORWARDED_SYM: begin
          set_credit(user, 3);
          push_prb(prb_wanting(user, MODE_SYM), EQ_NORMAL);
          lead = 12 + COUNT_DISPATCH;
        end
        ADDR_FORWARDED_LLR: begin
          set_credit(user, 4);
          prb = prb_wanting(user, MODE_LLR);
          llr_ahead(prb);
          push_prb(prb, EQ_NORMAL);
          lead = 12 + COUNT_MATCH;
        end
        ADDR_NONE: begin
          if (model.user_credit[user] >= mode_cost(MODE_SYM)) fail($sformatf("user %0d holds credit for a packet", user));
          push_prb(make_prb(user, 100), EQ_NORMAL);
        end
        // every stream ends the prb one RE early, so the eleventh beat shows the fault
        ADDR_MALFORMED: begin
          push_prb(make_prb(user, 100), EQ_ALL_SHORT);
          lead = 11 + COUNT_MALFORMED;
        end
        ADDR_LLR_LATE: begin
          set_credit(user, 4);
          push_prb(prb_wanting(user, MODE_LLR), EQ_NORMAL);
          lead = 12 + COUNT_LATE;
        end
        // the LLRs of the next prb are already in, and that prb goes to a user without credit
        ADDR_LLR_MISSING: begin
          set_credit(user, 4);
          prb = prb_wanting(user, MODE_LLR);
          other = make_prb(EVENT_USER + 3, 100);
          llr_ahead(other);
          push_prb(prb, EQ_NORMAL);
          push_prb(other, EQ_NORMAL);
          lead = 12 + COUNT_MATCH;
        end
        // the LLRs of a sequence number that no decision takes, ahead of the prb's own
        ADDR_LLR_STALE: begin
          set_credit(user, 4);
          other = make_prb(user, 450);
          prb = prb_wanting(user, MODE_LLR);
          llr_ahead(other);
          llr_ahead(prb);
          push_prb(prb, EQ_NORMAL);
          lead = 12 + COUNT_MATCH;
        end
        default: begin
          set_credit(user, 3);
          push_prb(prb_wanting(user, MODE_IQ), EQ_NORMAL);
        end
      endcase
    endtask

    // one event of a counter placed against the edge at which the block takes an access to that counter,
    // offset edges later: at offset 0 the event counts at that edge, so a read there does not see it and
    // a clear there drops it
    task counter_trial(int index, bit write, int offset);
      bit [11:0] address;
      bit [31:0] rdata;
      bit [31:0] expected;
      bit slverr;
      bit done;
      bit placed;
      int lead;
      longint access_edge;
      longint release_edge;
      string what;
      string access;
      address = counter_addresses[index];
      if (write) access = "cleared";
      else access = "read";
      what = $sformatf("%s %s with its event counted %0d edges after the edge that takes the access",
                       counter_names[index], access, offset);
      wait_idle();
      stage_event(index, lead);

      // the access starts two pclk cycles after the next one, so its request rises at the fifth
      @(posedge vif.pclk);
      access_edge = take_edge($realtime + 5.0 * PCLK_PERIOD);
      release_edge = access_edge + offset - lead;
      fork
        begin
          repeat (2) @(posedge vif.pclk);
          apb_access(write, address, 32'hFFFF_FFFF, rdata, slverr, done);
          if (apb_take_edge != access_edge)
            fail($sformatf("%s: the access was taken at edge %0d, not %0d", what, apb_take_edge, access_edge));
        end
        begin
          while (edge_cycle() < release_edge) @(posedge vif.clk_core);
          for (int s = 0; s < 3; s++) stream_pause[s] = 0;
        end
      join
      if (!done || slverr) fail($sformatf("%s: access ended with done %0d pslverr %0d", what, done, slverr));
      wait_idle();

      placed = 0;
      foreach (model.count_events[i])
        if (model.count_events[i].address == address && model.count_events[i].counted_at == access_edge + offset) placed = 1;
      if (!placed) fail($sformatf("%s: no event counted at edge %0d", what, access_edge + offset));
      else trials_placed++;
      // the prb after a malformed one waits a cycle while the streams realign, so one is sent untimed
      if (address == ADDR_MALFORMED) begin
        send_prb(make_prb(EVENT_USER + 3, 100), EQ_NORMAL, LLR_NONE);
        wait_idle();
      end
      if (write) begin
        model.clear_counter(address, access_edge);
        counter_check(index, what);
      end
      else begin
        expected = model.counter_at(address, access_edge - 1);
        if (rdata !== expected) fail($sformatf("%s: reads %0d, expected %0d", what, rdata, expected));
        counter_check(index, {what, ", read again"});
      end
    endtask

    int trials_placed;

    task run_counter_trials();
      configure(64, 192, 0);
      sinr_jitter = 0;
      for (int i = 0; i < 9; i++) begin
        trials_placed = 0;
        counter_trial(i, 0, -1);
        counter_trial(i, 0, 0);
        counter_trial(i, 1, 1);
        counter_trial(i, 1, 0);
        $display("SPAN counter trial %s: events -1 and 0 edges from the take of a read and 0 and 1 from the take of a clear covered, %0d of 4 placed",
                 counter_names[i], trials_placed);
      end
    endtask

    // scan_en high for one cycle between the SINR load of a prb and its compare, while the next prb of the
    // same tag joins: the log stage then holds that prb's first sums, and only a SINR register loaded on the
    // rising edge still gives the compare the first prb's SINR. Both go to a user without credit, whose
    // average alone shows it, and a core reset follows for the other registers that the pulse loaded.
    localparam int SINR_USER = 60;

    task sinr_edge();
      prb_data first;
      prb_data second;
      longint last_edge;
      bit [31:0] state;
      bit [31:0] expected;
      wait_idle();
      configure(64, 192, 2);
      if (model.user_credit[SINR_USER] >= mode_cost(MODE_SYM)) fail($sformatf("user %0d holds credit for a packet", SINR_USER));
      reg_write(ADDR_USER_SELECT, 32'(SINR_USER));
      first = make_prb(SINR_USER, 400);
      second = make_prb(SINR_USER, -400);
      second.tag = first.tag;
      for (int s = 0; s < 3; s++) stream_pause[s] = 1;
      push_prb(first, EQ_NORMAL);
      push_prb(second, EQ_NORMAL);
      @(posedge vif.clk_core);
      for (int s = 0; s < 3; s++) stream_pause[s] = 0;

      // the last RE of the first prb is taken at edge p, its SINR loads at p + 4 and its compare at p + 6
      forever begin
        @(posedge vif.clk_core);
        #(0.1 * period_ns);
        if (prb_done.exists(first.index)) break;
      end
      last_edge = prb_done[first.index];
      repeat (3) @(posedge vif.clk_core);
      #(0.25 * period_ns);
      if (chains_seen) note("scan_out has left zero, so the scan chains are stitched and the scan_en pulse is left out");
      else vif.scan_en = 1;
      @(posedge vif.clk_core);
      #(0.25 * period_ns);
      vif.scan_en = 0;
      if (!iq_accept.exists(second.index * 16) || iq_accept[second.index * 16] != last_edge + 1)
        fail("the second prb of the scan_en pulse did not follow the first back to back");

      wait_idle();
      reg_read(ADDR_USER_STATE, state);
      expected = model.state_word(SINR_USER);
      if (state[27:0] !== expected[27:0])
        fail($sformatf("user %0d state after a scan_en pulse between the SINR and the compare of its prb: reads %h, expected %h",
                       SINR_USER, state[27:0], expected[27:0]));
      fork
        core_reset(4, 0.3 * period_ns);
        begin
          repeat (3) @(posedge vif.clk_core);
          pause_all();
        end
      join
      wait_core_run();
      resume_all();
      all_counters_check("after the core reset that follows the scan_en pulse");
    endtask

    // writes to the nine counters in turns, from before the fall of rst_core_n until one is served after
    // the reset; each that starts in a phase of the reset must end with pslverr and clear nothing
    task counter_writes_through_core_reset(int step, int first);
      bit [31:0] rdata;
      bit slverr;
      bit done;
      bit fallen;
      int index;
      int resets_before;
      int served_after;
      longint start;
      resets_before = core_resets_done;
      @(posedge vif.pclk);
      fork
        begin
          repeat (40) @(posedge vif.clk_core);
          core_reset(4, 0.3 * period_ns);
        end
        begin
          repeat (4 * step + 1) @(posedge vif.clk_core);
          served_after = 0;
          for (int i = 0; i < 60 && served_after == 0; i++) begin
            index = (first + i) % 9;
            start = edge_cycle();
            if (i == 0) sweep_start = start;
            apb_access(1, counter_addresses[index], 32'hFFFF_FFFF, rdata, slverr, done);
            fallen = core_reset_active || core_resets_done > resets_before;
            if (!done)
              fail($sformatf("write to %s %0d across a core reset was not completed", counter_names[index], i));
            else if (fallen && start >= reset_fall_edge + 3 && core_reset_active) begin
              phase_accesses[reset_phase(start - reset_fall_edge)]++;
              if (!slverr)
                fail($sformatf("write to %s started %0d cycles after rst_core_n fell, in the %s phase, ended without pslverr",
                               counter_names[index], start - reset_fall_edge, phase_names[reset_phase(start - reset_fall_edge)]));
            end
            else if (!slverr) begin
              model.clear_counter(counter_addresses[index], apb_take_edge);
              if (fallen && start >= reset_fall_edge) served_after++;
            end
          end
          if (served_after == 0) fail("no counter write was served after the core reset");
        end
        begin
          repeat (3) @(posedge vif.clk_core);
          pause_all();
        end
      join
      wait_core_run();
      resume_all();
      all_counters_check($sformatf("after the core reset of step %0d of the counter writes", step));
    endtask

    // one event of every counter
    task count_every_counter();
      for (int i = 0; i < 9; i++) begin
        int lead;
        stage_event(i, lead);
        for (int s = 0; s < 3; s++) stream_pause[s] = 0;
        wait_idle();
      end
      all_counters_check("with every counter counting");
    endtask

    task run_counter_writes_in_reset();
      phase_names = '{"synchronize", "quiesce", "reset", "park", "release", "clear"};
      foreach (phase_accesses[i]) phase_accesses[i] = 0;
      for (int step = 0; step < RESET_STEPS; step++) begin
        configure(64, 192, 0);
        count_every_counter();
        counter_writes_through_core_reset(step, step);
        sweep_first(step);
      end
      $display("counter writes in the core reset: quiesce %0d, reset %0d, park %0d, release %0d, clear %0d",
               phase_accesses[1], phase_accesses[2], phase_accesses[3], phase_accesses[4], phase_accesses[5]);
      sweep_span("counter writes");
      for (int p = 1; p < 6; p++)
        if (phase_accesses[p] == 0) fail($sformatf("no counter write in the %s phase of the core reset", phase_names[p]));
    endtask

    // an ID read, with the clk_core edges from the start of its setup phase to its end
    task timed_id_read(string what, output longint edges);
      bit [31:0] id;
      reg_read(ADDR_ID, id);
      edges = edge_cycle() - apb_setup_edge;
      if (id !== {16'h5FE0, 4'h0, 4'(LANES_EXPECTED), ID_VERSION}) fail($sformatf("%s: ID reads %h", what, id));
    endtask

    // an APB reset alone keeps every counter, and a clearing write in flight at it clears its counter only
    // if the request had reached the core, which the read that follows tells
    task run_counter_apb_resets();
      bit [31:0] rdata;
      bit [31:0] held;
      bit slverr;
      bit done;
      int lost;
      int taken;
      longint write_edge;
      longint steady;
      longint after_reset;
      configure(64, 192, 0);
      count_every_counter();

      // the first access after the reset also waits for the reset's synchronizer
      timed_id_read("before an APB reset alone", steady);
      apb_reset(4.0 * PCLK_PERIOD);
      timed_id_read("right after an APB reset alone", after_reset);
      if (after_reset <= steady)
        fail($sformatf("the first access after an APB reset took %0d clk_core cycles, no more than the %0d of one before it",
                       after_reset, steady));
      all_counters_check("after an APB reset alone");
      lost = 0;
      taken = 0;
      for (int point = 0; point < 6; point++) begin
        held = model.counter(counter_addresses[point]);
        if (held == 0) fail($sformatf("%s is zero before the APB reset at point %0d", counter_names[point], point));
        fork
          apb_access(1, counter_addresses[point], 32'hFFFF_FFFF, rdata, slverr, done);
          begin
            @(posedge vif.pclk);
            repeat (point) @(posedge vif.pclk);
            #(3.3);
            apb_reset(point == 5 ? 95.0 : 4.0 * PCLK_PERIOD);
          end
        join
        if (done && slverr) fail($sformatf("write to %s in flight at an APB reset at point %0d ended with pslverr",
                                           counter_names[point], point));
        write_edge = apb_take_edge;
        reg_read(counter_addresses[point], rdata);
        if (rdata == 0) begin
          taken++;
          model.clear_counter(counter_addresses[point], write_edge);
        end
        else if (rdata == held) lost++;
        else fail($sformatf("%s after a clearing write in flight at an APB reset at point %0d reads %0d, expected %0d or 0",
                            counter_names[point], point, rdata, held));
        all_counters_check($sformatf("after a clearing write in flight at an APB reset at point %0d", point));
      end
      $display("clearing writes in flight at an APB reset: %0d lost before the core, %0d taken", lost, taken);
      $display("SPAN APB reset points: clearing writes in flight at points 0 to 5 covered, %0d lost before the core and %0d taken", lost, taken);
      if (lost == 0 || taken == 0) fail("the APB resets did not meet clearing writes both before and after the core took them");
    endtask

    // in scan mode with scan_en low every register runs on scan_clk, and the divided clocks pass each of its
    // edges, so the MAC output register samples the core's output word in every cycle; once the reset
    // sequence has run, the idle block must hold mac_tvalid low. scan_mode changes only while both root
    // clocks are low, and a functional core reset follows.
    localparam real SCAN_PERIOD = 10.0;

    task scan_clock(int cycles);
      repeat (cycles) begin
        #(SCAN_PERIOD / 2.0);
        vif.scan_clk = 1;
        #(SCAN_PERIOD / 2.0);
        vif.scan_clk = 0;
      end
    endtask

    task scan_capture();
      int waited;
      int valid_seen;
      wait_idle();
      pause_all();
      checks_on = 0;
      @(posedge vif.clk_core);
      vif.scan_mode = 1;
      vif.rst_core_n = 0;
      scan_clock(25);
      vif.rst_core_n = 1;
      waited = 0;
      while (vif.eq_iq_tready !== 1'b1 && waited < 400) begin
        scan_clock(1);
        waited++;
      end
      if (waited >= 400) fail("the reset sequence did not end in scan mode");
      valid_seen = 0;
      repeat (16) begin
        scan_clock(1);
        if (vif.mac_tvalid !== 1'b0) valid_seen++;
      end
      if (valid_seen > 0)
        fail($sformatf("mac_tvalid high or unknown at %0d of 16 scan_clk edges with the block idle in scan mode", valid_seen));
      @(posedge vif.clk_core);
      vif.scan_mode = 0;
      repeat (2) @(posedge vif.clk_core);
      core_reset(20, 0.3 * period_ns);
      wait_core_run();
      resume_all();
      all_counters_check("after the core reset that ends scan mode");
    endtask

    // A stitched netlist passes a pattern shifted in at scan_in through to scan_out, while the RTL and
    // the synthesized netlist hold scan_out low. On stitched chains a scan_en pulse in functional
    // operation is a shift, so the SINR edge test leaves its pulse out there.
    task scan_chain_probe();
      wait_idle();
      pause_all();
      checks_on = 0;
      @(posedge vif.clk_core);
      vif.scan_mode = 1;
      vif.scan_en = 1;
      for (int i = 0; i < 1200; i++) begin
        vif.scan_in = (i % 2 == 1) ? 16'hFFFF : 16'h0000;
        scan_clock(1);
        if (vif.scan_out !== 16'h0) chains_seen = 1;
      end
      vif.scan_en = 0;
      vif.scan_in = '0;
      @(posedge vif.clk_core);
      vif.scan_mode = 0;
      repeat (2) @(posedge vif.clk_core);
      // a shift scrambles the APB side too, which only presetn resets
      apb_reset(50.0);
      core_reset(20, 0.3 * period_ns);
      wait_core_run();
      resume_all();
      all_counters_check("after the resets that end the scan chain probe");
      if (chains_seen) $display("scan chain probe: scan_out follows scan_in, the chains are stitched");
      else $display("scan chain probe: scan_out stays low");
    endtask

    task run_clear();
      counter_table();
      run_counter_trials();
      run_counter_apb_resets();
      scan_chain_probe();
      sinr_edge();
      scan_capture();
      run_counter_writes_in_reset();
      reg_check(ADDR_ID, {16'h5FE0, 4'h0, 4'(LANES_EXPECTED), ID_VERSION}, 32'hFFFF_FFFF, "ID at the end of the clear run");
    endtask

    task read_lanes();
      bit [31:0] id;
      reg_read(ADDR_ID, id);
      $display("FIGURE lanes %0d", id[11:8]);
      if (id[31:16] != 16'h5FE0 || id[7:0] != ID_VERSION || id[11:8] != 4'(LANES_EXPECTED))
        fail($sformatf("ID reads %h, expected block code 5FE0, LANES %0d and version %h", id, LANES_EXPECTED, ID_VERSION));
    endtask

    function new(virtual sfe_ports vif, real period_ns);
      this.vif = vif;
      this.period_ns = period_ns;
      errors = 0;
      checks_on = 0;
      seed = 1;
      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      trace = $test$plusargs("trace");
      for (int s = 0; s < 3; s++) stream_queue[s] = new();
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (random_state == 0) random_state = 1;
      model = new();
      core_reset_active = 1;
      reset_window = 1;
      reset_rise_seen = 0;
      model_reset_done = 1;
      reset_fall_edge = -10;
      run_edge = 0;
      core_resets_done = 0;
      packets_flushed = 0;
      aborts_seen = 0;
      open_at_reset = 0;
      board_packet = null;
      board_word = 0;
      board_aborted = 0;
      packets_checked = 0;
      words_checked = 0;
      mac_ready_low_last = -1;
      latency_max = 0;
      latency_count = 0;
      latency_after_stall = 0;
      stall_end_cycle = 0;
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++) begin
          pair_latency[a][b] = 0;
          pair_count[a][b] = 0;
        end
      mac_ready_percent = 100;
      mac_stall_from = 0;
      mac_stall_until = 0;
      mac_always_ready = 1;
      mac_pending = 0;
      mac_watch_word = -1;
      mac_watch_hit = 0;
      mac_pending_edge = 0;
      mac_blink_abort = 0;
      mac_blinked = 0;
      mac_blink_now = 0;
      last_mac_rise = 0;
      last_llr_rise = 0;
      last_pclk_rise = 0;
      apb_busy = 0;
      vif.apb_psel = 0;
      vif.apb_penable = 0;
      vif.apb_pwrite = 0;
      vif.apb_paddr = '0;
      vif.apb_pwdata = '0;
      vif.scan_clk = 0;
      vif.scan_mode = 0;
      vif.scan_en = 0;
      vif.scan_in = '0;
      chains_seen = 0;
      llr_pause = 0;
      llr_gap_percent = 0;
      llr_beats_accepted = 0;
      llr_ready_low = 0;
      llr_prbs_accepted = 0;
      last_done_cycle = 0;
      generator_stop = 0;
      next_seq = 0;
      prb_count = 0;
      sinr_jitter = 40;
      for (int u = 0; u < 64; u++) user_sinr[u] = 100;
      for (int s = 0; s < 3; s++) begin
        beats_accepted[s] = 0;
        gap_percent[s] = 0;
        gap_burst[s] = 1;
        gap_left[s] = 0;
      end
      clear_pauses();
      starved_first = -1;
      starved_last = -1;
      resets_with_downgrades = 0;
      downgraded_reads = 0;
      downgraded_reads_exact = 0;

    endfunction

    task start();
      fork
        eq_driver();
        llr_driver();
        mac_monitor();
        reset_tracker();
        pclk_monitor();
        high_phase_monitor();
        eq_ready_monitor();
        llr_ready_monitor();
        mac_output_monitor();
        apb_output_monitor();
        apb_reset_monitor();
        scan_out_monitor();
      join_none
    endtask

    // main

    task run();
      // nothing is judged before the first reset has acted, since a netlist may start from any state
      vif.rst_core_n = 0;
      vif.presetn = 0;
      #(6.0 * PCLK_PERIOD);
      vif.presetn = 1;
      #(3.3);
      vif.rst_core_n = 1;
      reset_rise_edge = edge_cycle();
      run_earliest = reset_rise_edge + 78;
      reset_rise_seen = 1;
      wait_core_run();
      model.reset_core();

      if (test_name != "reset_random") read_lanes();

      case (test_name)
        "workload": run_workload();
        "modes": run_modes();
        "mac_stall": run_mac_stall();
        "malformed": run_malformed();
        "gaps": run_gaps();
        "symbols": run_symbols();
        "llr": run_llr();
        "llr_rate": run_llr_rate();
        "reset_core": run_reset_core();
        "reset_apb": run_reset_apb();
        "reset_random": run_reset_random();
        "wrap": run_wrap();
        "downgraded": run_downgraded();
        "clear": begin
          run_clear();
          run_downgraded();
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      wait_idle();
      check_counters();
      if (packets_checked == 0 && test_name != "modes") fail("no packet was checked");
      if (mac_always_ready && latency_count > 0) $display("FIGURE latency_cycles %0d", latency_max);
      begin
        string line;
        line = "";
        for (int a = 0; a < 4; a++)
          for (int b = 1; b < 4; b++)
            if (pair_count[a][b] > 0) line = {line, $sformatf(" %s-%s:%0d", mode_name(a), mode_name(b), pair_latency[a][b])};
        $display("largest latency by mode pair (previous-current:cycles)%s", line);
      end
      $display("DOWNGRADED read %0d times, %0d of them with no downgrade in flight", downgraded_reads, downgraded_reads_exact);
      $display("summary [%s] seed %0d: %0d packets, %0d words, %0d PRBs decided, %0d latencies measured (largest %0d), %0d errors, %0d cycles",
               test_name, seed, packets_checked, words_checked, model.decided_prbs, latency_count, latency_max, errors, edge_cycle());
      error_summary();
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
    endtask

  endclass

endpackage

module sfe_tb;
  import sfe_tb_pkg::*;

  sfe_ports ports();
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  real period_ns;
  real pclk_phase_ns;
  sfe_bench bench;
  logic clk_core;
  logic pclk;

  // the clocks are driven here and not through the interface, which made the gated clocks in the block fail to settle
  assign ports.clk_core = clk_core;
  assign ports.pclk = pclk;

  // inputs reach the block from this module at each falling clk_core edge, a quarter cycle after the
  // bench sets them, because the simulator did not wake logic in the block on writes made from the bench class
  logic rst_core_n_in;
  logic [127:0] eq_iq_tdata_in;
  logic eq_iq_tvalid_in;
  logic eq_iq_tlast_in;
  logic [29:0] eq_iq_tuser_in;
  logic [63:0] eq_sym_tdata_in;
  logic eq_sym_tvalid_in;
  logic eq_sym_tlast_in;
  logic [29:0] eq_sym_tuser_in;
  logic [63:0] eq_gn_tdata_in;
  logic eq_gn_tvalid_in;
  logic eq_gn_tlast_in;
  logic [29:0] eq_gn_tuser_in;
  logic [511:0] llr_tdata_in;
  logic llr_tvalid_in;
  logic llr_tlast_in;
  logic [29:0] llr_tuser_in;
  logic mac_tready_in;
  logic presetn_in;
  logic apb_psel_in;
  logic apb_penable_in;
  logic apb_pwrite_in;
  logic [11:0] apb_paddr_in;
  logic [31:0] apb_pwdata_in;

  always @(negedge clk_core) begin
    rst_core_n_in = ports.rst_core_n;
    eq_iq_tdata_in = ports.eq_iq_tdata;
    eq_iq_tvalid_in = ports.eq_iq_tvalid;
    eq_iq_tlast_in = ports.eq_iq_tlast;
    eq_iq_tuser_in = ports.eq_iq_tuser;
    eq_sym_tdata_in = ports.eq_sym_tdata;
    eq_sym_tvalid_in = ports.eq_sym_tvalid;
    eq_sym_tlast_in = ports.eq_sym_tlast;
    eq_sym_tuser_in = ports.eq_sym_tuser;
    eq_gn_tdata_in = ports.eq_gn_tdata;
    eq_gn_tvalid_in = ports.eq_gn_tvalid;
    eq_gn_tlast_in = ports.eq_gn_tlast;
    eq_gn_tuser_in = ports.eq_gn_tuser;
    llr_tdata_in = ports.llr_tdata;
    llr_tvalid_in = ports.llr_tvalid;
    llr_tlast_in = ports.llr_tlast;
    llr_tuser_in = ports.llr_tuser;
    mac_tready_in = ports.mac_tready;
    presetn_in = ports.presetn;
    apb_psel_in = ports.apb_psel;
    apb_penable_in = ports.apb_penable;
    apb_pwrite_in = ports.apb_pwrite;
    apb_paddr_in = ports.apb_paddr;
    apb_pwdata_in = ports.apb_pwdata;
    scan_clk = ports.scan_clk;
    scan_mode = ports.scan_mode;
    scan_en = ports.scan_en;
    scan_in = ports.scan_in;
  end

  patna_sfe dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n_in),
    .eq_iq_tdata(eq_iq_tdata_in),
    .eq_iq_tvalid(eq_iq_tvalid_in),
    .eq_iq_tlast(eq_iq_tlast_in),
    .eq_iq_tuser(eq_iq_tuser_in),
    .eq_iq_tready(ports.eq_iq_tready),
    .eq_sym_tdata(eq_sym_tdata_in),
    .eq_sym_tvalid(eq_sym_tvalid_in),
    .eq_sym_tlast(eq_sym_tlast_in),
    .eq_sym_tuser(eq_sym_tuser_in),
    .eq_sym_tready(ports.eq_sym_tready),
    .eq_gn_tdata(eq_gn_tdata_in),
    .eq_gn_tvalid(eq_gn_tvalid_in),
    .eq_gn_tlast(eq_gn_tlast_in),
    .eq_gn_tuser(eq_gn_tuser_in),
    .eq_gn_tready(ports.eq_gn_tready),
    .llr_clk(ports.llr_clk),
    .llr_tdata(llr_tdata_in),
    .llr_tvalid(llr_tvalid_in),
    .llr_tlast(llr_tlast_in),
    .llr_tuser(llr_tuser_in),
    .llr_tready(ports.llr_tready),
    .mac_clk(ports.mac_clk),
    .mac_tdata(ports.mac_tdata),
    .mac_tvalid(ports.mac_tvalid),
    .mac_tlast(ports.mac_tlast),
    .mac_tuser(ports.mac_tuser),
    .mac_tready(mac_tready_in),
    .pclk(pclk),
    .presetn(presetn_in),
    .apb_psel(apb_psel_in),
    .apb_penable(apb_penable_in),
    .apb_pwrite(apb_pwrite_in),
    .apb_paddr(apb_paddr_in),
    .apb_pwdata(apb_pwdata_in),
    .apb_prdata(ports.apb_prdata),
    .apb_pready(ports.apb_pready),
    .apb_pslverr(ports.apb_pslverr),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)  );

  assign ports.scan_out = scan_out;

  function automatic real plusarg_period();
    string text;
    if ($value$plusargs("period_ns=%s", text)) return text.atoreal();
    return 1.0;
  endfunction

  initial begin
    period_ns = plusarg_period();
    clk_core = 0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // a second pclk phase moves the APB edges against the clk_core edges
  function automatic real plusarg_pclk_phase();
    string text;
    if ($value$plusargs("pclk_phase_ns=%s", text)) return text.atoreal();
    return PCLK_PHASE;
  endfunction

  initial begin
    pclk_phase_ns = plusarg_pclk_phase();
    pclk = 0;
    #(pclk_phase_ns);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
  end

  initial begin
    ports.rst_core_n = 0;
    ports.presetn = 0;
    // the clock process has read the period by now; passing the plusarg function's result to the constructor gave a wrong period in the simulator
    #(0.1);
    bench = new(ports, period_ns);
    bench.start();
    bench.run();
    $finish;
  end

  // the wrap run takes about 5 ms of simulated time
  initial begin
    string test;
    real limit_ns;
    limit_ns = 400_000.0;
    if ($value$plusargs("test=%s", test) && test == "wrap") limit_ns = 20_000_000.0;
    #(limit_ns);
    $display("ERROR watchdog: the run did not finish in %0.0f us", limit_ns / 1000.0);
    $display("BENCH FAIL");
    $finish;
  end

endmodule

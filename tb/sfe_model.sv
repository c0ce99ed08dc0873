`timescale 1ns/1ps

package sfe_model_pkg;

  localparam int MODE_NONE = 0;
  localparam int MODE_IQ = 1;
  localparam int MODE_SYM = 2;
  localparam int MODE_LLR = 3;

  localparam int CREDIT_MAX = 16383;
  localparam int WINDOW_CYCLES = 8;

  localparam int STREAM_IQ = 0;
  localparam int STREAM_SYM = 1;
  localparam int STREAM_GN = 2;

  // register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_THRESHOLD = 12'h008;
  localparam bit [11:0] ADDR_AVERAGE = 12'h00C;
  localparam bit [11:0] ADDR_GRANT = 12'h010;
  localparam bit [11:0] ADDR_USER_SELECT = 12'h014;
  localparam bit [11:0] ADDR_USER_STATE = 12'h018;
  localparam bit [11:0] ADDR_FORWARDED_IQ = 12'h020;
  localparam bit [11:0] ADDR_FORWARDED_SYM = 12'h024;
  localparam bit [11:0] ADDR_FORWARDED_LLR = 12'h028;
  localparam bit [11:0] ADDR_NONE = 12'h02C;
  localparam bit [11:0] ADDR_MALFORMED = 12'h030;
  localparam bit [11:0] ADDR_LLR_LATE = 12'h034;
  localparam bit [11:0] ADDR_LLR_MISSING = 12'h038;
  localparam bit [11:0] ADDR_LLR_STALE = 12'h03C;
  localparam bit [11:0] ADDR_DOWNGRADED = 12'h040;

  localparam bit [7:0] ID_VERSION = 8'h06;

  // clk_core edge at which the block counts an event, after the edge that accepted the last RE of
  // its PRB; a malformed PRB counts after the edge that accepted the beat that showed the fault, and
  // an LLR framing error after the edge that accepted its last beat
  localparam int COUNT_DECISION = 8;
  localparam int COUNT_DISPATCH = 9;
  localparam int COUNT_MATCH = 10;
  localparam int COUNT_LATE = 11;
  localparam int COUNT_MALFORMED = 2;
  localparam int COUNT_LLR_ARRIVAL = 3;

  localparam bit [31:0] THRESHOLD_RESET = 32'h00C0_0040;
  localparam bit [31:0] AVERAGE_RESET = 32'h0000_0002;

  function automatic int mode_cost(int mode);
    case (mode)
      MODE_IQ: return 5;
      MODE_SYM: return 3;
      MODE_LLR: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic string mode_name(int mode);
    case (mode)
      MODE_IQ: return "iq";
      MODE_SYM: return "sym";
      MODE_LLR: return "llr";
      default: return "none";
    endcase
  endfunction

  // a is newer than b when (a - b) mod 256 is 1 to 127
  function automatic int seq_compare(int a, int b);
    int diff;
    diff = (a - b) & 255;
    if (diff == 0) return 0;
    if (diff < 128) return 1;
    return -1;
  endfunction

  function automatic int sign_extend(longint value, int width);
    longint mask;
    mask = (longint'(1) << width) - 1;
    value = value & mask;
    if (value[width-1]) value = value - (longint'(1) << width);
    return int'(value);
  endfunction

  function automatic int log_value(longint unsigned x);
    int p;
    if (x == 0) return 0;
    p = 63;
    while (x[p] == 1'b0) p--;
    return 16 * p + int'(((x << 4) >> p) & 64'd15);
  endfunction

  function automatic int magnitude_bits(int sample);
    logic [15:0] value;
    value = sample[15:0];
    return value[15] ? int'(~value) : int'(value);
  endfunction

  function automatic int block_exponent(int samples[24]);
    int accumulated;
    int significant;
    accumulated = 0;
    foreach (samples[i]) accumulated |= magnitude_bits(samples[i]);
    significant = 0;
    for (int b = 0; b < 16; b++) if (accumulated[b]) significant = b + 1;
    return significant > 8 ? significant - 8 : 0;
  endfunction

  function automatic int mantissa(int sample, int exponent);
    int value;
    value = sign_extend(sample, 16);
    if (exponent > 0) value = value + (1 << (exponent - 1));
    value = value >>> exponent;
    if (value > 255) value = 255;
    if (value < -256) value = -256;
    return value;
  endfunction

  function automatic logic [17:0] item(int i_sample, int q_sample, int exponent);
    logic [8:0] i_mantissa;
    logic [8:0] q_mantissa;
    i_mantissa = 9'(mantissa(i_sample, exponent));
    q_mantissa = 9'(mantissa(q_sample, exponent));
    return {q_mantissa, i_mantissa};
  endfunction

  function automatic logic [3:0] saturate_llr(logic [7:0] value);
    int v;
    v = sign_extend(longint'(value), 8);
    if (v > 7) v = 7;
    if (v < -8) v = -8;
    return 4'(v);
  endfunction

  typedef struct {
    bit [11:0] address;
    longint counted_at;
  } count_event_t;

  class sfe_beat;
    logic [127:0] data;
    logic [29:0] user;
    bit last;
    longint cycle;

    function new(logic [127:0] data, logic [29:0] user, bit last, longint cycle);
      this.data = data;
      this.user = user;
      this.last = last;
      this.cycle = cycle;
    endfunction
  endclass

  // arrays of queues lose entries in the simulator, so each stream gets a queue object
  class sfe_beat_queue;
    sfe_beat items[$];

    function void push(sfe_beat beat);
      items.push_back(beat);
    endfunction

    function sfe_beat pop();
      return items.pop_front();
    endfunction

    function sfe_beat head();
      return items[0];
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class sfe_packet;
    logic [29:0] tag;
    int seq;
    int user;
    int mode;
    int kind;
    bit fallback;
    bit resolved;
    int outcome;
    longint t_first;
    longint t_last;
    int sinr;
    int average;
    int previous_mode;
    logic [255:0] words[$];
    logic [255:0] symbol_words[$];
    logic [255:0] llr_header;

    function int length();
      return words.size();
    endfunction
  endclass

  class sfe_llr_prb;
    logic [29:0] tag;
    int seq;
    logic [255:0] words[3];
    longint arrival;
  endclass

  class sfe_model;
    int cfg_low;
    int cfg_high;
    int cfg_shift;
    int user_select;
    int user_average[64];
    int user_mode[64];
    int user_credit[64];

    int count_iq;
    int count_sym;
    int count_llr;
    int count_none;
    int count_malformed;
    int count_late;
    int count_missing;
    int count_stale;
    int count_downgraded;

    // decision cycles of the latest downgrades, for reads that meet decisions in flight
    longint downgrade_cycles[$];

    // the latest counted events with their count edges, for clears and exact reads
    count_event_t count_events[$];
    longint llr_arrival;

    // downgrades next to a none decision and in back-to-back prbs of one user
    int downgrades_beside_none;
    int downgrades_same_user;
    longint previous_cycle;
    int previous_user;
    bit previous_downgraded;

    // a grant write in flight, set by the testbench for the time of its APB access
    int flight_user;
    int flight_amount;

    // a decision of that user whose mode differs with and without the grant waits for the block's
    // own record of it
    bit open_waiting;
    bit open_took_grant;
    int open_overlaps;
    int open_modes[2];
    int open_sinr;
    int open_average;
    int open_wanted;
    logic [29:0] open_tag;
    longint open_first;
    longint open_last;
    logic [127:0] open_iq[12];
    logic [63:0] open_sym[12];

    // llr prbs that arrived after a non-LLR decision and were dropped against it; a block that drops them
    // against the next decision instead counts them as stale when that decision is an LLR one
    int stale_ambiguous;
    int ambiguous_waiting;

    sfe_packet out[$];
    longint decided_prbs;
    longint dropped_prbs;
    longint decision_cycles[$];
    int decision_seqs[$];
    int previous_mode;

    // join
    sfe_beat_queue queue[3];
    int join_state;
    bit drain[3];
    int join_re;
    logic [29:0] join_tag;
    logic [127:0] prb_iq[12];
    logic [63:0] prb_sym[12];
    logic [63:0] prb_gn[12];
    longint prb_first;
    longint prb_last;

    // llr stream
    sfe_beat llr_current[$];
    logic [511:0] llr_data[$];
    sfe_llr_prb llr_store[$];
    sfe_packet candidate;

    localparam int JOIN = 0;
    localparam int DRAIN = 1;
    localparam int ALIGN = 2;

    function new();
      for (int s = 0; s < 3; s++) queue[s] = new();
      reset_core();
    endfunction

    function void reset_core();
      cfg_low = sign_extend(THRESHOLD_RESET[11:0], 12);
      cfg_high = sign_extend(THRESHOLD_RESET[27:16], 12);
      cfg_shift = int'(AVERAGE_RESET[1:0]);
      user_select = 0;
      for (int u = 0; u < 64; u++) begin
        user_average[u] = 0;
        user_mode[u] = MODE_NONE;
        user_credit[u] = 0;
      end
      count_iq = 0;
      count_sym = 0;
      count_llr = 0;
      count_none = 0;
      count_malformed = 0;
      count_late = 0;
      count_missing = 0;
      count_stale = 0;
      count_downgraded = 0;
      downgrade_cycles.delete();
      count_events.delete();
      llr_arrival = -1000;
      flight_user = -1;
      flight_amount = 0;
      open_waiting = 0;
      previous_cycle = -1000;
      previous_user = -1;
      previous_downgraded = 0;
      stale_ambiguous = 0;
      ambiguous_waiting = 0;
      out.delete();
      for (int s = 0; s < 3; s++) begin
        queue[s].clear();
        drain[s] = 0;
      end
      join_state = JOIN;
      join_re = 0;
      join_tag = '0;
      llr_current.delete();
      llr_data.delete();
      llr_store.delete();
      candidate = null;
      previous_mode = MODE_NONE;
    endfunction

    // registers

    function void write_register(bit [11:0] address, bit [31:0] data);
      case (address)
        ADDR_THRESHOLD: begin
          cfg_low = sign_extend(data[11:0], 12);
          cfg_high = sign_extend(data[27:16], 12);
        end
        ADDR_AVERAGE: cfg_shift = int'(data[1:0]);
        ADDR_USER_SELECT: user_select = int'(data[5:0]);
        ADDR_GRANT: grant(int'(data[5:0]), int'(data[29:16]));
        default: ;
      endcase
    endfunction

    function void grant(int user, int amount);
      int credit;
      credit = user_credit[user] + amount;
      user_credit[user] = credit > CREDIT_MAX ? CREDIT_MAX : credit;
    endfunction

    function bit [31:0] state_word(int user);
      return {4'b0, 14'(user_credit[user]), 2'(user_mode[user]), 12'(user_average[user])};
    endfunction

    function bit [31:0] counter(bit [11:0] address);
      case (address)
        ADDR_FORWARDED_IQ: return 32'(count_iq & 16'hFFFF);
        ADDR_FORWARDED_SYM: return 32'(count_sym & 16'hFFFF);
        ADDR_FORWARDED_LLR: return 32'(count_llr & 16'hFFFF);
        ADDR_NONE: return 32'(count_none & 16'hFFFF);
        ADDR_MALFORMED: return 32'(count_malformed & 16'hFFFF);
        ADDR_LLR_LATE: return 32'(count_late & 16'hFFFF);
        ADDR_LLR_MISSING: return 32'(count_missing & 16'hFFFF);
        ADDR_LLR_STALE: return 32'(count_stale & 16'hFFFF);
        ADDR_DOWNGRADED: return 32'(count_downgraded & 16'hFFFF);
        default: return 32'h0;
      endcase
    endfunction

    function void count_event(bit [11:0] address, longint at);
      count_event_t entry;
      entry.address = address;
      entry.counted_at = at;
      count_events.push_back(entry);
      if (count_events.size() > 1024) void'(count_events.pop_front());
    endfunction

    // a write to a counter clears it at the edge that ends the serve cycle, as the core reset does, so an
    // event counted at that edge is lost and one counted at the next edge stays
    function void clear_counter(bit [11:0] address, longint at);
      int after;
      after = 0;
      foreach (count_events[i]) if (count_events[i].address == address && count_events[i].counted_at > at) after++;
      case (address)
        ADDR_FORWARDED_IQ: count_iq = after;
        ADDR_FORWARDED_SYM: count_sym = after;
        ADDR_FORWARDED_LLR: count_llr = after;
        ADDR_NONE: count_none = after;
        ADDR_MALFORMED: count_malformed = after;
        ADDR_LLR_LATE: count_late = after;
        ADDR_LLR_MISSING: count_missing = after;
        ADDR_LLR_STALE: begin
          count_stale = after;
          stale_ambiguous = 0;
        end
        ADDR_DOWNGRADED: begin
          count_downgraded = after;
          while (downgrade_cycles.size() > 0 && downgrade_cycles[0] + COUNT_DECISION <= at)
            void'(downgrade_cycles.pop_front());
        end
        default: ;
      endcase
    endfunction

    // the counter after the given edge, for a read served in the cycle that follows it
    function bit [31:0] counter_at(bit [11:0] address, longint at);
      int later;
      later = 0;
      foreach (count_events[i]) if (count_events[i].address == address && count_events[i].counted_at > at) later++;
      return 32'((int'(counter(address)) - later) & 16'hFFFF);
    endfunction

    function bit [31:0] config_word(bit [11:0] address);
      case (address)
        ADDR_THRESHOLD: return {4'b0, 12'(cfg_high), 4'b0, 12'(cfg_low)};
        ADDR_AVERAGE: return 32'(cfg_shift);
        ADDR_USER_SELECT: return 32'(user_select);
        ADDR_USER_STATE: return state_word(user_select);
        default: return 32'h0;
      endcase
    endfunction

    // equalizer streams

    function void eq_beat(int stream, logic [127:0] data, logic [29:0] user, bit last, longint cycle);
      sfe_beat beat;
      beat = new(data, user, last, cycle);
      queue[stream].push(beat);
      step_join();
    endfunction

    function bit pop_through_last(int stream);
      sfe_beat beat;
      while (queue[stream].size() > 0) begin
        beat = queue[stream].pop();
        if (beat.last) return 1;
      end
      return 0;
    endfunction

    function void step_join();
      bit progress;
      progress = 1;
      while (progress) begin
        progress = 0;
        case (join_state)
          JOIN: begin
            if (queue[0].size() > 0 && queue[1].size() > 0 && queue[2].size() > 0) begin
              join_one();
              progress = 1;
            end
          end
          DRAIN: begin
            for (int s = 0; s < 3; s++) if (drain[s] && pop_through_last(s)) drain[s] = 0;
            if (!drain[0] && !drain[1] && !drain[2]) begin
              join_state = ALIGN;
              progress = 1;
            end
          end
          ALIGN: begin
            if (queue[0].size() > 0 && queue[1].size() > 0 && queue[2].size() > 0) begin
              align_heads();
              progress = 1;
            end
          end
          default: ;
        endcase
      end
    endfunction

    function void align_heads();
      int newest;
      int seq;
      bit behind;
      newest = int'(queue[0].head().user[29:22]);
      for (int s = 1; s < 3; s++) begin
        seq = int'(queue[s].head().user[29:22]);
        if (seq_compare(seq, newest) > 0) newest = seq;
      end
      behind = 0;
      for (int s = 0; s < 3; s++) begin
        seq = int'(queue[s].head().user[29:22]);
        if (seq_compare(seq, newest) < 0) begin
          drain[s] = 1;
          behind = 1;
        end
      end
      if (behind) join_state = DRAIN;
      else begin
        join_state = JOIN;
        join_re = 0;
      end
    endfunction

    function void join_one();
      sfe_beat head[3];
      bit error;
      for (int s = 0; s < 3; s++) head[s] = queue[s].head();
      error = 0;
      for (int s = 1; s < 3; s++) begin
        if (head[s].user != head[0].user) error = 1;
        if (head[s].last != head[0].last) error = 1;
      end
      if (join_re > 0 && head[0].user != join_tag) error = 1;
      if (head[0].last && join_re != 11) error = 1;
      if (!head[0].last && join_re == 11) error = 1;

      // the beat that shows the error is drained with the rest of its prb
      if (error) begin
        longint joined;
        joined = head[0].cycle;
        for (int s = 1; s < 3; s++) if (head[s].cycle > joined) joined = head[s].cycle;
        count_malformed++;
        count_event(ADDR_MALFORMED, joined + COUNT_MALFORMED);
        dropped_prbs++;
        for (int s = 0; s < 3; s++) begin
          void'(queue[s].pop());
          drain[s] = !head[s].last;
        end
        join_state = DRAIN;
        join_re = 0;
        return;
      end

      for (int s = 0; s < 3; s++) void'(queue[s].pop());
      if (join_re == 0) begin
        join_tag = head[0].user;
        prb_first = head[0].cycle;
        prb_last = head[0].cycle;
      end
      for (int s = 0; s < 3; s++) begin
        if (head[s].cycle < prb_first) prb_first = head[s].cycle;
        if (head[s].cycle > prb_last) prb_last = head[s].cycle;
      end
      prb_iq[join_re] = head[0].data;
      prb_sym[join_re] = head[1].data[63:0];
      prb_gn[join_re] = head[2].data[63:0];
      if (join_re == 11) begin
        join_re = 0;
        decide();
      end
      else join_re++;
    endfunction

    // decision

    // the mode that a credit allows for the wanted one
    function int mode_for(int wanted, int credit);
      if (credit >= mode_cost(wanted)) return wanted;
      if (credit >= mode_cost(MODE_SYM)) return MODE_SYM;
      return MODE_NONE;
    endfunction

    function int prb_sinr(logic [63:0] gain_noise[12]);
      longint unsigned gain_sum;
      longint unsigned noise_sum;
      gain_sum = 0;
      noise_sum = 0;
      for (int r = 0; r < 12; r++) begin
        gain_sum += longint'(gain_noise[r][31:0]);
        noise_sum += longint'(gain_noise[r][63:32]);
      end
      return log_value(gain_sum) - log_value(noise_sum);
    endfunction

    function int new_average(int user, int sinr);
      int average;
      average = user_average[user];
      return sign_extend(longint'(average + ((sinr - average) >>> cfg_shift)), 12);
    endfunction

    function int wanted_mode(int average);
      if (average < cfg_low) return MODE_IQ;
      if (average < cfg_high) return MODE_SYM;
      return MODE_LLR;
    endfunction

    function void decide();
      int sinr;
      int user;
      int average;
      int wanted;
      int mode;
      int credit;
      int granted;

      sinr = prb_sinr(prb_gn);
      user = int'(join_tag[21:16]);
      average = new_average(user, sinr);
      wanted = wanted_mode(average);
      credit = user_credit[user];
      mode = mode_for(wanted, credit);

      decided_prbs++;
      decision_cycles.push_back(prb_last);
      decision_seqs.push_back(int'(join_tag[29:22]));
      if (open_waiting) open_overlaps++;

      // a grant in flight may reach the user's state before the decision or be added in its write-back
      if (user == flight_user) begin
        granted = credit + flight_amount;
        if (granted > CREDIT_MAX) granted = CREDIT_MAX;
        if (mode_for(wanted, granted) != mode) begin
          open_waiting = 1;
          open_modes[0] = mode;
          open_modes[1] = mode_for(wanted, granted);
          open_sinr = sinr;
          open_average = average;
          open_wanted = wanted;
          open_tag = join_tag;
          open_first = prb_first;
          open_last = prb_last;
          open_iq = prb_iq;
          open_sym = prb_sym;
          return;
        end
      end
      commit(sinr, average, wanted, mode);
    endfunction

    // the block's mode for the open decision, from its user state; the message is empty when that mode is allowed
    function string resolve_open(int mode);
      if (!open_waiting) return "no decision is open";
      if (mode != open_modes[0] && mode != open_modes[1])
        return $sformatf("mode %s, expected %s with the credit before the grant or %s with it", mode_name(mode),
                         mode_name(open_modes[0]), mode_name(open_modes[1]));
      if (flight_user >= 0 || join_re != 0) return "the grant or another PRB is still in flight";
      join_tag = open_tag;
      prb_first = open_first;
      prb_last = open_last;
      prb_iq = open_iq;
      prb_sym = open_sym;
      open_waiting = 0;
      open_took_grant = mode == open_modes[1];
      commit(open_sinr, open_average, open_wanted, mode);
      return "";
    endfunction

    function void commit(int sinr, int average, int wanted, int mode);
      int user;
      bit downgraded;
      bit back_to_back;
      sfe_packet packet;

      user = int'(join_tag[21:16]);

      // symbols because the credit did not cover the wanted iq or llr
      downgraded = mode == MODE_SYM && wanted != MODE_SYM;
      if (downgraded) begin
        count_downgraded++;
        count_event(ADDR_DOWNGRADED, prb_last + COUNT_DECISION);
        downgrade_cycles.push_back(prb_last);
        if (downgrade_cycles.size() > 64) void'(downgrade_cycles.pop_front());
      end
      back_to_back = prb_last - previous_cycle <= 16;
      if (back_to_back && ((downgraded && previous_mode == MODE_NONE) || (previous_downgraded && mode == MODE_NONE)))
        downgrades_beside_none++;
      if (back_to_back && user == previous_user && (downgraded || previous_downgraded)) downgrades_same_user++;
      previous_cycle = prb_last;
      previous_user = user;
      previous_downgraded = downgraded;

      user_average[user] = average;
      user_mode[user] = mode;
      user_credit[user] = user_credit[user] - mode_cost(mode);

      packet = new();
      packet.tag = join_tag;
      packet.seq = int'(join_tag[29:22]);
      packet.user = user;
      packet.mode = mode;
      packet.t_first = prb_first;
      packet.t_last = prb_last;
      packet.sinr = sinr;
      packet.average = average;
      packet.fallback = 0;
      packet.outcome = 0;
      packet.previous_mode = previous_mode;
      previous_mode = mode;

      case (mode)
        MODE_NONE: begin
          count_none++;
          count_event(ADDR_NONE, prb_last + COUNT_DECISION);
          packet.kind = MODE_NONE;
          packet.resolved = 1;
        end
        MODE_IQ: begin
          build_iq(packet);
          packet.kind = MODE_IQ;
          packet.resolved = 1;
          count_iq++;
          count_event(ADDR_FORWARDED_IQ, prb_last + COUNT_DISPATCH);
        end
        MODE_SYM: begin
          build_symbols(packet, 0);
          packet.words = packet.symbol_words;
          packet.kind = MODE_SYM;
          packet.resolved = 1;
          count_sym++;
          count_event(ADDR_FORWARDED_SYM, prb_last + COUNT_DISPATCH);
        end
        default: begin
          build_symbols(packet, 1);
          packet.llr_header = header(packet, MODE_LLR, 0, 0, 0);
          packet.resolved = 0;
        end
      endcase
      if (mode != MODE_NONE) out.push_back(packet);
      new_decision(packet);
    endfunction

    function logic [255:0] header(sfe_packet packet, int kind, bit [15:0] exponents, int exponent_count, bit fallback);
      logic [255:0] word;
      word = '0;
      word[29:0] = packet.tag;
      word[31:30] = 2'(kind);
      if (exponent_count == 4) word[47:32] = exponents;
      else if (exponent_count == 2) word[39:32] = exponents[7:0];
      word[59:48] = 12'(packet.average);
      word[60] = fallback;
      word[74:64] = 11'(packet.sinr);
      return word;
    endfunction

    function void build_iq(sfe_packet packet);
      int samples[24];
      int exponent[4];
      bit [15:0] exponents;
      logic [17:0] items[48];
      logic [255:0] word;
      for (int a = 0; a < 4; a++) begin
        for (int r = 0; r < 12; r++) begin
          samples[2*r] = int'(prb_iq[r][32*a +: 16]);
          samples[2*r+1] = int'(prb_iq[r][32*a+16 +: 16]);
        end
        exponent[a] = block_exponent(samples);
        exponents[4*a +: 4] = 4'(exponent[a]);
      end
      for (int r = 0; r < 12; r++)
        for (int a = 0; a < 4; a++)
          items[4*r+a] = item(int'(prb_iq[r][32*a +: 16]), int'(prb_iq[r][32*a+16 +: 16]), exponent[a]);
      packet.words.delete();
      packet.words.push_back(header(packet, MODE_IQ, exponents, 4, 0));
      for (int w = 0; w < 4; w++) begin
        word = '0;
        for (int k = 0; k < 12; k++) word[18*k +: 18] = items[12*w+k];
        packet.words.push_back(word);
      end
    endfunction

    function void build_symbols(sfe_packet packet, bit fallback);
      int samples[24];
      int exponent[2];
      bit [15:0] exponents;
      logic [17:0] items[24];
      logic [255:0] word;
      exponents = '0;
      for (int l = 0; l < 2; l++) begin
        for (int r = 0; r < 12; r++) begin
          samples[2*r] = int'(prb_sym[r][32*l +: 16]);
          samples[2*r+1] = int'(prb_sym[r][32*l+16 +: 16]);
        end
        exponent[l] = block_exponent(samples);
        exponents[4*l +: 4] = 4'(exponent[l]);
      end
      for (int r = 0; r < 12; r++)
        for (int l = 0; l < 2; l++)
          items[2*r+l] = item(int'(prb_sym[r][32*l +: 16]), int'(prb_sym[r][32*l+16 +: 16]), exponent[l]);
      packet.symbol_words.delete();
      packet.symbol_words.push_back(header(packet, MODE_SYM, exponents, 2, fallback));
      for (int w = 0; w < 2; w++) begin
        word = '0;
        for (int k = 0; k < 12; k++) word[18*k +: 18] = items[12*w+k];
        packet.symbol_words.push_back(word);
      end
    endfunction

    // llr stream

    function void llr_beat(logic [511:0] data, logic [29:0] user, bit last, longint cycle);
      sfe_beat beat;
      sfe_llr_prb prb;
      bit framing_ok;
      advance(cycle);
      llr_arrival = cycle;
      beat = new('0, user, last, cycle);
      llr_current.push_back(beat);
      llr_data.push_back(data);
      if (!last) return;

      // a framing error costs the beats up to and including the next tlast, counted once
      framing_ok = llr_current.size() == 3;
      foreach (llr_current[i]) if (llr_current[i].user != llr_current[0].user) framing_ok = 0;
      if (framing_ok) begin
        prb = new();
        prb.tag = llr_current[0].user;
        prb.seq = int'(prb.tag[29:22]);
        prb.arrival = cycle;
        for (int b = 0; b < 3; b++) begin
          prb.words[b] = '0;
          for (int j = 0; j < 64; j++) prb.words[b][4*j +: 4] = saturate_llr(llr_data[b][8*j +: 8]);
        end
        llr_store.push_back(prb);
      end
      else begin
        count_stale++;
        count_event(ADDR_LLR_STALE, cycle + COUNT_LLR_ARRIVAL);
      end
      llr_current.delete();
      llr_data.delete();
      match();
    endfunction

    function void advance(longint cycle);
      if (candidate != null && candidate.mode == MODE_LLR && !candidate.resolved
          && cycle > candidate.t_last + WINDOW_CYCLES) begin
        resolve_fallback(candidate, 2);
        candidate = null;
        match();
      end
    endfunction

    function void new_decision(sfe_packet packet);
      advance(packet.t_last);
      if (candidate != null && candidate.mode == MODE_LLR && !candidate.resolved) begin
        resolve_fallback(candidate, 3);
      end
      if (packet.mode == MODE_LLR) stale_ambiguous += ambiguous_waiting;
      ambiguous_waiting = 0;
      candidate = packet;
      match();
    endfunction

    // the edge at which the packer counts the outcome of an LLR decision against the LLR PRB at the
    // head: at the match after its dispatch, or later when that LLR PRB arrives
    function longint match_edge(sfe_packet packet);
      longint at;
      at = packet.t_last + COUNT_MATCH;
      if (llr_arrival + COUNT_LLR_ARRIVAL > at) at = llr_arrival + COUNT_LLR_ARRIVAL;
      return at;
    endfunction

    function void resolve_fallback(sfe_packet packet, int outcome);
      longint at;
      at = outcome == 2 ? packet.t_last + COUNT_LATE : match_edge(packet);
      count_event(ADDR_FORWARDED_SYM, at);
      count_event(outcome == 2 ? ADDR_LLR_LATE : ADDR_LLR_MISSING, at);
      packet.words = packet.symbol_words;
      packet.kind = MODE_SYM;
      packet.fallback = 1;
      packet.resolved = 1;
      packet.outcome = outcome;
      count_sym++;
      if (outcome == 2) count_late++;
      else count_missing++;
    endfunction

    function void resolve_llr(sfe_packet packet, sfe_llr_prb prb);
      packet.words.delete();
      packet.words.push_back(packet.llr_header);
      for (int b = 0; b < 3; b++) packet.words.push_back(prb.words[b]);
      packet.kind = MODE_LLR;
      packet.resolved = 1;
      packet.outcome = 1;
      count_llr++;
      count_event(ADDR_FORWARDED_LLR, match_edge(packet));
    endfunction

    // stored llr prbs against the oldest open decision, in arrival order
    function void match();
      sfe_llr_prb head;
      int order;
      while (candidate != null && llr_store.size() > 0) begin
        head = llr_store[0];
        order = seq_compare(head.seq, candidate.seq);
        if (candidate.mode == MODE_LLR) begin
          if (order == 0) begin
            void'(llr_store.pop_front());
            resolve_llr(candidate, head);
            candidate = null;
          end
          else if (order < 0) begin
            void'(llr_store.pop_front());
            count_stale++;
            count_event(ADDR_LLR_STALE, match_edge(candidate));
          end
          else begin
            resolve_fallback(candidate, 3);
            candidate = null;
          end
        end
        else begin
          if (order > 0) candidate = null;
          else begin
            void'(llr_store.pop_front());
            if (head.arrival > candidate.t_last) ambiguous_waiting++;
            if (order == 0) candidate = null;
          end
        end
      end
    endfunction

    // downgrades decided up to the given cycle
    function int downgraded_until(longint cycle);
      int count;
      count = count_downgraded;
      for (int i = downgrade_cycles.size() - 1; i >= 0 && downgrade_cycles[i] > cycle; i--) count--;
      return count;
    endfunction

    function int pending();
      return out.size();
    endfunction

    function bit llr_waiting();
      return candidate != null && candidate.mode == MODE_LLR && !candidate.resolved;
    endfunction
  endclass

endpackage

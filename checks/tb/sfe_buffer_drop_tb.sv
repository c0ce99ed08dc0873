`timescale 1ns/1ps

module sfe_buffer_drop_tb;

  logic         clk = 0;
  logic         core_reset = 1;
  logic         re_valid = 0;
  logic [3:0]   re_index = '0;
  logic [3:0]   re_slot = '0;
  logic [127:0] re_iq = '0;
  logic [63:0]  re_sym = '0;
  logic         iq_read = 0;
  logic [1:0]   iq_read_bank = '0;
  logic [7:0]   iq_read_address = '0;
  wire  [127:0] iq_read_data;
  wire  [63:0]  sym_read_data;
  wire  [127:0] llr_read_data;

  sfe_prb_buffer dut (
    .clk(clk),
    .scan_en(1'b0),
    .core_reset(core_reset),
    .re_valid(re_valid),
    .re_index(re_index),
    .re_slot(re_slot),
    .re_iq(re_iq),
    .re_sym(re_sym),
    .iq_read(iq_read),
    .iq_read_bank(iq_read_bank),
    .iq_read_address(iq_read_address),
    .iq_read_data(iq_read_data),
    .sym_read(1'b0),
    .sym_read_bank(1'b0),
    .sym_read_address(8'd0),
    .sym_read_data(sym_read_data),
    .llr_write(1'b0),
    .llr_write_address(8'd0),
    .llr_write_data(256'd0),
    .llr_read(1'b0),
    .llr_read_address(8'd0),
    .llr_read_data(llr_read_data)
  );

  // schedule, by cycle after reset
  typedef struct {
    int           slot;
    int           index;
    logic [127:0] data;
    bit           dropped;
    bit           last;
    int           after_drop;
  } join_action;

  typedef struct {
    int slot;
    int index;
  } read_action;

  typedef struct {
    longint       cycle;
    int           slot;
    int           index;
    logic [127:0] data;
  } read_expectation;

  join_action      joins[longint];
  read_action      reads[longint];
  read_expectation expected[$];

  // reference contents by slot and RE
  logic [127:0] contents[16][12];
  bit           complete[16];
  logic [127:0] incoming[16][12];

  // request cycles of REs 0 to 11 within a PRB's reads at LANES 4 and 3, as the compressor issues
  // them in the workload run
  int read_offsets[2][12] = '{
    '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11},
    '{0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14}
  };
  int read_period[2] = '{12, 16};

  int     drop_sizes[3] = '{2, 6, 10};
  int     lanes_values[2] = '{4, 3};
  int     rounds = 4;
  int     seed = 1;
  longint unsigned random_state;
  longint cursor = 0;
  bit     filled[16];
  longint last_cycle = 0;
  int     errors = 0;
  int     reads_checked = 0;
  int     differences = 0;
  int     drops[int];
  int     meets[int];
  int     meets_elsewhere = 0;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random()};
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) $display("ERROR %s", text);
  endfunction

  function automatic void add_join(longint cycle, int slot, int index, bit dropped, bit last, int after_drop);
    join_action action;
    if (joins.exists(cycle)) fail($sformatf("schedule: two joins in cycle %0d", cycle));
    action.slot = slot;
    action.index = index;
    action.data = random_word();
    action.dropped = dropped;
    action.last = last;
    action.after_drop = after_drop;
    joins[cycle] = action;
  endfunction

  function automatic void add_prb(longint start, int slot, int size, int after_drop);
    filled[slot] = size == 12;
    for (int r = 0; r < size; r++) add_join(start + r, slot, r, size < 12, r == 11, r == 0 ? after_drop : 0);
  endfunction

  // reads of one PRB in the compressor's order, every odd RE right after its even partner
  function automatic longint add_reads(longint start, int slot, int lanes_select);
    read_action action;
    for (int r = 0; r < 12; r++) begin
      if (reads.exists(start + read_offsets[lanes_select][r]))
        fail($sformatf("schedule: two reads in cycle %0d", start + read_offsets[lanes_select][r]));
      action.slot = slot;
      action.index = r;
      reads[start + read_offsets[lanes_select][r]] = action;
    end
    return start + read_period[lanes_select];
  endfunction

  function automatic void pick_slots(ref int slots[4]);
    int order[16];
    for (int s = 0; s < 16; s++) order[s] = s;
    for (int s = 15; s > 0; s--) begin
      int other;
      int keep;
      other = int'(next_random() % (s + 1));
      keep = order[s];
      order[s] = order[other];
      order[other] = keep;
    end
    for (int k = 0; k < 4; k++) slots[k] = order[k];
  endfunction

  // A is read from cycle 24 of the case. The dropped PRB joins so that its last pair is set in
  // the cycle before the bank 0 read of A's RE 0, 4 or 8, and the next PRB's RE 0 joins in the
  // cycle of that read. B follows the next PRB back to back.
  function automatic void add_drop_case(int size, int lanes_select, int read_group, bit same_slot);
    int     slots[4];
    longint read_a;
    longint meet;
    longint read_next;
    longint read_b;
    pick_slots(slots);
    if (same_slot) slots[2] = slots[1];
    add_prb(cursor, slots[0], 12, 0);
    read_a = cursor + 24;
    meet = read_a + read_offsets[lanes_select][4 * read_group];
    add_prb(meet - size, slots[1], size, 0);
    add_prb(meet, slots[2], 12, size * 10 + lanes_values[lanes_select]);
    add_prb(meet + 12, slots[3], 12, 0);
    drops[size * 10 + lanes_values[lanes_select]]++;
    read_next = add_reads(read_a, slots[0], lanes_select);
    if (read_next < meet + 19) read_next = meet + 19;
    read_b = add_reads(read_next, slots[2], lanes_select);
    if (read_b < meet + 31) read_b = meet + 31;
    cursor = add_reads(read_b, slots[3], lanes_select) + 2;
  endfunction

  // every slot that holds a complete PRB read back in slot order, which also finds a pair written
  // to a wrong slot
  function automatic void add_sweep(int lanes_select);
    for (int s = 0; s < 16; s++)
      if (filled[s]) cursor = add_reads(cursor, s, lanes_select);
    cursor += 2;
  endfunction

  function automatic void build_schedule();
    // a complete PRB in every slot first, so that the sweeps can read them all
    for (int s = 0; s < 16; s++) add_prb(cursor + 12 * s, s, 12, 0);
    cursor += 12 * 16 + 8;
    for (int round = 0; round < rounds; round++) begin
      for (int l = 0; l < 2; l++)
        foreach (drop_sizes[i])
          for (int group = 0; group < 3; group++)
            for (int same = 0; same < 2; same++) add_drop_case(drop_sizes[i], l, group, same);
      add_sweep(round % 2);
    end
    last_cycle = cursor + 4;
  endfunction

  // model of the joins and reads of one cycle
  function automatic void apply_join(join_action action);
    incoming[action.slot][action.index] = action.data;
    if (action.dropped) complete[action.slot] = 0;
    if (action.last) begin
      for (int r = 0; r < 12; r++) contents[action.slot][r] = incoming[action.slot][r];
      complete[action.slot] = 1;
    end
  endfunction

  function automatic void expect_read(longint cycle, read_action action);
    read_expectation entry;
    if (!complete[action.slot]) fail($sformatf("schedule: read of slot %0d, which holds no complete PRB, in cycle %0d", action.slot, cycle));
    entry.cycle = cycle;
    entry.slot = action.slot;
    entry.index = action.index;
    entry.data = contents[action.slot][action.index];
    expected.push_back(entry);
  endfunction

  // the read word is loaded at the second edge after the request
  function automatic void check_reads(longint cycle);
    while (expected.size() > 0 && expected[0].cycle == cycle - 2) begin
      read_expectation entry;
      entry = expected.pop_front();
      reads_checked++;
      if (iq_read_data !== entry.data) begin
        differences++;
        fail($sformatf("read of slot %0d RE %0d requested in cycle %0d: %h, expected %h",
                       entry.slot, entry.index, entry.cycle, iq_read_data, entry.data));
      end
    end
  endfunction

  // the even REs that met a pending pair in their bank, sampled ahead of the edge's updates
  int current_drop = 0;

  always @(posedge clk) begin
    if (!core_reset && re_valid && !re_index[0] && dut.iq_pair_pending[re_index[1]]) begin
      if (current_drop != 0) meets[current_drop]++;
      else meets_elsewhere++;
    end
  end

  always #0.5 clk = ~clk;

  initial begin
    longint cycle;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
    foreach (drop_sizes[i])
      foreach (lanes_values[l]) begin
        drops[drop_sizes[i] * 10 + lanes_values[l]] = 0;
        meets[drop_sizes[i] * 10 + lanes_values[l]] = 0;
      end
    build_schedule();

    repeat (4) @(negedge clk);
    core_reset = 0;

    // inputs change at the falling edge; idle inputs carry noise
    for (cycle = 0; cycle <= last_cycle; cycle++) begin
      @(negedge clk);
      check_reads(cycle);
      current_drop = 0;
      if (joins.exists(cycle)) begin
        re_valid = 1;
        re_slot = joins[cycle].slot;
        re_index = joins[cycle].index;
        re_iq = joins[cycle].data;
        current_drop = joins[cycle].after_drop;
        apply_join(joins[cycle]);
      end
      else begin
        re_valid = 0;
        re_slot = next_random();
        re_index = next_random();
        re_iq = random_word();
      end
      re_sym = next_random();
      if (reads.exists(cycle)) begin
        iq_read = 1;
        iq_read_bank = reads[cycle].index[1:0];
        iq_read_address = 8'(3 * reads[cycle].slot + (reads[cycle].index >> 2));
        expect_read(cycle, reads[cycle]);
      end
      else begin
        iq_read = 0;
        iq_read_bank = next_random();
        iq_read_address = next_random();
      end
    end

    foreach (drop_sizes[i])
      foreach (lanes_values[l]) begin
        int key;
        key = drop_sizes[i] * 10 + lanes_values[l];
        $display("BUFFER DROP size %0d, LANES %0d: %0d dropped, %0d even REs met a pending pair",
                 drop_sizes[i], lanes_values[l], drops[key], meets[key]);
        if (meets[key] == 0)
          fail($sformatf("no even RE met a pending pair after a drop of %0d REs at LANES %0d", drop_sizes[i], lanes_values[l]));
      end
    $display("BUFFER reads: %0d checked, %0d differed, even REs that met a pending pair away from a drop: %0d",
             reads_checked, differences, meets_elsewhere);
    if (reads_checked == 0) fail("no read was checked");
    if (expected.size() != 0) fail($sformatf("%0d reads left unchecked", expected.size()));
    $display("summary seed %0d: %0d cycles, %0d errors", seed, last_cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

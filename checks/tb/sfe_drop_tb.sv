`timescale 1ns/1ps

package sfe_drop_pkg;
  import sfe_model_pkg::*;
  import sfe_tb_pkg::*;

  typedef int int_queue_t[$];

  // what the probe in sfe_drop_tb saw in the derivative's buffer, by the size of the dropped PRB
  class drop_counts;
    int drops[int];
    int reads_next[int];
    int meets[int];
    int closest[int];
    int waits_behind_read;
    int last_size;
  endclass

  class sfe_drop_bench extends sfe_bench;
    drop_counts counts;
    int drop_sizes[$];
    int probe_sizes[$];
    int offsets;
    int rounds;

    function new(virtual sfe_ports vif, real period_ns);
      super.new(vif, period_ns);
      test_name = "drops";
      drop_sizes = sizes_from("drop_sizes", "2,6,10");
      probe_sizes = sizes_from("probe_sizes", "");
      offsets = 16;
      rounds = 2;
      void'($value$plusargs("drop_offsets=%d", offsets));
      void'($value$plusargs("drop_rounds=%d", rounds));
    endfunction

    static function automatic int_queue_t sizes_from(string name, string fallback);
      string text;
      int_queue_t sizes;
      int value;
      if (!$value$plusargs({name, "=%s"}, text)) text = fallback;
      value = -1;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text[i] == ",") begin
          if (value >= 0) sizes.push_back(value);
          value = -1;
        end
        else value = (value < 0 ? 0 : value * 10) + (text[i] - "0");
      end
      return sizes;
    endfunction

    // a PRB of size REs whose three streams agree on tlast at its last RE
    function void push_short(prb_data prb, int size);
      for (int s = 0; s < 3; s++)
        for (int r = 0; r < size; r++)
          push_beat(s, stream_word(prb, s, r), prb.tag, r == size - 1, prb.index, r);
    endfunction

    function void push_idles(int count);
      for (int k = 0; k < count; k++)
        for (int s = 0; s < 3; s++) push_idle(s);
    endfunction

    // an IQ PRB, then the dropped one after offset idle cycles, then a normal PRB; the offset moves
    // the drop against the compressor's reads of the IQ PRB
    task drop_case(int size, int offset);
      prb_data leading;
      prb_data dropped;
      prb_data following;
      leading = next_prb(0, 3);
      dropped = next_prb(0, 3);
      following = next_prb(0, 3);
      send_prb(leading, EQ_NORMAL, LLR_NONE);
      wait_queue_room();
      push_idles(offset);
      push_short(dropped, size);
      send_prb(following, EQ_NORMAL, LLR_NONE);
    endtask

    task run_drops();
      int sizes[$];
      configure(64, 400, 2);
      fund_users(0, 3, 16000);
      for (int u = 0; u < 4; u++) user_sinr[u] = -200;
      sinr_jitter = 20;
      sizes = {drop_sizes, probe_sizes};
      for (int round = 0; round < rounds; round++)
        foreach (sizes[i])
          for (int offset = 0; offset < offsets; offset++) drop_case(sizes[i], offset);
      for (int k = 0; k < 8; k++) send_prb(next_prb(0, 3), EQ_NORMAL, LLR_NONE);
      wait_idle();
    endtask

    function void report_drops();
      int sizes[$];
      sizes = {drop_sizes, probe_sizes};

      // The counts are printed only, and the run passes on the lockstep alone. No even RE can meet
      // a pending pair from the ports, so that case is checked by the buffer's own drop bench.
      foreach (sizes[i]) begin
        int size;
        string line;
        size = sizes[i];
        if (!counts.drops.exists(size)) counts.drops[size] = 0;
        if (!counts.reads_next.exists(size)) counts.reads_next[size] = 0;
        if (!counts.meets.exists(size)) counts.meets[size] = 0;
        line = $sformatf("DROP size %0d: %0d dropped, %0d with a bank 0 read in the cycle after the last joined RE, %0d even REs met a pending pair",
                         size, counts.drops[size], counts.reads_next[size], counts.meets[size]);
        if (counts.closest.exists(size))
          line = {line, $sformatf(", next RE 0 at the closest %0d cycles after the last joined RE", counts.closest[size])};
        $display("%s", line);
      end
      $display("DROP pairs held behind a read: %0d, even REs that met a pending pair away from a drop: %0d",
               counts.waits_behind_read, counts.meets.exists(0) ? counts.meets[0] : 0);
    endfunction

    task run();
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
      read_lanes();

      run_drops();

      wait_idle();
      check_counters();
      report_drops();
      if (packets_checked == 0) fail("no packet was checked");
      $display("summary [%s] seed %0d: %0d packets, %0d words, %0d PRBs decided, %0d malformed, %0d errors, %0d cycles",
               test_name, seed, packets_checked, words_checked, model.decided_prbs, model.count_malformed, errors, edge_cycle());
      error_summary();
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
    endtask
  endclass
endpackage

module sfe_drop_tb;
  import sfe_tb_pkg::*;
  import sfe_drop_pkg::*;

  sfe_ports ports();
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  real period_ns;
  sfe_drop_bench bench;
  drop_counts counts;
  logic clk_core;
  logic pclk;

  assign ports.clk_core = clk_core;
  assign ports.pclk = pclk;

  // inputs reach the block at the falling clk_core edge, as in the locked testbench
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

  // the lockstep wrapper, with the derivative as u_current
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
    .scan_out(scan_out)
  );

  assign ports.scan_out = scan_out;

  // probe of the derivative's buffer
  wire       re_valid = dut.u_current.u_buffer.re_valid;
  wire [3:0] re_index = dut.u_current.u_buffer.re_index;
  wire       re_abort = dut.u_current.u_ingress.re_abort;
  wire [1:0] pending = dut.u_current.u_buffer.iq_pair_pending;
  wire [1:0] read_hit = dut.u_current.u_buffer.iq_read_hit;

  int        last_joined = -1;
  longint    last_joined_cycle = 0;
  longint    cycle = 0;
  int        watch_size = 0;
  int        watch_cycles = 0;
  bit        next_due = 0;
  longint    drop_end_cycle = 0;
  bit        read_due = 0;
  int        due_size = 0;

  function automatic void add(ref int table_[int], input int key);
    table_[key] = table_.exists(key) ? table_[key] + 1 : 1;
  endfunction

  // the abort comes one cycle after the rejected beat, whose RE never joins, so the dropped PRB
  // ends with the RE before it; its size is the joined REs and the rejected one
  always @(posedge clk_core) begin
    cycle++;

    if (read_due) begin
      if (read_hit[0]) add(counts.reads_next, due_size);
      read_due = 0;
    end

    // the rejected beat follows the last joined RE at once, so the pair or even RE of that RE is
    // loaded at this edge and meets a read of bank 0 in the next cycle or not
    if (dut.u_current.u_ingress.reject && dut.u_current.u_ingress.index != 4'd0 && re_valid) begin
      read_due = 1;
      due_size = re_index + 2;
    end

    if (re_abort) begin
      watch_size = last_joined + 2;
      add(counts.drops, watch_size);
      watch_cycles = 40;
      next_due = 1;
      drop_end_cycle = last_joined_cycle;
    end
    else if (watch_cycles > 0) watch_cycles--;

    for (int b = 0; b < 2; b++)
      if (pending[b] && read_hit[b]) counts.waits_behind_read++;

    if (re_valid && !re_index[0] && pending[re_index[1]]) add(counts.meets, watch_cycles > 0 ? watch_size : 0);

    if (re_valid && re_index == 4'd0 && next_due) begin
      if (!counts.closest.exists(watch_size) || cycle - drop_end_cycle < counts.closest[watch_size])
        counts.closest[watch_size] = int'(cycle - drop_end_cycle);
      next_due = 0;
    end

    if (re_valid) begin
      last_joined = re_index;
      last_joined_cycle = cycle;
    end
  end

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

  initial begin
    pclk = 0;
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
  end

  initial begin
    counts = new();
    ports.rst_core_n = 0;
    ports.presetn = 0;
    #(0.1);
    bench = new(ports, period_ns);
    bench.counts = counts;
    bench.start();
    bench.run();
    $finish;
  end

  initial begin
    #(400_000.0);
    $display("ERROR watchdog: the run did not finish in 400 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

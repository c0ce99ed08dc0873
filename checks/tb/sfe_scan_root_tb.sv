`timescale 1ns/1ps

module sfe_scan_root_tb;

  logic         clk_core = 0;
  logic         rst_core_n = 0;
  logic         pclk = 0;
  logic         presetn = 0;
  logic         scan_clk = 0;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          eq_iq_tready;
  wire          eq_sym_tready;
  wire          eq_gn_tready;
  wire          llr_clk;
  wire          llr_tready;
  wire          mac_clk;
  wire [255:0]  mac_tdata;
  wire          mac_tvalid;
  wire          mac_tlast;
  wire [0:0]    mac_tuser;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  real period_ns = 1.0;
  bit  core_running = 0;
  int  errors = 0;

  patna_sfe dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .eq_iq_tdata('0),
    .eq_iq_tvalid(1'b0),
    .eq_iq_tlast(1'b0),
    .eq_iq_tuser('0),
    .eq_iq_tready(eq_iq_tready),
    .eq_sym_tdata('0),
    .eq_sym_tvalid(1'b0),
    .eq_sym_tlast(1'b0),
    .eq_sym_tuser('0),
    .eq_sym_tready(eq_sym_tready),
    .eq_gn_tdata('0),
    .eq_gn_tvalid(1'b0),
    .eq_gn_tlast(1'b0),
    .eq_gn_tuser('0),
    .eq_gn_tready(eq_gn_tready),
    .llr_clk(llr_clk),
    .llr_tdata('0),
    .llr_tvalid(1'b0),
    .llr_tlast(1'b0),
    .llr_tuser('0),
    .llr_tready(llr_tready),
    .mac_clk(mac_clk),
    .mac_tdata(mac_tdata),
    .mac_tvalid(mac_tvalid),
    .mac_tlast(mac_tlast),
    .mac_tuser(mac_tuser),
    .mac_tready(1'b1),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic real plusarg_period();
    string text;
    if ($value$plusargs("period_ns=%s", text)) return text.atoreal();
    return 1.0;
  endfunction

  always begin
    #(period_ns / 2.0);
    if (core_running) clk_core = ~clk_core;
  end

  always #5.0 pclk = ~pclk;

  // forwarded clock edges while scan_mode is high
  int mac_edges = 0;
  int llr_edges = 0;

  always @(posedge mac_clk) if (scan_mode) mac_edges++;
  always @(posedge llr_clk) if (scan_mode) llr_edges++;

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic stop_core();
    @(negedge clk_core);
    core_running = 0;
    #(2.0 * period_ns);
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR %s", message);
    end
  endtask

  initial begin
    period_ns = plusarg_period();
    core_running = 1;

    // functional start
    #(60.0);
    presetn = 1;
    #(3.3);
    rst_core_n = 1;
    core_cycles(200);
    check(eq_iq_tready === 1'b1, "eq_iq_tready low 200 cycles after the reset");

    // scan_mode rises with the clocks stopped; clk_core then runs while scan_clk stays low, and
    // the root mux must give the core no edge
    stop_core();
    scan_mode = 1;
    #(2.0 * period_ns);
    core_running = 1;
    core_cycles(64);
    check(mac_edges == 0, $sformatf("%0d mac_clk edges from clk_core while scan_mode is high", mac_edges));
    check(llr_edges == 0, $sformatf("%0d llr_clk edges from clk_core while scan_mode is high", llr_edges));

    // scan_clk alone clocks the core in scan mode
    stop_core();
    repeat (8) begin
      #(5.0) scan_clk = 1;
      #(5.0) scan_clk = 0;
    end
    check(mac_edges == 8, $sformatf("%0d mac_clk edges from 8 scan_clk pulses", mac_edges));

    // back to functional operation through a core reset
    scan_mode = 0;
    #(2.0 * period_ns);
    rst_core_n = 0;
    core_running = 1;
    core_cycles(16);
    rst_core_n = 1;
    core_cycles(200);
    check(eq_iq_tready === 1'b1, "eq_iq_tready low 200 cycles after the reset that ends scan mode");

    $display("summary [scan_root]: %0d mac_clk and %0d llr_clk edges in scan mode, %0d errors", mac_edges, llr_edges, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(20_000.0);
    $display("ERROR watchdog: the run did not finish in 20 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

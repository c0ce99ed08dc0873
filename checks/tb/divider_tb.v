`timescale 1ns/1ps

// the divided clocks are observed at the output pins of their clock gates, which keep their instance
// names in the netlist, and the core clock at the output of the root scan mux
`ifdef GATES
`define CORE_ROOT dut.\u_clocks.u_core_mux.u_mux .Y
`define DIV2_GATE dut.\u_clocks.u_div2_gate.u_icg .GCLK
`define DIV4_GATE dut.\u_clocks.u_div4_gate.u_icg .GCLK
`else
`define CORE_ROOT dut.u_clocks.u_core_mux.u_mux.Y
`define DIV2_GATE dut.u_clocks.u_div2_gate.u_icg.GCLK
`define DIV4_GATE dut.u_clocks.u_div4_gate.u_icg.GCLK
`endif

module divider_tb;

    reg clk_core = 1'b0;
    reg pclk = 1'b0;
    reg rst_core_n = 1'b0;
    reg presetn = 1'b0;

    wire         llr_clk;
    wire         mac_clk;
    wire [255:0] mac_tdata;
    wire [31:0]  apb_prdata;
    wire [15:0]  scan_out;
    wire         eq_iq_tready;
    wire         eq_sym_tready;
    wire         eq_gn_tready;
    wire         llr_tready;
    wire         mac_tvalid;
    wire         mac_tlast;
    wire         mac_tuser;
    wire         apb_pready;
    wire         apb_pslverr;

    patna_sfe dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .eq_iq_tdata   (128'd0),
        .eq_iq_tvalid  (1'b0),
        .eq_iq_tlast   (1'b0),
        .eq_iq_tuser   (30'd0),
        .eq_iq_tready  (eq_iq_tready),
        .eq_sym_tdata  (64'd0),
        .eq_sym_tvalid (1'b0),
        .eq_sym_tlast  (1'b0),
        .eq_sym_tuser  (30'd0),
        .eq_sym_tready (eq_sym_tready),
        .eq_gn_tdata   (64'd0),
        .eq_gn_tvalid  (1'b0),
        .eq_gn_tlast   (1'b0),
        .eq_gn_tuser   (30'd0),
        .eq_gn_tready  (eq_gn_tready),
        .llr_clk       (llr_clk),
        .llr_tdata     (512'd0),
        .llr_tvalid    (1'b0),
        .llr_tlast     (1'b0),
        .llr_tuser     (30'd0),
        .llr_tready    (llr_tready),
        .mac_clk       (mac_clk),
        .mac_tdata     (mac_tdata),
        .mac_tvalid    (mac_tvalid),
        .mac_tlast     (mac_tlast),
        .mac_tuser     (mac_tuser),
        .mac_tready    (1'b1),
        .pclk          (pclk),
        .presetn       (presetn),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .scan_clk      (1'b0),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    always #0.5 clk_core = ~clk_core;

    initial begin
        #3.7;
        forever #5 pclk = ~pclk;
    end

    wire core_root = `CORE_ROOT;
    wire clk_div2 = `DIV2_GATE;
    wire clk_div4 = `DIV4_GATE;

    // last rising edge of each clock
    realtime core_rise = -1.0;
    realtime div2_rise = -1.0;
    realtime div4_rise = -1.0;
    realtime mac_rise = -1.0;
    realtime llr_rise = -1.0;

    always @(posedge core_root) core_rise = $realtime;
    always @(posedge clk_div2) div2_rise = $realtime;
    always @(posedge clk_div4) div4_rise = $realtime;
    always @(posedge mac_clk) mac_rise = $realtime;
    always @(posedge llr_clk) llr_rise = $realtime;

    // every check is made 10 ps behind the edge, when all edges of that instant have been seen
    reg     watching = 1'b0;
    integer div4_edges = 0;
    integer div2_edges = 0;
    integer misaligned = 0;
    integer short_high = 0;
    integer unknown = 0;

    // each failing edge counts once, and the first few are listed
    task miss;
        input [8*16-1:0] clock;
        input [8*48-1:0] without;
        begin
            misaligned = misaligned + 1;
            if (misaligned <= 10) begin
                $display("CHECK misaligned %0s edge at %0.3f ns, without%0s", clock, $realtime, without);
            end
        end
    endtask

    reg [8*48-1:0] absent;

    always @(posedge clk_div4) begin
        #0.01;
        if (watching) begin
            div4_edges = div4_edges + 1;
            absent = "";
            if (div2_rise != div4_rise) absent = {absent, " clk_div2"};
            if (core_rise != div4_rise) absent = {absent, " clk_core"};
            if (llr_rise != div4_rise) absent = {absent, " llr_clk"};
            if (mac_rise != div4_rise) absent = {absent, " mac_clk"};
            if (absent != "") miss("clk_div4", absent);
        end
    end

    always @(posedge llr_clk) begin
        #0.01;
        if (watching && div4_rise != llr_rise) miss("llr_clk", " clk_div4");
    end

    always @(posedge clk_div2) begin
        #0.01;
        if (watching) begin
            div2_edges = div2_edges + 1;
            absent = "";
            if (core_rise != div2_rise) absent = {absent, " clk_core"};
            if (mac_rise != div2_rise) absent = {absent, " mac_clk"};
            if (absent != "") miss("clk_div2", absent);
        end
    end

    always @(posedge mac_clk) begin
        #0.01;
        if (watching && div2_rise != mac_rise) miss("mac_clk", " clk_div2");
    end

    // a divided clock is high for at least one core half period
    always @(negedge clk_div2) begin
        if (watching && $realtime - div2_rise < 0.499) short_high = short_high + 1;
    end

    always @(negedge clk_div4) begin
        if (watching && $realtime - div4_rise < 0.499) short_high = short_high + 1;
    end

    always @(clk_div2 or clk_div4 or mac_clk or llr_clk) begin
        if (watching && (^{clk_div2, clk_div4, mac_clk, llr_clk}) === 1'bx) unknown = unknown + 1;
    end

    // two resets of the minimum length: the first from power-up, the second while running
    integer wait_cycles;

    task reset_and_wait;
        begin
            rst_core_n = 1'b0;
            repeat (4) @(posedge clk_core);
            #0.1;
            rst_core_n = 1'b1;
            wait_cycles = 0;
            while (eq_iq_tready === 1'b1 && wait_cycles < 20) begin
                @(posedge clk_core);
                wait_cycles = wait_cycles + 1;
            end
            while (eq_iq_tready !== 1'b1 && wait_cycles < 1000) begin
                @(posedge clk_core);
                wait_cycles = wait_cycles + 1;
            end
            if (eq_iq_tready !== 1'b1) begin
                $display("CHECK core reset sequence not complete after %0d cycles", wait_cycles);
                $display("CHECK end failed");
                $finish;
            end
        end
    endtask

    initial begin
        #40;
        presetn = 1'b1;
    end

    // the second reset is watched through, since its park and release phases restart the divider
    initial begin
        reset_and_wait;
        watching = 1'b1;
        repeat (400) @(posedge clk_core);
        #0.3;
        reset_and_wait;
        repeat (400) @(posedge clk_core);
        #0.3;
        watching = 1'b0;
        $display("CHECK clk_div4 %0d clk_div2 %0d misaligned %0d short %0d unknown %0d",
                 div4_edges, div2_edges, misaligned, short_high, unknown);
        $display("CHECK end");
        $finish;
    end

endmodule

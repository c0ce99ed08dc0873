`timescale 1ns/1ps

module reset_x_tb;

    localparam PRBS = 2;
    localparam BEATS = 12 * PRBS;

    reg          clk_core = 1'b0;
    reg          pclk = 1'b0;
    reg          rst_core_n = 1'b0;
    reg          presetn = 1'b0;

    reg  [127:0] eq_iq_tdata = 128'd0;
    reg          eq_iq_tvalid = 1'b0;
    reg          eq_iq_tlast = 1'b0;
    reg  [29:0]  eq_iq_tuser = 30'd0;
    wire         eq_iq_tready;
    reg  [63:0]  eq_sym_tdata = 64'd0;
    reg          eq_sym_tvalid = 1'b0;
    reg          eq_sym_tlast = 1'b0;
    reg  [29:0]  eq_sym_tuser = 30'd0;
    wire         eq_sym_tready;
    reg  [63:0]  eq_gn_tdata = 64'd0;
    reg          eq_gn_tvalid = 1'b0;
    reg          eq_gn_tlast = 1'b0;
    reg  [29:0]  eq_gn_tuser = 30'd0;
    wire         eq_gn_tready;

    wire         llr_clk;
    wire         llr_tready;

    wire         mac_clk;
    wire [255:0] mac_tdata;
    wire         mac_tvalid;
    wire         mac_tlast;
    wire         mac_tuser;

    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [11:0]  apb_paddr = 12'd0;
    reg  [31:0]  apb_pwdata = 32'd0;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    wire [15:0]  scan_out;

    patna_sfe dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .eq_iq_tdata   (eq_iq_tdata),
        .eq_iq_tvalid  (eq_iq_tvalid),
        .eq_iq_tlast   (eq_iq_tlast),
        .eq_iq_tuser   (eq_iq_tuser),
        .eq_iq_tready  (eq_iq_tready),
        .eq_sym_tdata  (eq_sym_tdata),
        .eq_sym_tvalid (eq_sym_tvalid),
        .eq_sym_tlast  (eq_sym_tlast),
        .eq_sym_tuser  (eq_sym_tuser),
        .eq_sym_tready (eq_sym_tready),
        .eq_gn_tdata   (eq_gn_tdata),
        .eq_gn_tvalid  (eq_gn_tvalid),
        .eq_gn_tlast   (eq_gn_tlast),
        .eq_gn_tuser   (eq_gn_tuser),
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
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .scan_clk      (1'b0),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // clocks, pclk with an unrelated phase
    always #0.5 clk_core = ~clk_core;

    initial begin
        #3.7;
        forever #5 pclk = ~pclk;
    end

    // control outputs, one bit each, and the data buses while they matter
    localparam SIGNALS = 29;

    wire [SIGNALS-1:0] level;
    reg  [8*16-1:0]    signal_name [0:SIGNALS-1];
    integer            unknown_samples [0:SIGNALS-1];
    real               first_unknown [0:SIGNALS-1];
    integer            index;

    assign level[15:0] = scan_out;
    assign level[16] = mac_clk;
    assign level[17] = llr_clk;
    assign level[18] = apb_pslverr;
    assign level[19] = apb_pready;
    assign level[20] = mac_tuser;
    assign level[21] = mac_tlast;
    assign level[22] = mac_tvalid;
    assign level[23] = llr_tready;
    assign level[24] = eq_gn_tready;
    assign level[25] = eq_sym_tready;
    assign level[26] = eq_iq_tready;
    assign level[27] = mac_tvalid === 1'b1 ? ^mac_tdata : 1'b0;
    assign level[28] = apb_pready === 1'b1 ? ^apb_prdata : 1'b0;

    initial begin
        for (index = 0; index < 16; index = index + 1) begin
            $sformat(signal_name[index], "scan_out[%0d]", index);
        end
        signal_name[16] = "mac_clk";
        signal_name[17] = "llr_clk";
        signal_name[18] = "apb_pslverr";
        signal_name[19] = "apb_pready";
        signal_name[20] = "mac_tuser";
        signal_name[21] = "mac_tlast";
        signal_name[22] = "mac_tvalid";
        signal_name[23] = "llr_tready";
        signal_name[24] = "eq_gn_tready";
        signal_name[25] = "eq_sym_tready";
        signal_name[26] = "eq_iq_tready";
        signal_name[27] = "mac_tdata";
        signal_name[28] = "apb_prdata";
        for (index = 0; index < SIGNALS; index = index + 1) begin
            unknown_samples[index] = 0;
        end
    end

    // watch from the end of both reset sequences on
    reg     watching = 1'b0;
    integer samples = 0;
    integer unknown = 0;
    integer mac_words = 0;
    integer apb_reads = 0;

    task note_unknown;
        input integer signal;
        begin
            if (unknown_samples[signal] == 0) begin
                first_unknown[signal] = $realtime;
            end
            unknown_samples[signal] = unknown_samples[signal] + 1;
            unknown = unknown + 1;
        end
    endtask

    always #0.1 begin
        if (watching) begin
            samples = samples + 1;
            for (index = 0; index < SIGNALS; index = index + 1) begin
                if (level[index] !== 1'b0 && level[index] !== 1'b1) begin
                    note_unknown(index);
                end
            end
        end
    end

    // mac words are counted mid-period, away from the edges that move them
    always @(negedge mac_clk) begin
        if (watching && mac_tvalid === 1'b1) begin
            mac_words = mac_words + 1;
        end
    end

    // equalizer streams
    integer iq_beat = 0;
    integer sym_beat = 0;
    integer gn_beat = 0;
    reg     iq_take = 1'b0;
    reg     sym_take = 1'b0;
    reg     gn_take = 1'b0;
    reg     traffic = 1'b0;

    reg [127:0] iq_data [0:BEATS-1];
    reg [63:0]  sym_data [0:BEATS-1];
    integer     beat;

    initial begin
        for (beat = 0; beat < BEATS; beat = beat + 1) begin
            iq_data[beat] = {$random, $random, $random, $random};
            sym_data[beat] = {$random, $random};
        end
    end

    // user 0, carrier 0, symbol 0, prb and sequence number equal
    function [29:0] prb_tag;
        input integer prb;
        begin
            prb_tag = {prb[7:0], 6'd0, prb[8:0], 4'd0, 3'd0};
        end
    endfunction

    always @(negedge clk_core) begin
        iq_take <= eq_iq_tvalid & eq_iq_tready;
        sym_take <= eq_sym_tvalid & eq_sym_tready;
        gn_take <= eq_gn_tvalid & eq_gn_tready;
    end

    always @(posedge clk_core) begin
        if (iq_take) iq_beat <= iq_beat + 1;
        if (sym_take) sym_beat <= sym_beat + 1;
        if (gn_take) gn_beat <= gn_beat + 1;
    end

    // equal gain and noise give an sinr of zero, below the low threshold, so every prb is sent as iq
    always @(*) begin
        eq_iq_tvalid = traffic && iq_beat < BEATS;
        eq_iq_tdata = iq_data[iq_beat % BEATS];
        eq_iq_tlast = iq_beat % 12 == 11;
        eq_iq_tuser = prb_tag(iq_beat / 12);
        eq_sym_tvalid = traffic && sym_beat < BEATS;
        eq_sym_tdata = sym_data[sym_beat % BEATS];
        eq_sym_tlast = sym_beat % 12 == 11;
        eq_sym_tuser = prb_tag(sym_beat / 12);
        eq_gn_tvalid = traffic && gn_beat < BEATS;
        eq_gn_tdata = {32'h0000_1000, 32'h0000_1000};
        eq_gn_tlast = gn_beat % 12 == 11;
        eq_gn_tuser = prb_tag(gn_beat / 12);
    end

    // apb
    task apb_access;
        input        write;
        input [11:0] address;
        input [31:0] data;
        integer      waited;
        begin
            @(posedge pclk);
            #1;
            apb_psel = 1'b1;
            apb_pwrite = write;
            apb_paddr = address;
            apb_pwdata = data;
            @(posedge pclk);
            #1;
            apb_penable = 1'b1;
            waited = 0;
            @(negedge pclk);
            while (apb_pready !== 1'b1 && waited < 100) begin
                @(negedge pclk);
                waited = waited + 1;
            end
            if (apb_pready !== 1'b1) begin
                $display("CHECK apb access to %h never completed", address);
                $display("CHECK end failed");
                $finish;
            end
            if (!write) begin
                apb_reads = apb_reads + 1;
            end
            @(posedge pclk);
            #1;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end
    endtask

    // reset pulses of the minimum length: 20 core cycles for the power-up pulse,
    // which must bring the sequencer out of its unknown state, and 4 pclk cycles
    integer core_wait;
    integer core_ready_cycle;

    initial begin
        #20;
        rst_core_n = 1'b1;
    end

    initial begin
        #40;
        presetn = 1'b1;
    end

    // a tready that starts high must first fall, or the sequence has not been seen
    initial begin
        core_wait = 0;
        @(posedge rst_core_n);
        while (eq_iq_tready === 1'b1 && core_wait < 20) begin
            @(posedge clk_core);
            core_wait = core_wait + 1;
        end
        while (eq_iq_tready !== 1'b1 && core_wait < 1000) begin
            @(posedge clk_core);
            core_wait = core_wait + 1;
        end
        if (eq_iq_tready !== 1'b1) begin
            $display("CHECK core reset sequence not complete after %0d cycles", core_wait);
            $display("CHECK end failed");
            $finish;
        end
        core_ready_cycle = core_wait;
        repeat (8) @(posedge pclk);
        #0.05;
        watching = 1'b1;
        $display("CHECK run after %0d core cycles", core_ready_cycle);

        // quiet ports first, then registers, then two iq packets
        repeat (200) @(posedge clk_core);
        apb_access(1'b0, 12'h000, 32'd0);
        apb_access(1'b0, 12'h004, 32'd0);
        apb_access(1'b0, 12'h008, 32'd0);
        apb_access(1'b1, 12'h010, {2'd0, 14'd100, 10'd0, 6'd0});
        repeat (20) @(posedge pclk);
        #0.1;
        traffic = 1'b1;
        core_wait = 0;
        while (mac_words < 5 * PRBS && core_wait < 2000) begin
            @(posedge clk_core);
            core_wait = core_wait + 1;
        end
        repeat (50) @(posedge clk_core);
        apb_access(1'b0, 12'h020, 32'd0);
        apb_access(1'b0, 12'h100, 32'd0);
        repeat (50) @(posedge clk_core);

        for (index = 0; index < SIGNALS; index = index + 1) begin
            if (unknown_samples[index] != 0) begin
                $display("CHECK unknown %0s in %0d samples from %0.1f ns", signal_name[index], unknown_samples[index],
                         first_unknown[index]);
            end
        end
        $display("CHECK samples %0d unknown %0d mac_words %0d apb_reads %0d", samples, unknown, mac_words, apb_reads);
        $display("CHECK end");
        $finish;
    end

endmodule

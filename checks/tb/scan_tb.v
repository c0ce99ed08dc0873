`timescale 1ns/1ps

module scan_tb;

    reg  [15:0]  scan_in = 16'd0;
    reg          scan_clk = 1'b0;
    wire [15:0]  scan_out;

    wire         llr_clk;
    wire         mac_clk;
    wire [255:0] mac_tdata;
    wire [31:0]  apb_prdata;
    wire         eq_iq_tready;
    wire         eq_sym_tready;
    wire         eq_gn_tready;
    wire         llr_tready;
    wire         mac_tvalid;
    wire         mac_tlast;
    wire         mac_tuser;
    wire         apb_pready;
    wire         apb_pslverr;

    // shift mode: functional clocks held low, resets inactive
    patna_sfe dut (
        .clk_core      (1'b0),
        .rst_core_n    (1'b1),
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
        .mac_tready    (1'b0),
        .pclk          (1'b0),
        .presetn       (1'b1),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .scan_clk      (scan_clk),
        .scan_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // scan_out is read and scan_in moved at the falling edge, half a period from the shifting edge
    integer cycles;
    integer cycle;
    reg [31:0] pattern = 32'h1234_5678;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 1200;
        end
        #5;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            pattern = pattern ^ (pattern << 13);
            pattern = pattern ^ (pattern >> 17);
            pattern = pattern ^ (pattern << 5);
            scan_in = pattern[31:16] ^ pattern[15:0];
            $display("CHECK shift %0d %b %b", cycle, scan_in, scan_out);
            #5 scan_clk = 1'b1;
            #5 scan_clk = 1'b0;
        end
        $display("CHECK end");
        $finish;
    end

endmodule

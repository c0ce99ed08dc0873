`ifndef SFE_LANES
`define SFE_LANES 4
`endif

module patna_sfe #(
    parameter LANES = `SFE_LANES
) (
    input  wire         clk_core,
    input  wire         rst_core_n,

    input  wire [127:0] eq_iq_tdata,
    input  wire         eq_iq_tvalid,
    input  wire         eq_iq_tlast,
    input  wire [29:0]  eq_iq_tuser,
    output wire         eq_iq_tready,

    input  wire [63:0]  eq_sym_tdata,
    input  wire         eq_sym_tvalid,
    input  wire         eq_sym_tlast,
    input  wire [29:0]  eq_sym_tuser,
    output wire         eq_sym_tready,

    input  wire [63:0]  eq_gn_tdata,
    input  wire         eq_gn_tvalid,
    input  wire         eq_gn_tlast,
    input  wire [29:0]  eq_gn_tuser,
    output wire         eq_gn_tready,

    output wire         llr_clk,
    input  wire [511:0] llr_tdata,
    input  wire         llr_tvalid,
    input  wire         llr_tlast,
    input  wire [29:0]  llr_tuser,
    output wire         llr_tready,

    output wire         mac_clk,
    output wire [255:0] mac_tdata,
    output wire         mac_tvalid,
    output wire         mac_tlast,
    output wire [0:0]   mac_tuser,
    input  wire         mac_tready,

    input  wire         pclk,
    input  wire         presetn,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         scan_clk,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // outputs of the release
    wire         release_eq_iq_tready;
    wire         release_eq_sym_tready;
    wire         release_eq_gn_tready;
    wire         release_llr_clk;
    wire         release_llr_tready;
    wire         release_mac_clk;
    wire [255:0] release_mac_tdata;
    wire         release_mac_tvalid;
    wire         release_mac_tlast;
    wire [0:0]   release_mac_tuser;
    wire [31:0]  release_apb_prdata;
    wire         release_apb_pready;
    wire         release_apb_pslverr;
    wire [15:0]  release_scan_out;

    // the design under test drives the testbench
    current_patna_sfe #(
        .LANES (LANES)
    ) u_current (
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
        .llr_tdata     (llr_tdata),
        .llr_tvalid    (llr_tvalid),
        .llr_tlast     (llr_tlast),
        .llr_tuser     (llr_tuser),
        .llr_tready    (llr_tready),
        .mac_clk       (mac_clk),
        .mac_tdata     (mac_tdata),
        .mac_tvalid    (mac_tvalid),
        .mac_tlast     (mac_tlast),
        .mac_tuser     (mac_tuser),
        .mac_tready    (mac_tready),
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
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    release_patna_sfe #(
        .LANES (LANES)
    ) u_release (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .eq_iq_tdata   (eq_iq_tdata),
        .eq_iq_tvalid  (eq_iq_tvalid),
        .eq_iq_tlast   (eq_iq_tlast),
        .eq_iq_tuser   (eq_iq_tuser),
        .eq_iq_tready  (release_eq_iq_tready),
        .eq_sym_tdata  (eq_sym_tdata),
        .eq_sym_tvalid (eq_sym_tvalid),
        .eq_sym_tlast  (eq_sym_tlast),
        .eq_sym_tuser  (eq_sym_tuser),
        .eq_sym_tready (release_eq_sym_tready),
        .eq_gn_tdata   (eq_gn_tdata),
        .eq_gn_tvalid  (eq_gn_tvalid),
        .eq_gn_tlast   (eq_gn_tlast),
        .eq_gn_tuser   (eq_gn_tuser),
        .eq_gn_tready  (release_eq_gn_tready),
        .llr_clk       (release_llr_clk),
        .llr_tdata     (llr_tdata),
        .llr_tvalid    (llr_tvalid),
        .llr_tlast     (llr_tlast),
        .llr_tuser     (llr_tuser),
        .llr_tready    (release_llr_tready),
        .mac_clk       (release_mac_clk),
        .mac_tdata     (release_mac_tdata),
        .mac_tvalid    (release_mac_tvalid),
        .mac_tlast     (release_mac_tlast),
        .mac_tuser     (release_mac_tuser),
        .mac_tready    (mac_tready),
        .pclk          (pclk),
        .presetn       (presetn),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (release_apb_prdata),
        .apb_pready    (release_apb_pready),
        .apb_pslverr   (release_apb_pslverr),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (release_scan_out)
    );

    // start of the comparison
    logic armed = 1'b0;
    logic reset_seen = 1'b0;
    int   start_state = 0;

    // a random start state is drawn apart for each design, so such a run is compared from the end
    // of the first reset sequence, when the release raises eq_iq_tready, and every other run from
    // its first edge
    initial begin
        void'($value$plusargs("verilator+rand+reset+%d", start_state));
        if (start_state != 2) begin
            armed = 1'b1;
            $display("LOCKSTEP comparing every output with the release from %0t ps", $time);
        end
    end

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            reset_seen <= 1'b1;
        end

        if (!armed && reset_seen && rst_core_n && release_eq_iq_tready) begin
            armed = 1'b1;
            $display("LOCKSTEP comparing every output with the release from %0t ps, after the first reset", $time);
        end
    end

    // clk_core cycles, cycle n starting at the nth rising edge; a process woken by a rising edge
    // still reads the count before that edge
    int core_cycles = 0;

    always @(posedge clk_core) begin
        core_cycles <= core_cycles + 1;
    end

    function automatic int cycle_at(input string edge_name);
        return edge_name == "clk_core falling" || edge_name == "pclk rising" ? core_cycles : core_cycles + 1;
    endfunction

    // grants that the release's register file loads at the edge into stage 5 of its decision unit,
    // the edge at which a match registered in stage 4 must already see them
    always @(posedge clk_core) begin
        if (u_release.u_decision.stage[4] && u_release.u_regs.grant_write) begin
            $display("LOCKSTEP grant loaded at the edge into stage 5 at %0t ps, clk_core cycle %0d, grant user %0d, %s",
                     $time, core_cycles + 1, u_release.u_regs.access_wdata[5:0],
                     u_release.u_regs.access_wdata[5:0] == u_release.u_decision.tag[21:16] ? "the PRB's own user" : "another user");
        end
    end

    // comparison
    task automatic compare(input string name, input logic [255:0] current_value,
                           input logic [255:0] release_value, input string edge_name);
        if (armed && current_value !== release_value) begin
            $error("LOCKSTEP MISMATCH %s at the %s edge at %0t ps, clk_core cycle %0d: %0h in this design, %0h in the release",
                   name, edge_name, $time, cycle_at(edge_name), current_value, release_value);
        end
    endtask

    task automatic compare_core(input string edge_name);
        compare("eq_iq_tready", 256'(eq_iq_tready), 256'(release_eq_iq_tready), edge_name);
        compare("eq_sym_tready", 256'(eq_sym_tready), 256'(release_eq_sym_tready), edge_name);
        compare("eq_gn_tready", 256'(eq_gn_tready), 256'(release_eq_gn_tready), edge_name);
        compare("scan_out", 256'(scan_out), 256'(release_scan_out), edge_name);
    endtask

    task automatic compare_llr(input string edge_name);
        compare("llr_clk", 256'(llr_clk), 256'(release_llr_clk), edge_name);
        compare("llr_tready", 256'(llr_tready), 256'(release_llr_tready), edge_name);
    endtask

    task automatic compare_mac(input string edge_name);
        compare("mac_clk", 256'(mac_clk), 256'(release_mac_clk), edge_name);
        compare("mac_tdata", mac_tdata, release_mac_tdata, edge_name);
        compare("mac_tvalid", 256'(mac_tvalid), 256'(release_mac_tvalid), edge_name);
        compare("mac_tlast", 256'(mac_tlast), 256'(release_mac_tlast), edge_name);
        compare("mac_tuser", 256'(mac_tuser), 256'(release_mac_tuser), edge_name);
    endtask

    task automatic compare_apb(input string edge_name);
        compare("apb_prdata", 256'(apb_prdata), 256'(release_apb_prdata), edge_name);
        compare("apb_pready", 256'(apb_pready), 256'(release_apb_pready), edge_name);
        compare("apb_pslverr", 256'(apb_pslverr), 256'(release_apb_pslverr), edge_name);
    endtask

    // the decision unit's outputs to the other units: its strobes at every edge, and its data while
    // their strobe is high, since the data registers hold their random start until first loaded.
    // A grant merged later than in the release reaches a port only if the testbench reads the
    // grant register or queues a grant in the cycles between, so grant_done is compared here too.
    task automatic compare_decision(input string edge_name);
        compare("u_decision.grant_done", 256'(u_current.u_decision.grant_done), 256'(u_release.u_decision.grant_done), edge_name);
        compare("u_decision.state_done", 256'(u_current.u_decision.state_done), 256'(u_release.u_decision.state_done), edge_name);
        compare("u_decision.clear_done", 256'(u_current.u_decision.clear_done), 256'(u_release.u_decision.clear_done), edge_name);
        compare("u_decision.dec_valid", 256'(u_current.u_decision.dec_valid), 256'(u_release.u_decision.dec_valid), edge_name);
        compare("u_decision.count_none", 256'(u_current.u_decision.count_none), 256'(u_release.u_decision.count_none), edge_name);
        compare("u_decision.count_downgraded", 256'(u_current.u_decision.count_downgraded),
                256'(u_release.u_decision.count_downgraded), edge_name);
        if (u_release.u_decision.state_done) begin
            compare("u_decision.state_data", 256'(u_current.u_decision.state_data), 256'(u_release.u_decision.state_data), edge_name);
        end
        if (u_release.u_decision.dec_valid) begin
            compare("u_decision.dec_slot", 256'(u_current.u_decision.dec_slot), 256'(u_release.u_decision.dec_slot), edge_name);
            compare("u_decision.dec_mode", 256'(u_current.u_decision.dec_mode), 256'(u_release.u_decision.dec_mode), edge_name);
            compare("u_decision.dec_tag", 256'(u_current.u_decision.dec_tag), 256'(u_release.u_decision.dec_tag), edge_name);
            compare("u_decision.dec_exp_iq", 256'(u_current.u_decision.dec_exp_iq), 256'(u_release.u_decision.dec_exp_iq), edge_name);
            compare("u_decision.dec_exp_sym", 256'(u_current.u_decision.dec_exp_sym), 256'(u_release.u_decision.dec_exp_sym), edge_name);
            compare("u_decision.dec_avg", 256'(u_current.u_decision.dec_avg), 256'(u_release.u_decision.dec_avg), edge_name);
            compare("u_decision.dec_sinr", 256'(u_current.u_decision.dec_sinr), 256'(u_release.u_decision.dec_sinr), edge_name);
        end
    endtask

    // every output at both clk_core edges, which the divided clocks share, and the decision unit's;
    // a process woken by clk_core reads every register output before this edge updates it
    always @(posedge clk_core) begin
        compare_core("clk_core rising");
        compare_llr("clk_core rising");
        compare_mac("clk_core rising");
        compare_apb("clk_core rising");
        compare_decision("clk_core rising");
    end

    always @(negedge clk_core) begin
        compare_core("clk_core falling");
        compare_llr("clk_core falling");
        compare_mac("clk_core falling");
        compare_apb("clk_core falling");
        compare_decision("clk_core falling");
    end

    // the outputs that each forwarded clock and pclk time, at their own edges
    always @(posedge llr_clk or posedge release_llr_clk) begin
        compare_llr("llr_clk rising");
    end

    always @(posedge mac_clk or posedge release_mac_clk) begin
        compare_mac("mac_clk rising");
    end

    always @(posedge pclk) begin
        compare_apb("pclk rising");
    end

endmodule

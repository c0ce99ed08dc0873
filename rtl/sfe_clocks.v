module sfe_clocks (
    input  wire clk_core_in,
    input  wire pclk_in,
    input  wire scan_clk,
    input  wire scan_mode,
    input  wire divider_run,
    output wire clk_core,
    output wire pclk,
    output wire clk_div2,
    output wire clk_div4,
    output wire div2_strobe,
    output wire div4_strobe,
    output wire mac_clk,
    output wire llr_clk
);

    // root scan muxes
    sfe_clock_mux u_core_mux (
        .clk_func    (clk_core_in),
        .clk_test    (scan_clk),
        .select_test (scan_mode),
        .clk_out     (clk_core)
    );

    sfe_clock_mux u_pclk_mux (
        .clk_func    (pclk_in),
        .clk_test    (scan_clk),
        .select_test (scan_mode),
        .clk_out     (pclk)
    );

    // divider state
    // a parked divider holds state 3 with its enables off, so the first
    // enable after release opens both gates together and the restart edge
    // is common to all clocks. parking only ever lengthens a period.
    reg  [1:0] divider_state;
    wire       div2_enable;
    wire       div4_enable;

    always @(posedge clk_core) begin
        if (divider_run) begin
            divider_state <= divider_state + 2'd1;
        end
        else begin
            divider_state <= 2'd3;
        end
    end

    assign div2_enable = divider_run & ~divider_state[0];
    assign div4_enable = divider_run & ~divider_state[0] & ~divider_state[1];

    assign div2_strobe = div2_enable;
    assign div4_strobe = div4_enable;

    // divided clocks
    sfe_clock_gate u_div2_gate (
        .clk         (clk_core),
        .enable      (div2_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_div2)
    );

    sfe_clock_gate u_div4_gate (
        .clk         (clk_core),
        .enable      (div4_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_div4)
    );

    // forwarded clocks
    wire mac_gated;
    wire llr_gated;

    sfe_clock_gate u_mac_gate (
        .clk         (clk_core),
        .enable      (div2_enable),
        .test_enable (scan_mode),
        .gated_clk   (mac_gated)
    );

    sfe_clock_gate u_llr_gate (
        .clk         (clk_core),
        .enable      (div4_enable),
        .test_enable (scan_mode),
        .gated_clk   (llr_gated)
    );

    sfe_clock_buffer u_mac_clk_buf (
        .clk_in  (mac_gated),
        .clk_out (mac_clk)
    );

    sfe_clock_buffer u_llr_clk_buf (
        .clk_in  (llr_gated),
        .clk_out (llr_clk)
    );

endmodule

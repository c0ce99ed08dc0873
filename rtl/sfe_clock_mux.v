module sfe_clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire select_test,
    output wire clk_out
);

    wire select_func;

    // no glitch protection, since select_test changes only with both clocks stopped
    INVx2_ASAP7_75t_R u_select_inv (
        .A (select_test),
        .Y (select_func)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk_func),
        .A2 (select_func),
        .B1 (clk_test),
        .B2 (select_test),
        .Y  (clk_out)
    );

endmodule

module sfe_tie_pair #(
    parameter VALUE = 0
) (
    output wire value
);

    wire high;
    wire low;

    // Both cells stay in the layout, side by side, so that a metal-only change can move the bit to
    // the other one. The unused output is left open.
    TIEHIx1_ASAP7_75t_R u_tie_high (
        .H (high)
    );

    TIELOx1_ASAP7_75t_R u_tie_low (
        .L (low)
    );

    assign value = VALUE ? high : low;

endmodule

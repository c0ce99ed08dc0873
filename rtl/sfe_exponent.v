module sfe_exponent (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         re_valid,
    input  wire [3:0]   re_index,
    // only the upper byte of each sample can move the exponent
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] re_iq,
    input  wire [63:0]  re_sym,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         re_end,

    output reg  [15:0]  exponent_iq,
    output reg  [7:0]   exponent_sym
);

    // magnitude bits 14:8, inverted for a negative sample
    function [6:0] magnitude;
        input [7:0] sample;
        begin
            magnitude = sample[6:0] ^ {7{sample[7]}};
        end
    endfunction

    // e = max(0, p - 8), p the number of significant bits
    function [3:0] exponent_of;
        input [6:0] bits;
        begin
            if (bits[6]) begin
                exponent_of = 4'd7;
            end
            else if (bits[5]) begin
                exponent_of = 4'd6;
            end
            else if (bits[4]) begin
                exponent_of = 4'd5;
            end
            else if (bits[3]) begin
                exponent_of = 4'd4;
            end
            else if (bits[2]) begin
                exponent_of = 4'd3;
            end
            else if (bits[1]) begin
                exponent_of = 4'd2;
            end
            else if (bits[0]) begin
                exponent_of = 4'd1;
            end
            else begin
                exponent_of = 4'd0;
            end
        end
    endfunction

    wire first = re_index == 4'd0;

    reg done;

    always @(posedge clk) begin
        if (core_reset) begin
            done <= 1'b0;
        end
        else begin
            done <= re_end;
        end
    end

    // or accumulators, the one-cycle loop
    wire [15:0] iq_exponent;
    wire [7:0]  sym_exponent;

    genvar a;
    genvar l;

    generate
        for (a = 0; a < 4; a = a + 1) begin : antenna
            reg  [6:0] bits;
            wire [6:0] sample_bits = magnitude(re_iq[32*a+15:32*a+8]) | magnitude(re_iq[32*a+31:32*a+24]);

            always @(posedge clk) begin
                if (re_valid) begin
                    bits <= (first ? 7'd0 : bits) | sample_bits;
                end
            end

            assign iq_exponent[4*a+3:4*a] = exponent_of(bits);
        end

        for (l = 0; l < 2; l = l + 1) begin : layer
            reg  [6:0] bits;
            wire [6:0] sample_bits = magnitude(re_sym[32*l+15:32*l+8]) | magnitude(re_sym[32*l+31:32*l+24]);

            always @(posedge clk) begin
                if (re_valid) begin
                    bits <= (first ? 7'd0 : bits) | sample_bits;
                end
            end

            assign sym_exponent[4*l+3:4*l] = exponent_of(bits);
        end
    endgenerate

    // leading one after the last re, held until the next prb
    wire exponent_clk;

    sfe_clock_gate u_exponent_gate (
        .clk         (clk),
        .enable      (done),
        .test_enable (scan_en),
        .gated_clk   (exponent_clk)
    );

    always @(posedge exponent_clk) begin
        exponent_iq <= iq_exponent;
        exponent_sym <= sym_exponent;
    end

endmodule

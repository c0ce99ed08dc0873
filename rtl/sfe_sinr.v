module sfe_sinr (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         re_valid,
    input  wire [3:0]   re_index,
    input  wire [63:0]  re_gn,
    input  wire         re_end,

    output reg  [10:0]  sinr_value
);

    // log of an unsigned sum: position of the leading one and the four bits below it
    function [9:0] log_value;
        input [35:0] x;
        reg   [35:0] above;
        reg   [35:0] lead;
        integer      step;
        begin
            above = x;
            for (step = 1; step < 36; step = step * 2) begin
                above = above | (above >> step);
            end
            lead = x & ~(above >> 1);
            log_value[9] = |(lead & 36'hF00000000);
            log_value[8] = |(lead & 36'h0FFFF0000);
            log_value[7] = |(lead & 36'h0FF00FF00);
            log_value[6] = |(lead & 36'h0F0F0F0F0);
            log_value[5] = |(lead & 36'hCCCCCCCCC);
            log_value[4] = |(lead & 36'hAAAAAAAAA);
            log_value[3] = |((lead >> 1) & x);
            log_value[2] = |((lead >> 2) & x);
            log_value[1] = |((lead >> 3) & x);
            log_value[0] = |((lead >> 4) & x);
        end
    endfunction

    // sums over the 12 REs
    reg  [35:0] gain_sum;
    reg  [35:0] noise_sum;
    wire        first = re_index == 4'd0;

    always @(posedge clk) begin
        if (re_valid) begin
            gain_sum <= (first ? 36'd0 : gain_sum) + {4'd0, re_gn[31:0]};
            noise_sum <= (first ? 36'd0 : noise_sum) + {4'd0, re_gn[63:32]};
        end
    end

    // stage flags
    reg sum_done;
    reg log_done;

    always @(posedge clk) begin
        if (core_reset) begin
            sum_done <= 1'b0;
            log_done <= 1'b0;
        end
        else begin
            sum_done <= re_end;
            log_done <= sum_done;
        end
    end

    // log of each sum
    reg [9:0] gain_log;
    reg [9:0] noise_log;
    wire      log_clk;

    sfe_clock_gate u_log_gate (
        .clk         (clk),
        .enable      (sum_done),
        .test_enable (scan_en),
        .gated_clk   (log_clk)
    );

    always @(posedge log_clk) begin
        gain_log <= log_value(gain_sum);
        noise_log <= log_value(noise_sum);
    end

    // sinr, held until the next prb
    wire sinr_clk;

    sfe_clock_gate u_sinr_gate (
        .clk         (clk),
        .enable      (log_done),
        .test_enable (scan_en),
        .gated_clk   (sinr_clk)
    );

    always @(posedge sinr_clk) begin
        sinr_value <= {1'b0, gain_log} - {1'b0, noise_log};
    end

endmodule

module sfe_compressor_lane (
    input  wire        clk,
    input  wire [31:0] sample,
    input  wire [3:0]  exponent,
    output wire [17:0] item
);

    // (s + 2^(e-1)) >>> e is formed as ((2s >>> e) + 1) >>> 1
    wire signed [16:0] double_i = {sample[15:0], 1'b0};
    wire signed [16:0] double_q = {sample[31:16], 1'b0};

    reg signed [16:0] shifted_i;
    reg signed [16:0] shifted_q;
    reg               round;

    always @(posedge clk) begin
        shifted_i <= double_i >>> exponent;
        shifted_q <= double_q >>> exponent;
        round <= exponent != 4'd0;
    end

    wire [15:0] wide_i = shifted_i[16:1] + {15'd0, round & shifted_i[0]};
    wire [15:0] wide_q = shifted_q[16:1] + {15'd0, round & shifted_q[0]};

    // saturation to 9 bits
    wire fits_i = wide_i[15:8] == {8{wide_i[8]}};
    wire fits_q = wide_q[15:8] == {8{wide_q[8]}};
    wire [8:0] mantissa_i = fits_i ? wide_i[8:0] : {wide_i[15], {8{~wide_i[15]}}};
    wire [8:0] mantissa_q = fits_q ? wide_q[8:0] : {wide_q[15], {8{~wide_q[15]}}};

    assign item = {mantissa_q, mantissa_i};

endmodule

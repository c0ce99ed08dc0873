module sfe_sync (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    reg meta;
    reg stable;

    always @(posedge clk) begin
        meta <= data_in;
        stable <= meta;
    end

    assign data_out = stable;

endmodule

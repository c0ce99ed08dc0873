`timescale 1ns/1ps

module fakeram7_256x256 (
    input  wire          clk,
    input  wire          ce_in,
    input  wire          we_in,
    input  wire [7:0]    addr_in,
    input  wire [255:0]  wd_in,
    output reg  [255:0]  rd_out
);

    reg [255:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
            rd_out <= {256{1'bx}};
        end
        else if (ce_in) begin
            rd_out <= mem[addr_in];
        end
        else begin
            rd_out <= {256{1'bx}};
        end
    end

    // accesses
    longint reads = 0;
    longint writes = 0;

    always @(posedge clk) begin
        if (ce_in && we_in) writes++;
        else if (ce_in) reads++;
    end

    final $display("sram %m reads %0d writes %0d", reads, writes);

endmodule

module fakeram_256x128 (
    input  wire          clk,
    input  wire          ce_in,
    input  wire          we_in,
    input  wire [7:0]    addr_in,
    input  wire [127:0]  wd_in,
    output reg  [127:0]  rd_out
);

    reg [127:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
            rd_out <= {128{1'bx}};
        end
        else if (ce_in) begin
            rd_out <= mem[addr_in];
        end
        else begin
            rd_out <= {128{1'bx}};
        end
    end

    // accesses
    longint reads = 0;
    longint writes = 0;

    always @(posedge clk) begin
        if (ce_in && we_in) writes++;
        else if (ce_in) reads++;
    end

    final $display("sram %m reads %0d writes %0d", reads, writes);

endmodule

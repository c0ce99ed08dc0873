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

    // chip-enable edges in the window
    real    from_ns;
    real    to_ns;
    longint edges = 0;
    longint enabled = 0;

    initial begin
        from_ns = measure_window::plusarg_ns("window_from_ns");
        to_ns = measure_window::plusarg_ns("window_to_ns");
    end

    always @(posedge clk) begin
        if (measure_window::in_window($realtime, from_ns, to_ns)) begin
            edges++;
            if (ce_in) enabled++;
        end
    end

    final $display("sram %m enabled %0d edges %0d", enabled, edges);

endmodule

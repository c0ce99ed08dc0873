`timescale 1ns/1ps

module sfe_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    ICGx2_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

    // edges of clk in the window, with the enable that the cell latched, and edges passed
    real    from_ns;
    real    to_ns;
    longint edges = 0;
    longint enabled = 0;
    longint passed = 0;

    initial begin
        from_ns = measure_window::plusarg_ns("window_from_ns");
        to_ns = measure_window::plusarg_ns("window_to_ns");
    end

    always @(posedge clk) begin
        if (measure_window::in_window($realtime, from_ns, to_ns)) begin
            edges++;
            if (enable | test_enable) enabled++;
        end
    end

    always @(posedge gated_clk) begin
        if (measure_window::in_window($realtime, from_ns, to_ns)) passed++;
    end

    final $display("gate %m enabled %0d passed %0d edges %0d", enabled, passed, edges);

endmodule

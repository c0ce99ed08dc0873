`timescale 1ns/1ps

module power_window_tb;

    sfe_tb sfe_tb ();

    int  decisions = 0;
    real first_ns = 0.0;
    real last_ns = 0.0;

    always @(posedge sfe_tb.clk_core) begin
        if (sfe_tb.dut.u_decision.dec_valid === 1'b1) begin
            decisions++;
            if (decisions == 1) first_ns = $realtime;
            last_ns = $realtime;
            $display("decision %0d at %0.3f ns", decisions, $realtime);
        end
    end

    // clk_core edges in the measurement window, when one is given
    bit     counting = 1'b0;
    real    from_ns;
    real    to_ns;
    longint edges = 0;

    initial begin
        if ($test$plusargs("window_from_ns")) begin
            counting = 1'b1;
            from_ns = measure_window::plusarg_ns("window_from_ns");
            to_ns = measure_window::plusarg_ns("window_to_ns");
        end
    end

    always @(posedge sfe_tb.clk_core) begin
        if (counting && measure_window::in_window($realtime, from_ns, to_ns)) edges++;
    end

    final begin
        $display("decisions %0d first %0.3f ns last %0.3f ns", decisions, first_ns, last_ns);
        if (counting) $display("window %0.3f to %0.3f ns clk_core edges %0d", from_ns, to_ns, edges);
    end

endmodule

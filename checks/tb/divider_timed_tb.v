`timescale 1ns/1fs

`ifndef CLK_CORE_PERIOD
`define CLK_CORE_PERIOD 1.0
`endif

// the clock pins to watch come from divider_probes, which the check writes for each netlist: the
// time of the last rising edge of each pin (rise), and the pins of each set (list, from first[set]
// up to first[set + 1])
module divider_timed_tb;

    localparam CYCLES = 4400;
    localparam real PERIOD = `CLK_CORE_PERIOD;
    localparam SETS = 15;
    localparam COMPARES = 8;

    reg clk_core = 1'b0;
    reg pclk = 1'b0;
    reg rst_core_n = 1'b0;
    reg presetn = 1'b0;

    wire         llr_clk;
    wire         mac_clk;
    wire [255:0] mac_tdata;
    wire [31:0]  apb_prdata;
    wire [15:0]  scan_out;
    wire         eq_iq_tready;
    wire         eq_sym_tready;
    wire         eq_gn_tready;
    wire         llr_tready;
    wire         mac_tvalid;
    wire         mac_tlast;
    wire         mac_tuser;
    wire         apb_pready;
    wire         apb_pslverr;

    patna_sfe dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .eq_iq_tdata   (128'd0),
        .eq_iq_tvalid  (1'b0),
        .eq_iq_tlast   (1'b0),
        .eq_iq_tuser   (30'd0),
        .eq_iq_tready  (eq_iq_tready),
        .eq_sym_tdata  (64'd0),
        .eq_sym_tvalid (1'b0),
        .eq_sym_tlast  (1'b0),
        .eq_sym_tuser  (30'd0),
        .eq_sym_tready (eq_sym_tready),
        .eq_gn_tdata   (64'd0),
        .eq_gn_tvalid  (1'b0),
        .eq_gn_tlast   (1'b0),
        .eq_gn_tuser   (30'd0),
        .eq_gn_tready  (eq_gn_tready),
        .llr_clk       (llr_clk),
        .llr_tdata     (512'd0),
        .llr_tvalid    (1'b0),
        .llr_tlast     (1'b0),
        .llr_tuser     (30'd0),
        .llr_tready    (llr_tready),
        .mac_clk       (mac_clk),
        .mac_tdata     (mac_tdata),
        .mac_tvalid    (mac_tvalid),
        .mac_tlast     (mac_tlast),
        .mac_tuser     (mac_tuser),
        .mac_tready    (1'b1),
        .pclk          (pclk),
        .presetn       (presetn),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .scan_clk      (1'b0),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    divider_probes probes ();

    always #(PERIOD / 2.0) clk_core = ~clk_core;

    initial begin
        #3.7;
        forever #5 pclk = ~pclk;
    end

    // comparisons: the launch and capture registers of the four crossing groups, each forwarded
    // clock port against the registers that launch its data, and clk_div4 against clk_div2 and
    // clk_core at every crossing register
    integer compare_a [0:COMPARES-1];
    integer compare_b [0:COMPARES-1];

    initial begin
        compare_a[0] = 0;  compare_b[0] = 1;
        compare_a[1] = 2;  compare_b[1] = 3;
        compare_a[2] = 4;  compare_b[2] = 5;
        compare_a[3] = 6;  compare_b[3] = 7;
        compare_a[4] = 8;  compare_b[4] = 9;
        compare_a[5] = 10; compare_b[5] = 11;
        compare_a[6] = 12; compare_b[6] = 13;
        compare_a[7] = 12; compare_b[7] = 14;
    end

    // a clk_div4 edge is a rising edge at the output of its gate
    realtime div4_rise = -1.0;
    always @(posedge dut.\u_clocks.u_div4_gate.u_icg .GCLK) div4_rise = $realtime;

    reg      watching = 1'b0;
    reg      second = 1'b0;
    integer  first_edges = 0;
    integer  second_edges = 0;
    integer  missing = 0;
    realtime last_div4 = -1.0;
    realtime longest_gap = 0.0;

    real     early [0:SETS-1];
    real     late [0:SETS-1];
    integer  early_probe [0:SETS-1];
    integer  late_probe [0:SETS-1];
    real     worst [0:COMPARES-1];
    real     worst_time [0:COMPARES-1];
    integer  worst_a [0:COMPARES-1];
    integer  worst_b [0:COMPARES-1];
    real     worst_arrival_a [0:COMPARES-1];
    real     worst_arrival_b [0:COMPARES-1];

    integer index;

    initial begin
        for (index = 0; index < COMPARES; index = index + 1) begin
            worst[index] = -1.0;
            worst_a[index] = -1;
            worst_b[index] = -1;
        end
    end

    // arrivals of one clk_div4 edge, measured from the port edge that launched it
    task measure;
        input realtime port_edge;
        integer probe;
        integer entry;
        integer set;
        integer compare;
        integer a;
        integer b;
        real    arrival;
        real    later_a;
        real    later_b;
        begin
            for (set = 0; set < SETS; set = set + 1) begin
                early[set] = 1.0e9;
                late[set] = -1.0e9;
                early_probe[set] = -1;
                late_probe[set] = -1;
            end
            for (probe = 0; probe < probes.count; probe = probe + 1) begin
                if (probes.rise[probe] <= port_edge && !probes.gated[probe]) begin
                    missing = missing + 1;
                    if (missing <= 10) begin
                        $display("CHECK missing probe %0d at %0.3f", probe, port_edge);
                    end
                end
            end
            for (set = 0; set < SETS; set = set + 1) begin
                for (entry = probes.first[set]; entry < probes.first[set + 1]; entry = entry + 1) begin
                    probe = probes.list[entry];
                    arrival = probes.rise[probe] - port_edge;
                    if (probes.rise[probe] > port_edge && arrival < early[set]) begin
                        early[set] = arrival;
                        early_probe[set] = probe;
                    end
                    if (probes.rise[probe] > port_edge && arrival > late[set]) begin
                        late[set] = arrival;
                        late_probe[set] = probe;
                    end
                end
            end

            // the largest difference of a pair is one set's latest edge against the other's earliest
            for (compare = 0; compare < COMPARES; compare = compare + 1) begin
                a = compare_a[compare];
                b = compare_b[compare];
                if (early_probe[a] >= 0 && early_probe[b] >= 0) begin
                    later_a = late[a] - early[b];
                    later_b = late[b] - early[a];
                    if (later_a >= later_b && later_a > worst[compare]) begin
                        worst[compare] = later_a;
                        worst_time[compare] = port_edge;
                        worst_a[compare] = late_probe[a];
                        worst_b[compare] = early_probe[b];
                        worst_arrival_a[compare] = late[a];
                        worst_arrival_b[compare] = early[b];
                    end
                    else if (later_b > later_a && later_b > worst[compare]) begin
                        worst[compare] = later_b;
                        worst_time[compare] = port_edge;
                        worst_a[compare] = early_probe[a];
                        worst_b[compare] = late_probe[b];
                        worst_arrival_a[compare] = early[a];
                        worst_arrival_b[compare] = late[b];
                    end
                end
            end
        end
    endtask

    // every edge of a core cycle has arrived 95% of a period after its port edge, before the next one
    realtime core_edge;

    always @(posedge clk_core) begin
        core_edge = $realtime;
        #(0.95 * PERIOD);
        if (watching && div4_rise > core_edge) begin
            if (second) begin
                second_edges = second_edges + 1;
                if (last_div4 >= 0.0 && core_edge - last_div4 > longest_gap) begin
                    longest_gap = core_edge - last_div4;
                end
            end
            else begin
                first_edges = first_edges + 1;
            end
            last_div4 = core_edge;
            measure(core_edge);
        end
    end

    integer wait_cycles;

    task reset_and_wait;
        input integer length;
        begin
            rst_core_n = 1'b0;
            repeat (length) @(posedge clk_core);
            #0.1;
            rst_core_n = 1'b1;
            wait_cycles = 0;
            while (eq_iq_tready === 1'b1 && wait_cycles < 20) begin
                @(posedge clk_core);
                wait_cycles = wait_cycles + 1;
            end
            while (eq_iq_tready !== 1'b1 && wait_cycles < 1000) begin
                @(posedge clk_core);
                wait_cycles = wait_cycles + 1;
            end
            if (eq_iq_tready !== 1'b1) begin
                $display("CHECK core reset sequence not complete after %0d cycles", wait_cycles);
                $display("CHECK end failed");
                $finish;
            end
        end
    endtask

    initial begin
        #40;
        presetn = 1'b1;
    end

    // The clock tree is unknown at time zero for its insertion delay, which turns the random start
    // of the flops unknown again. The first reset is therefore held for 24 cycles, long enough for
    // the sequencer's forced reset. The second has the minimum length, and its park and release
    // phases restart the divider while the edges are watched.
    initial begin
        reset_and_wait(24);
        watching = 1'b1;
        repeat (CYCLES) @(posedge clk_core);
        #0.3;
        second = 1'b1;
        reset_and_wait(4);
        repeat (CYCLES) @(posedge clk_core);
        #0.3;
        watching = 1'b0;
        for (index = 0; index < COMPARES; index = index + 1) begin
            $display("CHECK compare %0d difference %0.4f probes %0d %0d arrivals %0.4f %0.4f at %0.3f",
                     index, worst[index], worst_a[index], worst_b[index], worst_arrival_a[index],
                     worst_arrival_b[index], worst_time[index]);
        end
        $display("CHECK edges %0d %0d gap %0.3f missing %0d unknown %0d probes %0d",
                 first_edges, second_edges, longest_gap, missing, probes.unknown, probes.count);
        $display("CHECK end");
        $finish;
    end

endmodule

`timescale 1ns/1ps

module kept_groups_tb;

    power_window_tb power_window_tb ();

    localparam int GROUPS = 20;
    localparam int SLOTS = 42;

    // kept groups, as the specification's table of kept feedback muxes names them

    logic [SLOTS*8-1:0] entry_seq;
    logic [SLOTS*8-1:0] entry_closed_seq;
    logic [SLOTS-1:0]   entry_closed_valid;
    logic [SLOTS-1:0]   entry_done;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        assign entry_seq[8*slot +: 8] = power_window_tb.sfe_tb.dut.u_llr.entry_seq[slot];
        assign entry_closed_seq[8*slot +: 8] = power_window_tb.sfe_tb.dut.u_llr.entry_closed_seq[slot];
        assign entry_closed_valid[slot] = power_window_tb.sfe_tb.dut.u_llr.entry_closed_valid[slot];
        assign entry_done[slot] = power_window_tb.sfe_tb.dut.u_llr.entry_done[slot];
    end

    wire [SLOTS*18-1:0] entries = {entry_seq, entry_closed_seq, entry_closed_valid, entry_done};

    wire [1023:0] value [GROUPS] = '{
        1024'(power_window_tb.sfe_tb.dut.u_packer.out_data),
        1024'(power_window_tb.sfe_tb.dut.u_packer.mac_tdata),
        1024'({power_window_tb.sfe_tb.dut.u_llr.llr_capture_data, power_window_tb.sfe_tb.dut.u_llr.llr_capture_tag}),
        1024'({power_window_tb.sfe_tb.dut.u_buffer.llr_queue_data, power_window_tb.sfe_tb.dut.u_buffer.llr_queue_address}),
        1024'(entries),
        1024'({power_window_tb.sfe_tb.dut.u_llr.prb_tag, power_window_tb.sfe_tb.dut.u_llr.write_base}),
        1024'({power_window_tb.sfe_tb.dut.u_llr.llr_head_seq, power_window_tb.sfe_tb.dut.u_llr.llr_head_closed_seq}),
        1024'(power_window_tb.sfe_tb.dut.u_regs.response_rdata),
        1024'({power_window_tb.sfe_tb.dut.u_apb.request_write, power_window_tb.sfe_tb.dut.u_apb.request_address, power_window_tb.sfe_tb.dut.u_apb.request_wdata}),
        1024'({power_window_tb.sfe_tb.dut.u_ingress.iq_head, power_window_tb.sfe_tb.dut.u_ingress.iq_spare}),
        1024'({power_window_tb.sfe_tb.dut.u_ingress.sym_head, power_window_tb.sfe_tb.dut.u_ingress.sym_spare}),
        1024'({power_window_tb.sfe_tb.dut.u_ingress.gn_head, power_window_tb.sfe_tb.dut.u_ingress.gn_spare}),
        1024'(power_window_tb.sfe_tb.dut.u_ingress.re_tag),
        1024'({power_window_tb.sfe_tb.dut.u_sinr.gain_sum, power_window_tb.sfe_tb.dut.u_sinr.noise_sum}),
        1024'({power_window_tb.sfe_tb.dut.u_exponent.antenna[0].bits, power_window_tb.sfe_tb.dut.u_exponent.antenna[1].bits,
               power_window_tb.sfe_tb.dut.u_exponent.antenna[2].bits, power_window_tb.sfe_tb.dut.u_exponent.antenna[3].bits,
               power_window_tb.sfe_tb.dut.u_exponent.layer[0].bits, power_window_tb.sfe_tb.dut.u_exponent.layer[1].bits}),
        1024'(power_window_tb.sfe_tb.dut.u_buffer.sym_read_data),
        1024'(power_window_tb.sfe_tb.dut.u_compressor.previous),
        1024'({power_window_tb.sfe_tb.dut.u_compressor.group, power_window_tb.sfe_tb.dut.u_compressor.phase, power_window_tb.sfe_tb.dut.u_compressor.re,
               power_window_tb.sfe_tb.dut.u_compressor.step}),
        1024'(power_window_tb.sfe_tb.dut.u_packer.match_seq),
        1024'(power_window_tb.sfe_tb.dut.u_packer.header_exps)
    };

    string name [GROUPS] = '{
        "packer_out_data", "packer_mac_tdata", "llr_capture", "llr_queue",
        "llr_slot_entries", "llr_prb_tag", "llr_heads",
        "regs_response_rdata", "apb_request",
        "ingress_iq_skid", "ingress_sym_skid", "ingress_gn_skid", "ingress_re_tag",
        "sinr_sums", "exponent_bits", "buffer_sym_read_data", "compressor_previous", "compressor_job_counters",
        "packer_match_seq", "packer_header_exps"
    };

    // registers settle between edges, so values are compared at each falling edge of clk_core and
    // charged to the rising edge before it
    real    from_ns;
    real    to_ns;
    real    edge_ns = -1.0;
    longint edges = 0;
    longint changed [GROUPS];
    longint slot_changes = 0;
    logic [1023:0] last [GROUPS];
    logic [SLOTS*18-1:0] last_entries;
    bit     started = 1'b0;

    initial begin
        from_ns = measure_window::plusarg_ns("window_from_ns");
        to_ns = measure_window::plusarg_ns("window_to_ns");
        foreach (changed[group]) changed[group] = 0;
    end

    always @(posedge power_window_tb.sfe_tb.clk_core) edge_ns = $realtime;

    always @(negedge power_window_tb.sfe_tb.clk_core) begin
        if (started && edge_ns >= 0.0 && measure_window::in_window(edge_ns, from_ns, to_ns)) begin
            edges++;
            for (int group = 0; group < GROUPS; group++) begin
                if (value[group] !== last[group]) changed[group]++;
            end
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (entry_seq[8*slot +: 8] !== last_entries[8*slot +: 8]
                        || entry_closed_seq[8*slot +: 8] !== last_entries[SLOTS*8 + 8*slot +: 8]
                        || entry_closed_valid[slot] !== last_entries[SLOTS*16 + slot]
                        || entry_done[slot] !== last_entries[SLOTS*17 + slot]) begin
                    slot_changes++;
                end
            end
        end
        for (int group = 0; group < GROUPS; group++) last[group] = value[group];
        last_entries = {entry_done, entry_closed_valid, entry_closed_seq, entry_seq};
        started = 1'b1;
    end

    final begin
        $display("kept window %0.3f to %0.3f ns clk_core edges %0d", from_ns, to_ns, edges);
        for (int group = 0; group < GROUPS; group++) begin
            $display("kept %s changed %0d edges %0d", name[group], changed[group], edges);
        end
        $display("kept llr_slot_entries per slot changed %0d edges %0d slots %0d", slot_changes, edges, SLOTS);
    end

endmodule

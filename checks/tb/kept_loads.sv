`timescale 1ns/1ps

module kept_load_counter #(
    parameter string NAME = ""
) (
    input wire clk,
    input wire load
);

    real    from_ns;
    real    to_ns;
    longint edges = 0;
    longint loads = 0;

    initial begin
        from_ns = measure_window::plusarg_ns("window_from_ns");
        to_ns = measure_window::plusarg_ns("window_to_ns");
    end

    always @(posedge clk) begin
        if (measure_window::in_window($realtime, from_ns, to_ns)) begin
            edges++;
            if (load === 1'b1) loads++;
        end
    end

    final $display("kept %s loads %0d edges %0d", NAME, loads, edges);

endmodule

module kept_loads_tb;

    power_window_tb window ();

    `define KEPT_DUT window.sfe_tb.dut

    // east crossing
    kept_load_counter #("u_packer.out_data") u_out_data (
        .clk  (`KEPT_DUT.u_packer.clk),
        .load (`KEPT_DUT.u_packer.ending | `KEPT_DUT.u_packer.out_free)
    );

    kept_load_counter #("u_packer.mac_tdata") u_mac_tdata (
        .clk  (`KEPT_DUT.u_packer.clk_div2),
        .load (`KEPT_DUT.u_packer.div_reset | (`KEPT_DUT.u_packer.mac_load & `KEPT_DUT.u_packer.out_valid))
    );

    // west crossing
    kept_load_counter #("u_llr.llr_capture_data") u_llr_capture (
        .clk  (`KEPT_DUT.u_llr.clk_div4),
        .load (`KEPT_DUT.u_llr.llr_tvalid & `KEPT_DUT.u_llr.llr_tready)
    );

    kept_load_counter #("u_buffer.llr_queue_data") u_llr_queue_data (
        .clk  (`KEPT_DUT.u_buffer.clk),
        .load (`KEPT_DUT.u_buffer.llr_write)
    );

    kept_load_counter #("u_buffer.llr_queue_address") u_llr_queue_address (
        .clk  (`KEPT_DUT.u_buffer.clk),
        .load (`KEPT_DUT.u_buffer.llr_write | `KEPT_DUT.u_buffer.llr_queue_write)
    );

    // llr slot lists
    kept_load_counter #("u_llr.entry_seq") u_entry (
        .clk  (`KEPT_DUT.u_llr.clk),
        .load (`KEPT_DUT.u_llr.complete)
    );

    genvar slot;
    generate
        for (slot = 0; slot < 42; slot = slot + 1) begin : g_slot
            kept_load_counter #($sformatf("u_llr.entry_seq[%0d]", slot)) u_entry_slot (
                .clk  (`KEPT_DUT.u_llr.clk),
                .load (`KEPT_DUT.u_llr.complete & (`KEPT_DUT.u_llr.write_slot == slot))
            );
        end
    endgenerate

    kept_load_counter #("u_llr.entry_done") u_entry_done (
        .clk  (`KEPT_DUT.u_llr.clk),
        .load (`KEPT_DUT.u_llr.core_reset | `KEPT_DUT.u_llr.complete | `KEPT_DUT.u_llr.llr_pop & `KEPT_DUT.u_llr.llr_pop_discard
               | `KEPT_DUT.u_llr.llr_free)
    );

    kept_load_counter #("u_llr.prb_tag") u_prb_tag (
        .clk  (`KEPT_DUT.u_llr.clk),
        .load (`KEPT_DUT.u_llr.beat & `KEPT_DUT.u_llr.first)
    );

    kept_load_counter #("u_llr.write_base") u_write_base (
        .clk  (`KEPT_DUT.u_llr.clk),
        .load (`KEPT_DUT.u_llr.core_reset | `KEPT_DUT.u_llr.complete)
    );

    kept_load_counter #("u_llr.llr_head_seq") u_llr_head (
        .clk  (`KEPT_DUT.u_llr.clk),
        .load (`KEPT_DUT.u_llr.llr_pop | `KEPT_DUT.u_llr.bypass_empty)
    );

    // apb handshake
    kept_load_counter #("u_regs.response_rdata") u_response (
        .clk  (`KEPT_DUT.u_regs.clk_core),
        .load (`KEPT_DUT.u_regs.access_finish)
    );

    kept_load_counter #("u_apb.request_wdata") u_request (
        .clk  (`KEPT_DUT.u_apb.pclk),
        .load ((`KEPT_DUT.u_apb.state == 2'd1) & `KEPT_DUT.u_apb.access & `KEPT_DUT.u_apb.active_sync
               & ~`KEPT_DUT.u_apb.apb_reset)
    );

    // ingress skid registers
    kept_load_counter #("u_ingress.iq_head") u_iq_head (
        .clk  (`KEPT_DUT.u_ingress.clk),
        .load (`KEPT_DUT.u_ingress.iq_head_load)
    );

    kept_load_counter #("u_ingress.iq_spare") u_iq_spare (
        .clk  (`KEPT_DUT.u_ingress.clk),
        .load (`KEPT_DUT.u_ingress.iq_push)
    );

    kept_load_counter #("u_ingress.sym_head") u_sym_head (
        .clk  (`KEPT_DUT.u_ingress.clk),
        .load (`KEPT_DUT.u_ingress.sym_head_load)
    );

    kept_load_counter #("u_ingress.sym_spare") u_sym_spare (
        .clk  (`KEPT_DUT.u_ingress.clk),
        .load (`KEPT_DUT.u_ingress.sym_push)
    );

    kept_load_counter #("u_ingress.gn_head") u_gn_head (
        .clk  (`KEPT_DUT.u_ingress.clk),
        .load (`KEPT_DUT.u_ingress.gn_head_load)
    );

    kept_load_counter #("u_ingress.gn_spare") u_gn_spare (
        .clk  (`KEPT_DUT.u_ingress.clk),
        .load (`KEPT_DUT.u_ingress.gn_push)
    );

    kept_load_counter #("u_ingress.re_tag") u_re_tag (
        .clk  (`KEPT_DUT.u_ingress.clk),
        .load (`KEPT_DUT.u_ingress.accept)
    );

    // per-prb sums and the payload path
    kept_load_counter #("u_sinr.gain_sum") u_sums (
        .clk  (`KEPT_DUT.u_sinr.clk),
        .load (`KEPT_DUT.u_sinr.re_valid)
    );

    kept_load_counter #("u_exponent.antenna") u_accumulators (
        .clk  (`KEPT_DUT.u_exponent.clk),
        .load (`KEPT_DUT.u_exponent.re_valid)
    );

    kept_load_counter #("u_buffer.sym_read_data") u_sym_read_data (
        .clk  (`KEPT_DUT.u_buffer.clk),
        .load (`KEPT_DUT.u_buffer.sym_data_valid)
    );

    kept_load_counter #("u_compressor.previous") u_previous (
        .clk  (`KEPT_DUT.u_compressor.clk),
        .load (`KEPT_DUT.u_compressor.bank_valid & `KEPT_DUT.u_compressor.bank_read & ~`KEPT_DUT.u_compressor.bank_symbols)
    );

    kept_load_counter #("u_compressor.step") u_job_counters (
        .clk  (`KEPT_DUT.u_compressor.clk),
        .load (`KEPT_DUT.u_compressor.comp_start | `KEPT_DUT.u_compressor.issue)
    );

    // packer match
    kept_load_counter #("u_packer.match_seq") u_match_seq (
        .clk  (`KEPT_DUT.u_packer.clk),
        .load (`KEPT_DUT.u_packer.dispatch)
    );

    kept_load_counter #("u_packer.header_exps") u_header_exps (
        .clk  (`KEPT_DUT.u_packer.clk),
        .load (`KEPT_DUT.u_packer.dispatch_packet | `KEPT_DUT.u_packer.take)
    );

endmodule

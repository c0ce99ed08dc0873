module sfe_prb_buffer (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         core_reset,

    // joined re
    input  wire         re_valid,
    input  wire [3:0]   re_index,
    input  wire [3:0]   re_slot,
    input  wire [127:0] re_iq,
    input  wire [63:0]  re_sym,

    // compressor reads
    input  wire         iq_read,
    input  wire [1:0]   iq_read_bank,
    input  wire [7:0]   iq_read_address,
    output reg  [127:0] iq_read_data,
    input  wire         sym_read,
    input  wire         sym_read_bank,
    input  wire [7:0]   sym_read_address,
    output reg  [63:0]  sym_read_data,

    // llr beats from the llr ingress
    input  wire         llr_write,
    input  wire [7:0]   llr_write_address,
    input  wire [255:0] llr_write_data,

    // llr payload reads from the packer
    input  wire         llr_read,
    input  wire [7:0]   llr_read_address,
    output reg  [127:0] llr_read_data
);

    // write addresses of the joined re
    wire [7:0] slot_times3 = {3'd0, re_slot, 1'b0} + {4'd0, re_slot};
    wire [7:0] iq_write_address = slot_times3 + {6'd0, re_index[3:2]};
    wire [7:0] sym_write_address = {slot_times3[6:0], 1'b0} + {5'd0, re_index[3:1]};

    // iq banks, one word per re pair, even re in the low half; the macro has
    // no write mask, so both halves wait in the bank's holding register and
    // the pair is written whole in the first cycle that the bank is not read
    reg  [1:0]   iq_pair_pending;
    wire [7:0]   iq_held_address [0:1];
    wire [255:0] iq_held_pair [0:1];
    wire [1:0]   iq_load_low;
    wire [1:0]   iq_load_high;
    wire [1:0]   iq_low_clk;
    wire [1:0]   iq_high_clk;
    wire [1:0]   iq_read_hit;
    wire [1:0]   iq_ce;
    wire [1:0]   iq_we;
    wire [7:0]   iq_address [0:1];
    wire [255:0] iq_rdata [0:1];

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_iq
            reg [7:0]   iq_hold_address;
            reg [127:0] iq_hold_low;
            reg [127:0] iq_hold_high;

            assign iq_load_low[b] = re_valid & ~re_index[0] & (re_index[1] == b);
            assign iq_load_high[b] = re_valid & re_index[0] & (re_index[1] == b);

            // only an even request reads the bank, the odd one is served from the read word
            assign iq_read_hit[b] = iq_read & ~iq_read_bank[0] & (iq_read_bank[1] == b);
            assign iq_ce[b] = iq_read_hit[b] | iq_pair_pending[b];
            assign iq_we[b] = ~iq_read_hit[b];
            assign iq_address[b] = iq_read_hit[b] ? iq_read_address : iq_hold_address;

            // an even re drops a pair still waiting, which can only be left
            // from a dropped prb; the odd re's set wins over the write's clear
            always @(posedge clk) begin
                if (core_reset) begin
                    iq_pair_pending[b] <= 1'b0;
                end
                else if (iq_load_high[b]) begin
                    iq_pair_pending[b] <= 1'b1;
                end
                else if (iq_load_low[b] | ~iq_read_hit[b]) begin
                    iq_pair_pending[b] <= 1'b0;
                end
            end

            sfe_clock_gate u_hold_low_gate (
                .clk         (clk),
                .enable      (iq_load_low[b]),
                .test_enable (scan_en),
                .gated_clk   (iq_low_clk[b])
            );

            always @(posedge iq_low_clk[b]) begin
                iq_hold_address <= iq_write_address;
                iq_hold_low <= re_iq;
            end

            sfe_clock_gate u_hold_high_gate (
                .clk         (clk),
                .enable      (iq_load_high[b]),
                .test_enable (scan_en),
                .gated_clk   (iq_high_clk[b])
            );

            always @(posedge iq_high_clk[b]) begin
                iq_hold_high <= re_iq;
            end

            assign iq_held_address[b] = iq_hold_address;
            assign iq_held_pair[b] = {iq_hold_high, iq_hold_low};
        end
    endgenerate

    sfe_sram_256x256 u_iq_bank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (iq_ce[0]),
        .we      (iq_we[0]),
        .addr    (iq_address[0]),
        .wdata   (iq_held_pair[0]),
        .rdata   (iq_rdata[0])
    );

    sfe_sram_256x256 u_iq_bank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (iq_ce[1]),
        .we      (iq_we[1]),
        .addr    (iq_address[1]),
        .wdata   (iq_held_pair[1]),
        .rdata   (iq_rdata[1])
    );

    // read word
    reg iq_data_valid;
    reg iq_data_bank;
    reg iq_data_odd;

    always @(posedge clk) begin
        if (core_reset) begin
            iq_data_valid <= 1'b0;
        end
        else begin
            iq_data_valid <= iq_read;
        end
    end

    always @(posedge clk) begin
        iq_data_bank <= iq_read_bank[1];
        iq_data_odd <= iq_read_bank[0];
    end

    wire iq_even_data = iq_data_valid & ~iq_data_odd;
    wire iq_read_high_clk;

    sfe_clock_gate u_iq_high_gate (
        .clk         (clk),
        .enable      (iq_even_data),
        .test_enable (scan_en),
        .gated_clk   (iq_read_high_clk)
    );

    reg [127:0] iq_read_high;

    always @(posedge iq_read_high_clk) begin
        iq_read_high <= iq_rdata[iq_data_bank][255:128];
    end

    wire iq_read_clk;

    sfe_clock_gate u_iq_read_gate (
        .clk         (clk),
        .enable      (iq_data_valid),
        .test_enable (scan_en),
        .gated_clk   (iq_read_clk)
    );

    always @(posedge iq_read_clk) begin
        iq_read_data <= iq_data_odd ? iq_read_high : iq_rdata[iq_data_bank][127:0];
    end

    // read order checks; the last request is kept for them alone, so
    // synthesis removes it as unused
    reg       iq_previous_valid;
    reg [1:0] iq_previous_bank;
    reg [7:0] iq_previous_address;

    always @(posedge clk) begin
        if (core_reset) begin
            iq_previous_valid <= 1'b0;
        end
        else if (iq_read) begin
            iq_previous_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (iq_read) begin
            iq_previous_bank <= iq_read_bank;
            iq_previous_address <= iq_read_address;
        end
    end

    always @(posedge clk) begin
        if (~core_reset & iq_read & iq_read_bank[0]) begin
            assert (iq_previous_valid & (iq_previous_bank == {iq_read_bank[1], 1'b0}) & (iq_previous_address == iq_read_address))
                else $error("odd iq read of bank %0d address %0d without its even partner", iq_read_bank[1], iq_read_address);
        end
        if (~core_reset & iq_read) begin
            assert (~(iq_pair_pending[iq_read_bank[1]] & (iq_held_address[iq_read_bank[1]] == iq_read_address)))
                else $error("iq read of bank %0d address %0d meets a pending pair", iq_read_bank[1], iq_read_address);
        end
    end

    // symbol banks
    reg  [1:0]  sym_hold_valid;
    wire [7:0]  sym_held_address [0:1];
    wire [63:0] sym_held_data [0:1];
    wire [1:0]  sym_hold_load;
    wire [1:0]  sym_hold_clk;
    wire [1:0]  sym_read_hit;
    wire [1:0]  sym_ce;
    wire [1:0]  sym_we;
    wire [7:0]  sym_address [0:1];
    wire [63:0] sym_rdata [0:1];

    generate
        for (b = 0; b < 2; b = b + 1) begin : g_sym
            reg [7:0]  sym_hold_address;
            reg [63:0] sym_hold_data;

            assign sym_hold_load[b] = re_valid & (re_index[0] == b);
            assign sym_read_hit[b] = sym_read & (sym_read_bank == b);
            assign sym_ce[b] = sym_read_hit[b] | sym_hold_valid[b];
            assign sym_we[b] = ~sym_read_hit[b];
            assign sym_address[b] = sym_read_hit[b] ? sym_read_address : sym_hold_address;

            always @(posedge clk) begin
                if (core_reset) begin
                    sym_hold_valid[b] <= 1'b0;
                end
                else if (sym_hold_load[b]) begin
                    sym_hold_valid[b] <= 1'b1;
                end
                else if (~sym_read_hit[b]) begin
                    sym_hold_valid[b] <= 1'b0;
                end
            end

            sfe_clock_gate u_hold_gate (
                .clk         (clk),
                .enable      (sym_hold_load[b]),
                .test_enable (scan_en),
                .gated_clk   (sym_hold_clk[b])
            );

            always @(posedge sym_hold_clk[b]) begin
                sym_hold_address <= sym_write_address;
                sym_hold_data <= re_sym;
            end

            assign sym_held_address[b] = sym_hold_address;
            assign sym_held_data[b] = sym_hold_data;
        end
    endgenerate

    sfe_sram_256x64 u_sym_bank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (sym_ce[0]),
        .we      (sym_we[0]),
        .addr    (sym_address[0]),
        .wdata   (sym_held_data[0]),
        .rdata   (sym_rdata[0])
    );

    sfe_sram_256x64 u_sym_bank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (sym_ce[1]),
        .we      (sym_we[1]),
        .addr    (sym_address[1]),
        .wdata   (sym_held_data[1]),
        .rdata   (sym_rdata[1])
    );

    reg sym_data_valid;
    reg sym_data_bank;
    reg sym_data_held;

    always @(posedge clk) begin
        if (core_reset) begin
            sym_data_valid <= 1'b0;
        end
        else begin
            sym_data_valid <= sym_read;
        end
    end

    always @(posedge clk) begin
        sym_data_bank <= sym_read_bank;
        sym_data_held <= sym_hold_valid[sym_read_bank] & (sym_held_address[sym_read_bank] == sym_read_address);
    end

    // loads in most cycles of symbol traffic, so it keeps its enable
    always @(posedge clk) begin
        if (sym_data_valid) begin
            sym_read_data <= sym_data_held ? sym_held_data[sym_data_bank] : sym_rdata[sym_data_bank];
        end
    end

    // llr write queue, one beat as two word pairs
    reg  [1:0]   llr_queue_count;
    reg  [7:0]   llr_queue_address;
    reg  [255:0] llr_queue_data;
    wire         llr_queue_write = (llr_queue_count != 2'd0) & ~llr_read;
    wire         llr_queue_second = llr_queue_count == 2'd1;
    wire [63:0]  llr_wdata0 = llr_queue_second ? llr_queue_data[191:128] : llr_queue_data[63:0];
    wire [63:0]  llr_wdata1 = llr_queue_second ? llr_queue_data[255:192] : llr_queue_data[127:64];

    always @(posedge clk) begin
        if (core_reset) begin
            llr_queue_count <= 2'd0;
        end
        else if (llr_write) begin
            llr_queue_count <= 2'd2;
        end
        else if (llr_queue_write) begin
            llr_queue_count <= llr_queue_count - 2'd1;
        end
    end

    // the address steps after the first pair, so the bank sees a register
    always @(posedge clk) begin
        if (llr_write) begin
            llr_queue_address <= llr_write_address;
        end
        else if (llr_queue_write) begin
            llr_queue_address <= llr_queue_address + 8'd1;
        end
    end

    // the word captured from the clk_div4 beat; the enable runs through the 30-bit tag compare
    wire llr_queue_clk;

    sfe_clock_gate u_llr_queue_gate (
        .clk         (clk),
        .enable      (llr_write),
        .test_enable (scan_en),
        .gated_clk   (llr_queue_clk)
    );

    always @(posedge llr_queue_clk) begin
        llr_queue_data <= llr_write_data;
    end

    // llr banks
    // a waiting pair makes an access whether or not a read takes the port, so
    // the count replaces the queue write and the enable is one gate from registers
    wire       llr_ce = llr_read | (|llr_queue_count);
    wire       llr_we = ~llr_read;
    wire [7:0] llr_address = llr_read ? llr_read_address : llr_queue_address;
    wire [63:0] llr_rdata0;
    wire [63:0] llr_rdata1;

    sfe_sram_256x64 u_llr_bank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (llr_ce),
        .we      (llr_we),
        .addr    (llr_address),
        .wdata   (llr_wdata0),
        .rdata   (llr_rdata0)
    );

    sfe_sram_256x64 u_llr_bank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (llr_ce),
        .we      (llr_we),
        .addr    (llr_address),
        .wdata   (llr_wdata1),
        .rdata   (llr_rdata1)
    );

    reg llr_data_valid;

    always @(posedge clk) begin
        if (core_reset) begin
            llr_data_valid <= 1'b0;
        end
        else begin
            llr_data_valid <= llr_read;
        end
    end

    wire llr_read_clk;

    sfe_clock_gate u_llr_read_gate (
        .clk         (clk),
        .enable      (llr_data_valid),
        .test_enable (scan_en),
        .gated_clk   (llr_read_clk)
    );

    always @(posedge llr_read_clk) begin
        llr_read_data <= {llr_rdata1, llr_rdata0};
    end

endmodule

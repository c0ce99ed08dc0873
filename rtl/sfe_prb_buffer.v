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

    // iq banks, every write passing through the bank's holding register;
    // writer and reader never use a bank two cycles running, so the register
    // is free again before the next write of its bank arrives
    reg  [3:0]   iq_hold_valid;
    wire [7:0]   iq_held_address [0:3];
    wire [127:0] iq_held_data [0:3];
    wire [3:0]   iq_hold_load;
    wire [3:0]   iq_hold_clk;
    wire [3:0]   iq_read_hit;
    wire [3:0]   iq_ce;
    wire [3:0]   iq_we;
    wire [7:0]   iq_address [0:3];
    wire [127:0] iq_rdata [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_iq
            // declared per bank, because an array written on several clocks
            // is kept as a memory
            reg [7:0]   iq_hold_address;
            reg [127:0] iq_hold_data;

            assign iq_hold_load[b] = re_valid & (re_index[1:0] == b);
            assign iq_read_hit[b] = iq_read & (iq_read_bank == b);
            assign iq_ce[b] = iq_read_hit[b] | iq_hold_valid[b];
            assign iq_we[b] = ~iq_read_hit[b];
            assign iq_address[b] = iq_read_hit[b] ? iq_read_address : iq_hold_address;

            always @(posedge clk) begin
                if (core_reset) begin
                    iq_hold_valid[b] <= 1'b0;
                end
                else if (iq_hold_load[b]) begin
                    iq_hold_valid[b] <= 1'b1;
                end
                else if (~iq_read_hit[b]) begin
                    iq_hold_valid[b] <= 1'b0;
                end
            end

            sfe_clock_gate u_hold_gate (
                .clk         (clk),
                .enable      (iq_hold_load[b]),
                .test_enable (scan_en),
                .gated_clk   (iq_hold_clk[b])
            );

            always @(posedge iq_hold_clk[b]) begin
                iq_hold_address <= iq_write_address;
                iq_hold_data <= re_iq;
            end

            assign iq_held_address[b] = iq_hold_address;
            assign iq_held_data[b] = iq_hold_data;
        end
    endgenerate

    sfe_sram_256x128 u_iq_bank0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (iq_ce[0]),
        .we      (iq_we[0]),
        .addr    (iq_address[0]),
        .wdata   (iq_held_data[0]),
        .rdata   (iq_rdata[0])
    );

    sfe_sram_256x128 u_iq_bank1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (iq_ce[1]),
        .we      (iq_we[1]),
        .addr    (iq_address[1]),
        .wdata   (iq_held_data[1]),
        .rdata   (iq_rdata[1])
    );

    sfe_sram_256x128 u_iq_bank2 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (iq_ce[2]),
        .we      (iq_we[2]),
        .addr    (iq_address[2]),
        .wdata   (iq_held_data[2]),
        .rdata   (iq_rdata[2])
    );

    sfe_sram_256x128 u_iq_bank3 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (iq_ce[3]),
        .we      (iq_we[3]),
        .addr    (iq_address[3]),
        .wdata   (iq_held_data[3]),
        .rdata   (iq_rdata[3])
    );

    // a read of a held address is answered from the holding register, which
    // stays unchanged through the next cycle because the reader keeps the bank
    reg       iq_data_valid;
    reg [1:0] iq_data_bank;
    reg       iq_data_held;

    always @(posedge clk) begin
        if (core_reset) begin
            iq_data_valid <= 1'b0;
        end
        else begin
            iq_data_valid <= iq_read;
        end
    end

    always @(posedge clk) begin
        iq_data_bank <= iq_read_bank;
        iq_data_held <= iq_hold_valid[iq_read_bank] & (iq_held_address[iq_read_bank] == iq_read_address);
    end

    wire iq_read_clk;

    sfe_clock_gate u_iq_read_gate (
        .clk         (clk),
        .enable      (iq_data_valid),
        .test_enable (scan_en),
        .gated_clk   (iq_read_clk)
    );

    always @(posedge iq_read_clk) begin
        iq_read_data <= iq_data_held ? iq_held_data[iq_data_bank] : iq_rdata[iq_data_bank];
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

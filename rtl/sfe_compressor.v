module sfe_compressor #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    // job from the packer
    input  wire         comp_start,
    input  wire         comp_symbols,
    input  wire [3:0]   comp_slot,
    input  wire [15:0]  comp_exp_iq,
    input  wire [7:0]   comp_exp_sym,
    input  wire         comp_cancel,
    input  wire         comp_room,
    output wire         comp_ready,
    output wire         comp_reserve,
    output wire         comp_done,

    // payload words to the packer
    output wire         comp_word_valid,
    output wire         comp_word_last,
    output wire [255:0] comp_word,

    // bank reads
    output reg          iq_read,
    output reg  [1:0]   iq_read_bank,
    output reg  [7:0]   iq_read_address,
    input  wire [127:0] iq_read_data,
    output reg          sym_read,
    output reg          sym_read_bank,
    output reg  [7:0]   sym_read_address,
    input  wire [63:0]  sym_read_data
);

    localparam IQ_STEPS = 48 / LANES;
    localparam IQ_GROUPS = 12 / LANES;

    // job state
    reg        active;
    reg        symbols;
    reg        job;
    reg [3:0]  step;
    reg [2:0]  group;
    reg [1:0]  phase;
    reg [3:0]  re;
    reg [7:0]  base;
    reg [15:0] exps;

    wire [7:0] start_base = {3'd0, comp_slot, 1'b0} + {4'd0, comp_slot};
    wire [3:0] last_step = symbols ? 4'd11 : IQ_STEPS[3:0] - 4'd1;
    wire [2:0] last_group = symbols ? 3'd5 : IQ_GROUPS[2:0] - 3'd1;

    // next step
    wire [3:0] next_step = step + 4'd1;
    wire [2:0] next_group = (group == last_group) ? 3'd0 : group + 3'd1;
    wire [1:0] next_phase = phase + LANES[1:0];
    wire       next_word_end = next_group == last_group;
    wire       next_read = symbols | (LANES == 4) | (next_phase != 2'd1);
    wire       more = active & (step != last_step);
    wire       issue = more & (~next_word_end | comp_room) & ~comp_cancel;

    assign comp_ready = ~active;
    assign comp_reserve = issue & next_word_end;
    assign comp_done = issue & (next_step == last_step);

    always @(posedge clk) begin
        if (core_reset) begin
            active <= 1'b0;
            job <= 1'b0;
        end
        else if (comp_start) begin
            active <= 1'b1;
            job <= ~job;
        end
        else if (comp_cancel | comp_done) begin
            active <= 1'b0;
        end
    end

    // job setup
    wire setup_clk;

    sfe_clock_gate u_setup_gate (
        .clk         (clk),
        .enable      (comp_start),
        .test_enable (scan_en),
        .gated_clk   (setup_clk)
    );

    always @(posedge setup_clk) begin
        symbols <= comp_symbols;
        base <= comp_symbols ? {start_base[6:0], 1'b0} : start_base;
        exps <= comp_symbols ? {8'd0, comp_exp_sym} : comp_exp_iq;
    end

    always @(posedge clk) begin
        if (comp_start) begin
            step <= 4'd0;
            group <= 3'd0;
            phase <= 2'd0;
            re <= 4'd1;
        end
        else if (issue) begin
            step <= next_step;
            group <= next_group;
            phase <= next_phase;
            if (next_read) begin
                re <= re + 4'd1;
            end
        end
    end

    // read requests
    wire [7:0] iq_address = base + {6'd0, re[3:2]};
    wire [7:0] sym_address = base + {5'd0, re[3:1]};

    always @(posedge clk) begin
        if (core_reset) begin
            iq_read <= 1'b0;
            sym_read <= 1'b0;
        end
        else begin
            iq_read <= comp_start ? ~comp_symbols : issue & ~symbols & next_read;
            sym_read <= comp_start ? comp_symbols : issue & symbols;
        end
    end

    always @(posedge clk) begin
        if (comp_start) begin
            iq_read_bank <= 2'd0;
            iq_read_address <= start_base;
            sym_read_bank <= 1'b0;
            sym_read_address <= {start_base[6:0], 1'b0};
        end
        else begin
            iq_read_bank <= re[1:0];
            iq_read_address <= iq_address;
            sym_read_bank <= re[0];
            sym_read_address <= sym_address;
        end
    end

    // step control, one stage per cycle alongside the bank read
    reg        request_valid;
    reg        request_job;
    reg        request_read;
    reg        request_symbols;
    reg [1:0]  request_phase;
    reg [2:0]  request_group;
    reg        request_word_end;
    reg        request_last;
    reg [15:0] request_exps;
    reg        bank_valid;
    reg        bank_job;
    reg        bank_read;
    reg        bank_symbols;
    reg [1:0]  bank_phase;
    reg [2:0]  bank_group;
    reg        bank_word_end;
    reg        bank_last;
    reg [15:0] bank_exps;
    reg        data_valid;
    reg        data_job;
    reg        data_symbols;
    reg [1:0]  data_phase;
    reg [2:0]  data_group;
    reg        data_word_end;
    reg        data_last;
    reg [15:0] data_exps;
    reg        shift_valid;
    reg        shift_symbols;
    reg [2:0]  shift_group;
    reg        shift_word_end;
    reg        shift_last;

    // a cancel removes the steps of the current job only, since the previous
    // job's last steps can still be in flight behind it; a cancelled job never
    // reaches the lane outputs, as its first word end waits for the packer
    wire keep_request = ~comp_cancel | (request_job != job);
    wire keep_bank = ~comp_cancel | (bank_job != job);
    wire keep_data = ~comp_cancel | (data_job != job);

    always @(posedge clk) begin
        if (core_reset) begin
            request_valid <= 1'b0;
            bank_valid <= 1'b0;
            data_valid <= 1'b0;
            shift_valid <= 1'b0;
        end
        else begin
            request_valid <= comp_start | issue;
            bank_valid <= request_valid & keep_request;
            data_valid <= bank_valid & keep_bank;
            shift_valid <= data_valid & keep_data;
        end
    end

    always @(posedge clk) begin
        if (comp_start) begin
            request_job <= ~job;
            request_read <= 1'b1;
            request_symbols <= comp_symbols;
            request_phase <= 2'd0;
            request_group <= 3'd0;
            request_word_end <= 1'b0;
            request_last <= 1'b0;
            request_exps <= comp_symbols ? {8'd0, comp_exp_sym} : comp_exp_iq;
        end
        else begin
            request_job <= job;
            request_read <= next_read;
            request_symbols <= symbols;
            request_phase <= next_phase;
            request_group <= next_group;
            request_word_end <= next_word_end;
            request_last <= next_step == last_step;
            request_exps <= exps;
        end
        bank_job <= request_job;
        bank_read <= request_read;
        bank_symbols <= request_symbols;
        bank_phase <= request_phase;
        bank_group <= request_group;
        bank_word_end <= request_word_end;
        bank_last <= request_last;
        bank_exps <= request_exps;
        data_job <= bank_job;
        data_symbols <= bank_symbols;
        data_phase <= bank_phase;
        data_group <= bank_group;
        data_word_end <= bank_word_end;
        data_last <= bank_last;
        data_exps <= bank_exps;
        shift_symbols <= data_symbols;
        shift_group <= data_group;
        shift_word_end <= data_word_end;
        shift_last <= data_last;
    end

    // previous re, for lanes that straddle two res
    reg [127:0] previous;

    always @(posedge clk) begin
        if (bank_valid & bank_read & ~bank_symbols) begin
            previous <= iq_read_data;
        end
    end

    // lanes
    wire [17:0] item [0:LANES-1];

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            // the lane takes the previous re when its item lies in it while
            // the last lane's item lies in the current one
            localparam [3:0] ABOVE = 4'b1111 << (5 - LANES);
            localparam [3:0] BELOW = 4'b1111 >> k;
            localparam [3:0] STRADDLE = ABOVE & BELOW;
            localparam [1:0] LANE = k;
            wire [1:0]   antenna = data_phase + LANE;
            wire         straddle = STRADDLE[data_phase];
            wire [127:0] source = straddle ? previous : iq_read_data;
            wire [31:0]  iq_sample = source[32 * antenna +: 32];
            wire [3:0]   iq_exponent = data_exps[4 * antenna +: 4];
            wire [31:0]  sample;
            wire [3:0]   exponent;

            if (k < 2) begin : g_symbol
                assign sample = data_symbols ? sym_read_data[32 * k +: 32] : iq_sample;
                assign exponent = data_symbols ? data_exps[4 * k +: 4] : iq_exponent;
            end
            else begin : g_antenna
                assign sample = iq_sample;
                assign exponent = iq_exponent;
            end

            sfe_compressor_lane u_lane (
                .clk      (clk),
                .sample   (sample),
                .exponent (exponent),
                .item     (item[k])
            );
        end
    endgenerate

    // payload word, sent in the cycle its last items leave the lanes
    wire [11:0] slot_write;
    wire [215:0] slot_next;
    wire [5:0] pair_clk;

    genvar j;
    generate
        // a register for each slot, because an array written on several
        // clocks is kept as a memory
        for (j = 0; j < 12; j = j + 1) begin : g_slot
            localparam integer IQ_GROUP = j / LANES;
            localparam integer SYMBOL_GROUP = j / 2;
            reg [17:0] slot;
            wire iq_write = shift_valid & ~shift_symbols & (shift_group == IQ_GROUP[2:0]);
            wire symbol_write = shift_valid & shift_symbols & (shift_group == SYMBOL_GROUP[2:0]);
            wire [17:0] value = iq_write ? item[j % LANES] : (symbol_write ? item[j % 2] : slot);

            assign slot_write[j] = iq_write | symbol_write;
            assign slot_next[18 * j +: 18] = value;

            always @(posedge pair_clk[j / 2]) begin
                slot <= value;
            end
        end

        // slot pairs, written together at LANES = 4, while at LANES = 3 value
        // holds the slot of a pair that straddles a group
        for (j = 0; j < 6; j = j + 1) begin : g_pair
            sfe_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (slot_write[2 * j] | slot_write[2 * j + 1]),
                .test_enable (scan_en),
                .gated_clk   (pair_clk[j])
            );
        end
    endgenerate

    assign comp_word = {40'd0, slot_next};
    assign comp_word_valid = shift_valid & shift_word_end;
    assign comp_word_last = shift_valid & shift_last;

endmodule

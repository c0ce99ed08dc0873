module sfe_regs #(
    parameter LANES = 4
) (
    input  wire        clk_core,
    input  wire        core_reset,
    input  wire        core_active,
    input  wire        scan_en,
    input  wire        request,
    input  wire        request_write,
    input  wire [11:0] request_address,
    input  wire [31:0] request_wdata,
    output reg         acknowledge,
    output reg         busy,
    output reg  [31:0] response_rdata,
    output reg         response_error,
    output reg  [11:0] cfg_low,
    output reg  [11:0] cfg_high,
    output reg  [1:0]  cfg_shift,
    output reg         grant_valid,
    output reg  [5:0]  grant_user,
    output reg  [13:0] grant_amount,
    output wire        grant_write,
    output wire [5:0]  grant_write_user,
    input  wire        grant_done,
    output reg         state_read,
    output wire [5:0]  state_user,
    input  wire        state_done,
    input  wire [27:0] state_data,
    input  wire        count_malformed,
    input  wire        count_none,
    input  wire        count_iq,
    input  wire        count_sym,
    input  wire        count_llr,
    input  wire        count_late,
    input  wire        count_missing,
    input  wire        count_stale,
    input  wire        count_downgraded
);

    localparam [1:0] ACCESS_WAIT_IDLE = 2'd0;
    localparam [1:0] ACCESS_IDLE      = 2'd1;
    localparam [1:0] ACCESS_SERVE     = 2'd2;
    localparam [1:0] ACCESS_DONE      = 2'd3;

    localparam [11:0] ADDRESS_ID            = 12'h000;
    localparam [11:0] ADDRESS_STATUS        = 12'h004;
    localparam [11:0] ADDRESS_THRESHOLD     = 12'h008;
    localparam [11:0] ADDRESS_AVERAGE       = 12'h00C;
    localparam [11:0] ADDRESS_GRANT         = 12'h010;
    localparam [11:0] ADDRESS_USER_SELECT   = 12'h014;
    localparam [11:0] ADDRESS_USER_STATE    = 12'h018;
    localparam [11:0] ADDRESS_FORWARDED_IQ  = 12'h020;
    localparam [11:0] ADDRESS_FORWARDED_SYM = 12'h024;
    localparam [11:0] ADDRESS_FORWARDED_LLR = 12'h028;
    localparam [11:0] ADDRESS_NONE          = 12'h02C;
    localparam [11:0] ADDRESS_MALFORMED     = 12'h030;
    localparam [11:0] ADDRESS_LLR_LATE      = 12'h034;
    localparam [11:0] ADDRESS_LLR_MISSING   = 12'h038;
    localparam [11:0] ADDRESS_LLR_STALE     = 12'h03C;
    localparam [11:0] ADDRESS_DOWNGRADED    = 12'h040;

    // 0x04 in releases 1.0 and 1.1, 0x05 in releases 1.2 and 2.0; 0x06 from release 2.1, whose
    // counters clear on a write
    localparam [7:0] VERSION = 8'h06;

    // version byte from tie pairs
    wire [7:0] version;

    genvar version_bit;
    generate
        for (version_bit = 0; version_bit < 8; version_bit = version_bit + 1) begin : version_tie
            sfe_tie_pair #(
                .VALUE (VERSION[version_bit])
            ) u_tie_pair (
                .value (version[version_bit])
            );
        end
    endgenerate

    localparam [3:0] LANES_FIELD = LANES;

    // request from pclk
    wire request_sync;

    sfe_sync u_request_sync (
        .clk      (clk_core),
        .data_in  (request),
        .data_out (request_sync)
    );

    // register file
    reg [5:0]  user_select;
    reg [15:0] forwarded_iq;
    reg [15:0] forwarded_sym;
    reg [15:0] forwarded_llr;
    reg [15:0] none_count;
    reg [15:0] malformed_count;
    reg [15:0] late_count;
    reg [15:0] missing_count;
    reg [15:0] stale_count;
    reg [15:0] downgraded_count;

    assign state_user = user_select;

    // access state
    reg [1:0]  access_state;
    reg        access_write;
    reg [11:0] access_address;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [31:0] access_wdata;
    /* verilator lint_on UNUSEDSIGNAL */


    // read decode
    reg [31:0] read_value;
    reg        mapped;

    always @(*) begin
        read_value = 32'd0;
        mapped = 1'b1;
        case (access_address)
            ADDRESS_ID:            read_value = {16'h5FE0, 4'd0, LANES_FIELD, version};
            ADDRESS_STATUS:        read_value = {31'd0, grant_valid};
            ADDRESS_THRESHOLD:     read_value = {4'd0, cfg_high, 4'd0, cfg_low};
            ADDRESS_AVERAGE:       read_value = {30'd0, cfg_shift};
            ADDRESS_GRANT:         read_value = 32'd0;
            ADDRESS_USER_SELECT:   read_value = {26'd0, user_select};
            ADDRESS_USER_STATE:    read_value = {4'd0, state_data};
            ADDRESS_FORWARDED_IQ:  read_value = {16'd0, forwarded_iq};
            ADDRESS_FORWARDED_SYM: read_value = {16'd0, forwarded_sym};
            ADDRESS_FORWARDED_LLR: read_value = {16'd0, forwarded_llr};
            ADDRESS_NONE:          read_value = {16'd0, none_count};
            ADDRESS_MALFORMED:     read_value = {16'd0, malformed_count};
            ADDRESS_LLR_LATE:      read_value = {16'd0, late_count};
            ADDRESS_LLR_MISSING:   read_value = {16'd0, missing_count};
            ADDRESS_LLR_STALE:     read_value = {16'd0, stale_count};
            ADDRESS_DOWNGRADED:    read_value = {16'd0, downgraded_count};
            default:               mapped = 1'b0;
        endcase
    end

    // access steps
    wire serving;
    wire grant_access;
    wire state_access;
    wire answered;
    wire refused;
    wire access_ready;
    wire access_finish;

    assign serving = access_state == ACCESS_SERVE;
    assign grant_access = access_write & (access_address == ADDRESS_GRANT);
    assign state_access = ~access_write & (access_address == ADDRESS_USER_STATE);
    assign answered = state_read & state_done;
    assign refused = ~state_read & ~core_active;

    // a grant write waits for the pending grant, a state read for its answer
    assign access_ready = grant_access ? ~grant_valid : ~state_access;
    assign access_finish = serving & (answered | refused | ~state_read & access_ready);

    reg [1:0] access_next;

    always @(*) begin
        access_next = access_state;
        case (access_state)
            ACCESS_WAIT_IDLE: begin
                if (!request_sync) begin
                    access_next = ACCESS_IDLE;
                end
            end

            ACCESS_IDLE: begin
                if (request_sync) begin
                    access_next = ACCESS_SERVE;
                end
            end

            ACCESS_SERVE: begin
                if (access_finish) begin
                    access_next = ACCESS_DONE;
                end
            end

            default: begin
                if (!request_sync) begin
                    access_next = ACCESS_IDLE;
                end
            end
        endcase
    end

    // acknowledge and busy cross to pclk, so each comes straight from a flop
    always @(posedge clk_core) begin
        if (core_reset) begin
            access_state <= ACCESS_WAIT_IDLE;
            acknowledge <= 1'b0;
            busy <= 1'b1;
        end
        else begin
            access_state <= access_next;
            acknowledge <= access_next == ACCESS_DONE;
            busy <= access_next != ACCESS_IDLE;
        end
    end

    // the pclk side holds these stable while its request is high
    wire access_clk;

    sfe_clock_gate u_access_gate (
        .clk         (clk_core),
        .enable      ((access_state == ACCESS_IDLE) & request_sync),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always @(posedge access_clk) begin
        access_write <= request_write;
        access_address <= request_address;
        access_wdata <= request_wdata;
    end

    // response, unreset so that it stays stable through a core reset
    always @(posedge clk_core) begin
        if (access_finish) begin
            if (refused || !mapped) begin
                response_error <= 1'b1;
                response_rdata <= 32'd0;
            end
            else begin
                response_error <= 1'b0;
                response_rdata <= access_write ? 32'd0 : read_value;
            end
        end
    end

    // user state read
    always @(posedge clk_core) begin
        if (core_reset) begin
            state_read <= 1'b0;
        end
        else if (state_done) begin
            state_read <= 1'b0;
        end
        else if (serving && state_access && core_active) begin
            state_read <= 1'b1;
        end
    end

    // configuration
    wire write_enable;

    assign write_enable = serving & core_active & access_write & mapped;

    // thresholds
    wire threshold_write;
    wire threshold_clk;

    assign threshold_write = write_enable & (access_address == ADDRESS_THRESHOLD);

    sfe_clock_gate u_threshold_gate (
        .clk         (clk_core),
        .enable      (threshold_write | core_reset),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    always @(posedge threshold_clk) begin
        if (core_reset) begin
            cfg_low <= 12'h040;
            cfg_high <= 12'h0C0;
        end
        else begin
            cfg_low <= access_wdata[11:0];
            cfg_high <= access_wdata[27:16];
        end
    end

    always @(posedge clk_core) begin
        if (core_reset) begin
            cfg_shift <= 2'd2;
            user_select <= 6'd0;
        end
        else if (write_enable) begin
            if (access_address == ADDRESS_AVERAGE) begin
                cfg_shift <= access_wdata[1:0];
            end
            if (access_address == ADDRESS_USER_SELECT) begin
                user_select <= access_wdata[5:0];
            end
        end
    end

    // grant register; its load and user also go to the decision unit, which matches the grant
    // a cycle before it holds it
    wire grant_clk;

    assign grant_write = write_enable & grant_access & ~grant_valid;
    assign grant_write_user = access_wdata[5:0];

    always @(posedge clk_core) begin
        if (core_reset) begin
            grant_valid <= 1'b0;
        end
        else if (grant_write) begin
            grant_valid <= 1'b1;
        end
        else if (grant_done) begin
            grant_valid <= 1'b0;
        end
    end

    sfe_clock_gate u_grant_gate (
        .clk         (clk_core),
        .enable      (grant_write | core_reset),
        .test_enable (scan_en),
        .gated_clk   (grant_clk)
    );

    always @(posedge grant_clk) begin
        if (core_reset) begin
            grant_user <= 6'd0;
            grant_amount <= 14'd0;
        end
        else begin
            grant_user <= access_wdata[5:0];
            grant_amount <= access_wdata[29:16];
        end
    end

    // counter clears, one per counter, from a write that the register file accepts
    wire forwarded_iq_clear;
    wire forwarded_sym_clear;
    wire forwarded_llr_clear;
    wire none_clear;
    wire malformed_clear;
    wire late_clear;
    wire missing_clear;
    wire stale_clear;
    wire downgraded_clear;

    assign forwarded_iq_clear = write_enable & (access_address == ADDRESS_FORWARDED_IQ);
    assign forwarded_sym_clear = write_enable & (access_address == ADDRESS_FORWARDED_SYM);
    assign forwarded_llr_clear = write_enable & (access_address == ADDRESS_FORWARDED_LLR);
    assign none_clear = write_enable & (access_address == ADDRESS_NONE);
    assign malformed_clear = write_enable & (access_address == ADDRESS_MALFORMED);
    assign late_clear = write_enable & (access_address == ADDRESS_LLR_LATE);
    assign missing_clear = write_enable & (access_address == ADDRESS_LLR_MISSING);
    assign stale_clear = write_enable & (access_address == ADDRESS_LLR_STALE);
    assign downgraded_clear = write_enable & (access_address == ADDRESS_DOWNGRADED);

    // event counters
    always @(posedge clk_core) begin
        if (core_reset | forwarded_iq_clear) begin
            forwarded_iq <= 16'd0;
        end
        else begin
            forwarded_iq <= forwarded_iq + {15'd0, count_iq};
        end
    end

    always @(posedge clk_core) begin
        if (core_reset | forwarded_sym_clear) begin
            forwarded_sym <= 16'd0;
        end
        else begin
            forwarded_sym <= forwarded_sym + {15'd0, count_sym};
        end
    end

    always @(posedge clk_core) begin
        if (core_reset | forwarded_llr_clear) begin
            forwarded_llr <= 16'd0;
        end
        else begin
            forwarded_llr <= forwarded_llr + {15'd0, count_llr};
        end
    end

    always @(posedge clk_core) begin
        if (core_reset | none_clear) begin
            none_count <= 16'd0;
        end
        else begin
            none_count <= none_count + {15'd0, count_none};
        end
    end

    always @(posedge clk_core) begin
        if (core_reset | malformed_clear) begin
            malformed_count <= 16'd0;
        end
        else begin
            malformed_count <= malformed_count + {15'd0, count_malformed};
        end
    end

    always @(posedge clk_core) begin
        if (core_reset | late_clear) begin
            late_count <= 16'd0;
        end
        else begin
            late_count <= late_count + {15'd0, count_late};
        end
    end

    always @(posedge clk_core) begin
        if (core_reset | missing_clear) begin
            missing_count <= 16'd0;
        end
        else begin
            missing_count <= missing_count + {15'd0, count_missing};
        end
    end

    always @(posedge clk_core) begin
        if (core_reset | stale_clear) begin
            stale_count <= 16'd0;
        end
        else begin
            stale_count <= stale_count + {15'd0, count_stale};
        end
    end

    // downgrades load rarely, so the counter has a clock gate of its own, opened by a
    // downgrade or by the core reset or write that clears it
    wire downgraded_clk;

    sfe_clock_gate u_downgraded_gate (
        .clk         (clk_core),
        .enable      (count_downgraded | core_reset | downgraded_clear),
        .test_enable (scan_en),
        .gated_clk   (downgraded_clk)
    );

    always @(posedge downgraded_clk) begin
        if (core_reset | downgraded_clear) begin
            downgraded_count <= 16'd0;
        end
        else begin
            downgraded_count <= downgraded_count + 16'd1;
        end
    end

endmodule

module sfe_decision (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         core_reset,

    input  wire         re_end,
    input  wire [29:0]  re_tag,
    input  wire [3:0]   re_slot,
    input  wire [10:0]  sinr_value,
    input  wire [15:0]  exponent_iq,
    input  wire [7:0]   exponent_sym,

    input  wire [11:0]  cfg_low,
    input  wire [11:0]  cfg_high,
    input  wire [1:0]   cfg_shift,

    input  wire         grant_valid,
    input  wire [5:0]   grant_user,
    input  wire [13:0]  grant_amount,
    input  wire         grant_write,
    input  wire [5:0]   grant_write_user,
    output reg          grant_done,

    input  wire         state_read,
    input  wire [5:0]   state_user,
    output reg          state_done,
    output reg  [27:0]  state_data,

    output reg          clear_done,

    output reg          dec_valid,
    output reg  [3:0]   dec_slot,
    output reg  [1:0]   dec_mode,
    output reg  [29:0]  dec_tag,
    output reg  [15:0]  dec_exp_iq,
    output reg  [7:0]   dec_exp_sym,
    output reg  [11:0]  dec_avg,
    output reg  [10:0]  dec_sinr,
    output reg          count_none,
    output reg          count_downgraded
);

    localparam [1:0] MODE_NONE = 2'd0;
    localparam [1:0] MODE_IQ = 2'd1;
    localparam [1:0] MODE_SYMBOLS = 2'd2;
    localparam [1:0] MODE_LLR = 2'd3;

    function [13:0] limit_credit;
        input [14:0] credit;
        begin
            limit_credit = credit[14] ? 14'h3FFF : credit[13:0];
        end
    endfunction

    // user state memory
    reg         ram_ce;
    reg         ram_we;
    reg  [5:0]  ram_addr;
    reg  [27:0] ram_wdata;
    wire [27:0] ram_rdata;

    sfe_sram_64x28 u_user_state (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (ram_ce),
        .we      (ram_we),
        .addr    (ram_addr),
        .wdata   (ram_wdata),
        .rdata   (ram_rdata)
    );

    // pipeline stages, stage n being n cycles after the join of the last re
    reg  [6:2]  stage;
    reg  [29:0] tag;
    reg  [3:0]  slot;
    wire [5:0]  user = tag[21:16];

    always @(posedge clk) begin
        if (core_reset) begin
            stage <= 5'd0;
        end
        else begin
            stage <= {stage[5:2], re_end};
        end
    end

    // prbs are at least 12 cycles apart, so one copy of the tag lasts to stage 7
    wire tag_clk;

    sfe_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (re_end),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always @(posedge tag_clk) begin
        tag <= re_tag;
        slot <= re_slot;
    end

    // clear after reset
    reg       clearing;
    reg [5:0] clear_address;

    always @(posedge clk) begin
        if (core_reset) begin
            clearing <= 1'b1;
            clear_address <= 6'd0;
            clear_done <= 1'b0;
        end
        else begin
            if (clearing) begin
                clear_address <= clear_address + 6'd1;
            end
            if (clearing & (clear_address == 6'd63)) begin
                clearing <= 1'b0;
            end
            clear_done <= ~clearing;
        end
    end

    // grants and register reads use the port only while no prb is between
    // stage 1 and stage 6, so a side access (read, then write two cycles
    // later) never meets the pipeline read at stage 4 or its write at stage 7
    // and never overlaps the read-modify-write of the pipeline
    wire        pipeline_busy = re_end | (|stage[6:2]);
    wire        grant_request = grant_valid & ~grant_done;
    wire        state_request = state_read & ~state_done;
    reg         side_read;
    reg         side_data;
    reg         side_grant;
    reg  [5:0]  side_user;
    reg  [13:0] side_amount;
    wire [5:0]  side_user_next = grant_request ? grant_user : state_user;
    wire        launch = ~clearing & ~side_read & ~side_data & ~pipeline_busy & (grant_request | state_request);
    wire [13:0] side_credit = limit_credit({1'b0, ram_rdata[27:14]} + {1'b0, side_amount});

    always @(posedge clk) begin
        if (core_reset) begin
            side_read <= 1'b0;
            side_data <= 1'b0;
        end
        else begin
            side_read <= launch;
            side_data <= side_read;
        end
    end

    wire side_clk;

    sfe_clock_gate u_side_gate (
        .clk         (clk),
        .enable      (launch),
        .test_enable (scan_en),
        .gated_clk   (side_clk)
    );

    always @(posedge side_clk) begin
        side_grant <= grant_request;
        side_user <= side_user_next;
        side_amount <= grant_amount;
    end

    // stage 4: grant match for the merge of stage 5
    // it is taken from the next state of the grant register and of the tag, so a grant loaded at
    // the edge into stage 5 still merges and is never also applied in the register slots. the
    // amount is read in stage 5 from the grant register, which holds it while the grant waits.
    reg         merge;
    wire        grant_done_next = merge | (launch & grant_request);
    wire        grant_valid_next = grant_write | (grant_valid & ~grant_done);
    wire [5:0]  grant_user_next = grant_write ? grant_write_user : grant_user;
    wire        grant_request_next = grant_valid_next & ~grant_done_next;
    wire [5:0]  user_next = re_end ? re_tag[21:16] : user;

    always @(posedge clk) begin
        if (core_reset) begin
            merge <= 1'b0;
        end
        else begin
            merge <= stage[4] & grant_request_next & (grant_user_next == user_next);
        end
    end

    // stage 5: state word on rdata, grant taken when matched
    wire [11:0] stored_average = ram_rdata[11:0];
    wire [13:0] stored_credit = ram_rdata[27:14];
    reg  [11:0] average;
    reg  [12:0] difference;
    reg  [14:0] credit;
    reg         afford_iq;
    reg         afford_symbols;
    reg         afford_llr;
    reg  [10:0] sinr;

    wire compare_clk;

    sfe_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (stage[5]),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    always @(posedge compare_clk) begin
        average <= stored_average;
        difference <= {{2{sinr_value[10]}}, sinr_value} - {stored_average[11], stored_average};
        credit <= {1'b0, stored_credit} + {1'b0, merge ? grant_amount : 14'd0};
        afford_iq <= stored_credit >= 14'd5;
        afford_symbols <= stored_credit >= 14'd3;
        afford_llr <= stored_credit >= 14'd4;
        sinr <= sinr_value;
    end

    // stage 6: average, thresholds, mode, credit
    wire [12:0] step = $signed(difference) >>> cfg_shift;
    wire [12:0] new_average = {average[11], average} + step;
    wire        below_low = $signed(new_average) < $signed({cfg_low[11], cfg_low});
    wire        below_high = $signed(new_average) < $signed({cfg_high[11], cfg_high});
    reg  [1:0]  mode;
    reg  [13:0] new_credit;

    always @(*) begin
        if (below_low & afford_iq) begin
            mode = MODE_IQ;
        end
        else if (~below_low & ~below_high & afford_llr) begin
            mode = MODE_LLR;
        end
        else if (afford_symbols) begin
            mode = MODE_SYMBOLS;
        end
        else begin
            mode = MODE_NONE;
        end
    end

    // debit candidates are formed beside the compare and selected by the mode
    wire [13:0] credit_none = limit_credit(credit);
    wire [13:0] credit_iq = limit_credit(credit - 15'd5);
    wire [13:0] credit_symbols = limit_credit(credit - 15'd3);
    wire [13:0] credit_llr = limit_credit(credit - 15'd4);

    always @(*) begin
        case (mode)
            MODE_IQ: new_credit = credit_iq;
            MODE_SYMBOLS: new_credit = credit_symbols;
            MODE_LLR: new_credit = credit_llr;
            default: new_credit = credit_none;
        endcase
    end

    // the wanted mode is the one the average asks for: IQ below the low
    // threshold, LLR at or above the high one; a prb decided as symbols while
    // IQ or LLR was wanted was downgraded by its credit
    wire wanted_symbols = ~below_low & below_high;

    // stage 7: decision and write-back
    always @(posedge clk) begin
        if (core_reset) begin
            dec_valid <= 1'b0;
            count_none <= 1'b0;
            count_downgraded <= 1'b0;
        end
        else begin
            dec_valid <= stage[6];
            count_none <= stage[6] & (mode == MODE_NONE);
            count_downgraded <= stage[6] & (mode == MODE_SYMBOLS) & ~wanted_symbols;
        end
    end

    wire decision_clk;

    sfe_clock_gate u_decision_gate (
        .clk         (clk),
        .enable      (stage[6]),
        .test_enable (scan_en),
        .gated_clk   (decision_clk)
    );

    always @(posedge decision_clk) begin
        dec_slot <= slot;
        dec_mode <= mode;
        dec_tag <= tag;
        dec_exp_iq <= exponent_iq;
        dec_exp_sym <= exponent_sym;
        dec_avg <= new_average[11:0];
        dec_sinr <= sinr;
    end

    // port schedule: clear, pipeline read at stage 4, pipeline write at
    // stage 7, grant write, side read
    always @(posedge clk) begin
        if (core_reset) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
        end
        else begin
            ram_ce <= clearing | stage[3] | stage[6] | (side_data & side_grant) | launch;
            ram_we <= clearing | stage[6] | (side_data & side_grant);
        end
    end

    always @(posedge clk) begin
        if (clearing) begin
            ram_addr <= clear_address;
        end
        else if (stage[3] | stage[6]) begin
            ram_addr <= user;
        end
        else if (side_data) begin
            ram_addr <= side_user;
        end
        else if (launch) begin
            ram_addr <= side_user_next;
        end
    end

    // write data, same priority as the address
    wire wdata_load = clearing | (~stage[3] & (stage[6] | side_data));
    wire wdata_clk;

    sfe_clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      (wdata_load),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
    );

    always @(posedge wdata_clk) begin
        if (clearing) begin
            ram_wdata <= 28'd0;
        end
        else if (stage[6]) begin
            ram_wdata <= {new_credit, mode, new_average[11:0]};
        end
        else begin
            ram_wdata <= {side_credit, ram_rdata[13:0]};
        end
    end

    // answers to the register file
    always @(posedge clk) begin
        if (core_reset) begin
            grant_done <= 1'b0;
            state_done <= 1'b0;
        end
        else begin
            grant_done <= grant_done_next;
            state_done <= side_data & ~side_grant;
        end
    end

    wire state_data_clk;

    sfe_clock_gate u_state_data_gate (
        .clk         (clk),
        .enable      (side_data & ~side_grant),
        .test_enable (scan_en),
        .gated_clk   (state_data_clk)
    );

    always @(posedge state_data_clk) begin
        state_data <= ram_rdata;
    end

endmodule

module sfe_resets (
    input  wire clk_core,
    input  wire pclk,
    input  wire rst_core_n,
    input  wire presetn,
    input  wire scan_mode,
    input  wire clear_done,
    output wire core_reset,
    output wire div_reset,
    output wire quiesce,
    output wire mac_hold,
    output wire run,
    output wire divider_run,
    output wire core_active,
    output wire apb_reset
);

    localparam [2:0] PHASE_RUN     = 3'd0;
    localparam [2:0] PHASE_QUIESCE = 3'd1;
    localparam [2:0] PHASE_RESET   = 3'd2;
    localparam [2:0] PHASE_PARK    = 3'd3;
    localparam [2:0] PHASE_RELEASE = 3'd4;
    localparam [2:0] PHASE_CLEAR   = 3'd5;

    // synchronizers; only the reset outputs bypass them in scan mode, so that the
    // raw reset reaches no functional logic in functional mode
    wire core_sync_n;
    wire apb_sync_n;

    sfe_sync u_core_sync (
        .clk      (clk_core),
        .data_in  (rst_core_n),
        .data_out (core_sync_n)
    );

    sfe_sync u_apb_sync (
        .clk      (pclk),
        .data_in  (presetn),
        .data_out (apb_sync_n)
    );

    assign apb_reset = scan_mode ? ~presetn : ~apb_sync_n;

    // sequencer
    reg [2:0] phase;
    reg [3:0] count;
    reg [2:0] next_phase;
    reg [3:0] next_count;

    always @(*) begin
        next_phase = phase;
        next_count = count + 4'd1;
        case (phase)
            PHASE_RUN: begin
                next_count = 4'd0;
                if (!core_sync_n) begin
                    next_phase = PHASE_QUIESCE;
                end
            end

            PHASE_QUIESCE: begin
                if (count == 4'd11) begin
                    next_phase = PHASE_RESET;
                    next_count = 4'd0;
                end
            end

            // the reset phase holds at its last count while rst_core_n is low
            PHASE_RESET: begin
                if (count == 4'd7) begin
                    next_count = count;
                    if (core_sync_n) begin
                        next_phase = PHASE_PARK;
                        next_count = 4'd0;
                    end
                end
            end

            PHASE_PARK: begin
                if (!core_sync_n) begin
                    next_phase = PHASE_RESET;
                    next_count = 4'd0;
                end
                else if (count == 4'd3) begin
                    next_phase = PHASE_RELEASE;
                    next_count = 4'd0;
                end
            end

            PHASE_RELEASE: begin
                if (!core_sync_n) begin
                    next_phase = PHASE_RESET;
                    next_count = 4'd0;
                end
                else if (count == 4'd7) begin
                    next_phase = PHASE_CLEAR;
                    next_count = 4'd0;
                end
            end

            PHASE_CLEAR: begin
                next_count = 4'd0;
                if (!core_sync_n) begin
                    next_phase = PHASE_RESET;
                end
                else if (clear_done) begin
                    next_phase = PHASE_RUN;
                end
            end

            // unknown or illegal state at power-up
            default: begin
                next_phase = PHASE_QUIESCE;
                next_count = 4'd0;
            end
        endcase
    end

    // a reset held for 16 cycles forces the reset phase, so that a
    // sequencer that powers up in an unknown state becomes known
    reg [15:0] low_history;
    wire       held_low = &low_history;

    always @(posedge clk_core) begin
        low_history <= {low_history[14:0], ~core_sync_n};
    end

    always @(posedge clk_core) begin
        if (held_low) begin
            phase <= PHASE_RESET;
            count <= 4'd0;
        end
        else begin
            phase <= next_phase;
            count <= next_count;
        end
    end

    // registered phase outputs
    reg reset_active;
    reg quiesce_active;
    reg hold_active;
    reg divider_active;
    reg run_active;

    always @(posedge clk_core) begin
        if (held_low) begin
            reset_active <= 1'b1;
            quiesce_active <= 1'b0;
            hold_active <= 1'b1;
            divider_active <= 1'b1;
            run_active <= 1'b0;
        end
        else begin
            reset_active <= (next_phase == PHASE_RESET) | (next_phase == PHASE_PARK) | (next_phase == PHASE_RELEASE);
            quiesce_active <= next_phase == PHASE_QUIESCE;
            hold_active <= ((next_phase == PHASE_QUIESCE) & (next_count >= 4'd8)) | (next_phase == PHASE_RESET) | (next_phase == PHASE_PARK) | (next_phase == PHASE_RELEASE) | (next_phase == PHASE_CLEAR);
            divider_active <= next_phase != PHASE_PARK;
            run_active <= next_phase == PHASE_RUN;
        end
    end

    // the raw reset passes only through an AND with scan_mode, kept as a net of its own, so that
    // synthesis does not fold it into the gate enables that read core_reset, where scan_mode
    // would no longer visibly block it in functional mode
    (* keep *) wire reset_bypass;

    assign reset_bypass = scan_mode & ~rst_core_n;
    assign core_reset = reset_bypass | (~scan_mode & reset_active);
    assign div_reset = core_reset;
    assign quiesce = quiesce_active;
    assign mac_hold = hold_active;
    assign divider_run = divider_active;
    assign core_active = run_active;

    // run falls with the synchronized reset, one cycle ahead of the phase
    // registers, so that port readies registered from it are already low in
    // the first quiesce cycle
    assign run = run_active & core_sync_n;

endmodule

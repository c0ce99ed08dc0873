// Release 1.2 change restated over nets of release 1.1's netlist. Inputs named *_n are the QN
// outputs of release 1.1's flip-flops, which hold the register's value inverted; the *_old inputs
// are the nets on the D pins that the patch takes over. The submodule instance names give the new
// registers and the clock gate the names that synthesis of the patched RTL gives them.
module sfe_eco_patch (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire        reset_bypass,
    input  wire        reset_active_n,

    input  wire        stage6_n,
    input  wire [1:0]  mode,
    input  wire [11:0] new_average,
    input  wire        average11_n,
    input  wire [12:11] difference_n,
    input  wire [1:0]  cfg_shift_n,
    input  wire [11:0] cfg_low_n,
    input  wire [11:0] cfg_high_n,

    input  wire [1:0]  access_state_n,
    input  wire        access_write_n,
    input  wire [11:0] access_address_n,
    input  wire        state_read_n,
    input  wire        state_done_n,
    input  wire        run_active_n,
    input  wire [15:0] rdata_old,
    input  wire        error_old,
    output wire [15:0] rdata_new,
    output wire        error_new
);

    wire core_reset = reset_bypass | (~scan_mode & ~reset_active_n);
    wire count_downgraded;

    sfe_eco_decision u_decision (
        .clk              (clk),
        .core_reset       (core_reset),
        .stage6           (~stage6_n),
        .mode             (mode),
        .new_average      (new_average),
        .average11        (~average11_n),
        .difference       (~difference_n),
        .cfg_shift        (~cfg_shift_n),
        .cfg_low          (~cfg_low_n),
        .cfg_high         (~cfg_high_n),
        .count_downgraded (count_downgraded)
    );

    sfe_eco_regs u_regs (
        .clk_core         (clk),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .count_downgraded (count_downgraded),
        .access_state     (~access_state_n),
        .access_write     (~access_write_n),
        .access_address   (~access_address_n),
        .state_read       (~state_read_n),
        .state_done       (~state_done_n),
        .core_active      (~run_active_n),
        .rdata_old        (rdata_old),
        .error_old        (error_old),
        .rdata_new        (rdata_new),
        .error_new        (error_new)
    );

endmodule

module sfe_eco_decision (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        stage6,
    input  wire [1:0]  mode,
    input  wire [11:0] new_average,
    input  wire        average11,
    input  wire [12:11] difference,
    input  wire [1:0]  cfg_shift,
    input  wire [11:0] cfg_low,
    input  wire [11:0] cfg_high,
    output reg         count_downgraded
);

    // The netlist carries bits 11:0 of the 13-bit average sum, on the D pins of dec_avg. Bit 12
    // is rebuilt from the carry into bit 11, which those bits and the operands' top bits give.
    wire step12 = difference[12];
    wire step11 = (cfg_shift == 2'd0) ? difference[11] : difference[12];
    wire carry11 = new_average[11] ^ average11 ^ step11;
    wire carry12 = (average11 & step11) | (carry11 & (average11 ^ step11));
    wire [12:0] average_sum = {average11 ^ step12 ^ carry12, new_average};

    wire below_low = $signed(average_sum) < $signed({cfg_low[11], cfg_low});
    wire below_high = $signed(average_sum) < $signed({cfg_high[11], cfg_high});
    wire wanted_symbols = ~below_low & below_high;

    always @(posedge clk) begin
        if (core_reset) begin
            count_downgraded <= 1'b0;
        end
        else begin
            count_downgraded <= stage6 & (mode == 2'd2) & ~wanted_symbols;
        end
    end

endmodule

module sfe_eco_regs (
    input  wire        clk_core,
    input  wire        core_reset,
    input  wire        scan_en,
    input  wire        count_downgraded,
    input  wire [1:0]  access_state,
    input  wire        access_write,
    input  wire [11:0] access_address,
    input  wire        state_read,
    input  wire        state_done,
    input  wire        core_active,
    input  wire [15:0] rdata_old,
    input  wire        error_old,
    output wire [15:0] rdata_new,
    output wire        error_new
);

    reg [15:0] downgraded_count;
    wire downgraded_clk;

    sfe_clock_gate u_downgraded_gate (
        .clk         (clk_core),
        .enable      (count_downgraded | core_reset),
        .test_enable (scan_en),
        .gated_clk   (downgraded_clk)
    );

    always @(posedge downgraded_clk) begin
        if (core_reset) begin
            downgraded_count <= 16'd0;
        end
        else begin
            downgraded_count <= downgraded_count + 16'd1;
        end
    end

    // At 0x000 and 0x040 an access needs neither the grant nor the user state port, so it ends
    // in the first serving cycle unless a user state read is still outstanding.
    wire at_id = access_address == 12'h000;
    wire at_downgraded = access_address == 12'h040;
    wire finish = (access_state == 2'd2) & (~state_read | state_done);
    wire refused = ~state_read & ~core_active;
    wire answer = finish & ~refused & ~access_write;

    // release 1.1 answers 0x040 with an error and zero data, and the ID with version 0x04
    assign rdata_new = rdata_old
                     | ({16{answer & at_downgraded}} & downgraded_count)
                     | {15'd0, answer & at_id};
    assign error_new = error_old & ~(finish & ~refused & at_downgraded);

endmodule

// Release 2.1 change restated over nets of release 2.0's netlist. Inputs named *_n are the QN
// outputs of release 2.0's flip-flops, which hold the register's value inverted; core_reset is a
// net of the core reset tree. Each counter's new reset, active low, goes where release 2.0's
// netlist takes the inverted core reset into that counter's next state; the active-high copies go
// where it takes the core reset itself, which only seven of the counters do.
module sfe_eco_patch (
    input  wire        core_reset,
    input  wire [1:0]  access_state_n,
    input  wire        access_write_n,
    input  wire [11:0] access_address_n,
    input  wire        run_active_n,
    output wire [8:0]  counter_reset_n,
    output wire [6:0]  counter_reset
);

    localparam [1:0] ACCESS_SERVE = 2'd2;

    wire [1:0]  access_state = ~access_state_n;
    wire [11:0] access_address = ~access_address_n;
    wire        serving = access_state == ACCESS_SERVE;

    // counter writes are mapped, so the write enable needs no decode of the map
    wire write_enable = serving & ~run_active_n & ~access_write_n;

    // counters in the order of their addresses, 0x020 to 0x040
    wire [8:0] clear;

    genvar counter;
    generate
        for (counter = 0; counter < 9; counter = counter + 1) begin : counter_clear
            assign clear[counter] = write_enable & (access_address == 12'h020 + 12'd4 * counter);
            assign counter_reset_n[counter] = ~(core_reset | clear[counter]);
        end
    endgenerate

    // FORWARDED_IQ, _SYM, _LLR, MALFORMED, LLR_LATE, LLR_MISSING and DOWNGRADED
    assign counter_reset = ~{counter_reset_n[8], counter_reset_n[6:4], counter_reset_n[2:0]};

endmodule

module sfe_ingress (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         run,

    input  wire [127:0] eq_iq_tdata,
    input  wire         eq_iq_tvalid,
    input  wire         eq_iq_tlast,
    input  wire [29:0]  eq_iq_tuser,
    output wire         eq_iq_tready,

    input  wire [63:0]  eq_sym_tdata,
    input  wire         eq_sym_tvalid,
    input  wire         eq_sym_tlast,
    input  wire [29:0]  eq_sym_tuser,
    output wire         eq_sym_tready,

    input  wire [63:0]  eq_gn_tdata,
    input  wire         eq_gn_tvalid,
    input  wire         eq_gn_tlast,
    input  wire [29:0]  eq_gn_tuser,
    output wire         eq_gn_tready,

    input  wire         admit,
    input  wire         slot_release,

    output reg          re_valid,
    output reg  [3:0]   re_index,
    output reg  [3:0]   re_slot,
    output reg  [127:0] re_iq,
    output reg  [63:0]  re_sym,
    output reg  [63:0]  re_gn,
    output reg  [29:0]  re_tag,
    output reg          re_end,
    output wire         re_ending,
    output reg          re_abort,
    output reg          count_malformed
);

    // skid buffers, each entry {tlast, tuser, tdata}
    reg          iq_ready;
    reg          iq_head_valid;
    reg          iq_spare_valid;
    reg  [158:0] iq_head;
    reg  [158:0] iq_spare;
    wire         iq_push = eq_iq_tvalid & iq_ready;
    wire         iq_pop;
    wire         iq_head_load = ~iq_head_valid | iq_pop;

    reg          sym_ready;
    reg          sym_head_valid;
    reg          sym_spare_valid;
    reg  [94:0]  sym_head;
    reg  [94:0]  sym_spare;
    wire         sym_push = eq_sym_tvalid & sym_ready;
    wire         sym_pop;
    wire         sym_head_load = ~sym_head_valid | sym_pop;

    reg          gn_ready;
    reg          gn_head_valid;
    reg          gn_spare_valid;
    reg  [94:0]  gn_head;
    reg  [94:0]  gn_spare;
    wire         gn_push = eq_gn_tvalid & gn_ready;
    wire         gn_pop;
    wire         gn_head_load = ~gn_head_valid | gn_pop;

    assign eq_iq_tready = iq_ready;
    assign eq_sym_tready = sym_ready;
    assign eq_gn_tready = gn_ready;

    // tready is only high while the spare entry is empty, so a push never
    // meets a full spare and the spare can load on every push
    wire iq_spare_next = iq_spare_valid ? ~iq_pop : iq_push & iq_head_valid & ~iq_pop;
    wire sym_spare_next = sym_spare_valid ? ~sym_pop : sym_push & sym_head_valid & ~sym_pop;
    wire gn_spare_next = gn_spare_valid ? ~gn_pop : gn_push & gn_head_valid & ~gn_pop;

    always @(posedge clk) begin
        if (core_reset) begin
            iq_ready <= 1'b0;
            iq_head_valid <= 1'b0;
            iq_spare_valid <= 1'b0;
            sym_ready <= 1'b0;
            sym_head_valid <= 1'b0;
            sym_spare_valid <= 1'b0;
            gn_ready <= 1'b0;
            gn_head_valid <= 1'b0;
            gn_spare_valid <= 1'b0;
        end
        else begin
            iq_ready <= run & ~iq_spare_next;
            iq_head_valid <= (iq_head_valid & ~iq_pop) | iq_spare_valid | iq_push;
            iq_spare_valid <= iq_spare_next;
            sym_ready <= run & ~sym_spare_next;
            sym_head_valid <= (sym_head_valid & ~sym_pop) | sym_spare_valid | sym_push;
            sym_spare_valid <= sym_spare_next;
            gn_ready <= run & ~gn_spare_next;
            gn_head_valid <= (gn_head_valid & ~gn_pop) | gn_spare_valid | gn_push;
            gn_spare_valid <= gn_spare_next;
        end
    end

    always @(posedge clk) begin
        if (iq_push) begin
            iq_spare <= {eq_iq_tlast, eq_iq_tuser, eq_iq_tdata};
        end
        if (iq_head_load) begin
            iq_head <= iq_spare_valid ? iq_spare : {eq_iq_tlast, eq_iq_tuser, eq_iq_tdata};
        end
        if (sym_push) begin
            sym_spare <= {eq_sym_tlast, eq_sym_tuser, eq_sym_tdata};
        end
        if (sym_head_load) begin
            sym_head <= sym_spare_valid ? sym_spare : {eq_sym_tlast, eq_sym_tuser, eq_sym_tdata};
        end
        if (gn_push) begin
            gn_spare <= {eq_gn_tlast, eq_gn_tuser, eq_gn_tdata};
        end
        if (gn_head_load) begin
            gn_head <= gn_spare_valid ? gn_spare : {eq_gn_tlast, eq_gn_tuser, eq_gn_tdata};
        end
    end

    // head fields
    wire        iq_last = iq_head[158];
    wire        sym_last = sym_head[94];
    wire        gn_last = gn_head[94];
    wire [29:0] iq_user = iq_head[157:128];
    wire [29:0] sym_user = sym_head[93:64];
    wire [29:0] gn_user = gn_head[93:64];
    wire [7:0]  iq_sequence = iq_user[29:22];
    wire [7:0]  sym_sequence = sym_user[29:22];
    wire [7:0]  gn_sequence = gn_user[29:22];

    // join state
    reg  [3:0] index;
    reg        aligning;
    reg        iq_drain;
    reg        sym_drain;
    reg        gn_drain;
    reg  [3:0] slot;
    reg  [4:0] slots_used;

    wire heads_valid = iq_head_valid & sym_head_valid & gn_head_valid;
    wire draining = iq_drain | sym_drain | gn_drain;
    wire start = index == 4'd0;
    wire last_re = index == 4'd11;
    wire slot_free = ~slots_used[4];

    // framing checks on the three heads
    wire check = ~aligning & heads_valid & (~start | (admit & slot_free));
    wire tag_error = (iq_user != sym_user) | (iq_user != gn_user) | (~start & (iq_user != re_tag));
    wire last_error = last_re ? ~(iq_last & sym_last & gn_last) : (iq_last | sym_last | gn_last);
    wire accept = check & ~tag_error & ~last_error;
    wire reject = check & (tag_error | last_error);
    wire finish = accept & last_re;

    assign re_ending = finish;

    // realignment by sequence number, after every stream has passed its tlast
    // a distance of exactly 128 makes both streams older, which cannot happen
    // in legal traffic and avoids a deadlock if it does
    wire       compare = aligning & ~draining & heads_valid;
    wire [7:0] iq_to_sym = sym_sequence - iq_sequence;
    wire [7:0] iq_to_gn = gn_sequence - iq_sequence;
    wire [7:0] sym_to_gn = gn_sequence - sym_sequence;
    wire       iq_before_sym = (iq_to_sym != 8'd0) & (~iq_to_sym[7] | (iq_to_sym == 8'h80));
    wire       iq_before_gn = (iq_to_gn != 8'd0) & (~iq_to_gn[7] | (iq_to_gn == 8'h80));
    wire       sym_before_gn = (sym_to_gn != 8'd0) & (~sym_to_gn[7] | (sym_to_gn == 8'h80));
    wire       iq_older = iq_before_sym | iq_before_gn;
    wire       sym_older = iq_to_sym[7] | sym_before_gn;
    wire       gn_older = iq_to_gn[7] | sym_to_gn[7];
    wire       aligned = compare & ~iq_older & ~sym_older & ~gn_older;

    // the rejected beat is drained with the rest of its prb on every stream
    assign iq_pop = accept | reject | (iq_drain & iq_head_valid) | (compare & iq_older);
    assign sym_pop = accept | reject | (sym_drain & sym_head_valid) | (compare & sym_older);
    assign gn_pop = accept | reject | (gn_drain & gn_head_valid) | (compare & gn_older);

    always @(posedge clk) begin
        if (core_reset) begin
            index <= 4'd0;
            aligning <= 1'b0;
            iq_drain <= 1'b0;
            sym_drain <= 1'b0;
            gn_drain <= 1'b0;
        end
        else begin
            if (reject) begin
                index <= 4'd0;
            end
            else if (accept) begin
                index <= last_re ? 4'd0 : index + 4'd1;
            end

            if (reject) begin
                aligning <= 1'b1;
            end
            else if (aligned) begin
                aligning <= 1'b0;
            end

            if (reject | (compare & iq_older)) begin
                iq_drain <= ~iq_last;
            end
            else if (iq_drain & iq_head_valid & iq_last) begin
                iq_drain <= 1'b0;
            end

            if (reject | (compare & sym_older)) begin
                sym_drain <= ~sym_last;
            end
            else if (sym_drain & sym_head_valid & sym_last) begin
                sym_drain <= 1'b0;
            end

            if (reject | (compare & gn_older)) begin
                gn_drain <= ~gn_last;
            end
            else if (gn_drain & gn_head_valid & gn_last) begin
                gn_drain <= 1'b0;
            end
        end
    end

    // prb slots, released in order by the packer
    always @(posedge clk) begin
        if (core_reset) begin
            slot <= 4'd0;
            slots_used <= 5'd0;
        end
        else begin
            if (finish) begin
                slot <= slot + 4'd1;
            end
            if (finish & ~slot_release) begin
                slots_used <= slots_used + 5'd1;
            end
            else if (~finish & slot_release) begin
                slots_used <= slots_used - 5'd1;
            end
        end
    end

    // joined re
    always @(posedge clk) begin
        if (core_reset) begin
            re_valid <= 1'b0;
            re_end <= 1'b0;
            re_abort <= 1'b0;
            count_malformed <= 1'b0;
        end
        else begin
            re_valid <= accept;
            re_end <= finish;
            re_abort <= reject & ~start;
            count_malformed <= reject;
        end
    end

    always @(posedge clk) begin
        re_index <= index;
        re_slot <= slot;
        re_iq <= iq_head[127:0];
        re_sym <= sym_head[63:0];
        re_gn <= gn_head[63:0];
        if (accept) begin
            re_tag <= iq_user;
        end
    end

endmodule

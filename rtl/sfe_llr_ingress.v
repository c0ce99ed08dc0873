module sfe_llr_ingress (
    input  wire         clk,
    input  wire         clk_div4,
    input  wire         core_reset,
    input  wire         div_reset,
    input  wire         div4_strobe,
    input  wire         run,
    input  wire         scan_en,

    // llr port
    input  wire [511:0] llr_tdata,
    input  wire         llr_tvalid,
    input  wire         llr_tlast,
    input  wire [29:0]  llr_tuser,
    output reg          llr_tready,

    // beat to the llr write queue
    output wire         llr_write,
    output wire [7:0]   llr_write_address,
    output wire [255:0] llr_write_data,

    // window state from the packer
    input  wire         window_closed_valid,
    input  wire [7:0]   window_closed_seq,

    // oldest stored llr prb not yet matched
    output reg          llr_head_valid,
    output reg  [7:0]   llr_head_seq,
    output reg          llr_head_closed_valid,
    output reg  [7:0]   llr_head_closed_seq,
    output reg  [5:0]   llr_head_slot,

    // matching and release from the packer
    input  wire         llr_pop,
    input  wire         llr_pop_discard,
    input  wire         llr_pop_stale,
    input  wire         llr_free,
    input  wire [5:0]   llr_free_slot,

    output reg          count_stale
);

    localparam SLOTS = 42;

    // saturation to 4 bits
    wire [255:0] saturated;

    genvar j;
    generate
        for (j = 0; j < 64; j = j + 1) begin : g_saturate
            wire [7:0] value = llr_tdata[8 * j +: 8];
            wire       fits = value[7:3] == {5{value[3]}};
            assign saturated[4 * j +: 4] = fits ? value[3:0] : {value[7], {3{~value[7]}}};
        end
    endgenerate

    // west crossing, clk_div4 side
    reg         llr_capture_valid;
    reg         llr_capture_last;
    reg [29:0]  llr_capture_tag;
    reg [255:0] llr_capture_data;
    reg         llr_space;

    always @(posedge clk_div4) begin
        if (div_reset) begin
            llr_tready <= 1'b0;
            llr_capture_valid <= 1'b0;
        end
        else begin
            llr_tready <= run & llr_space;
            llr_capture_valid <= llr_tvalid & llr_tready;
        end
    end

    always @(posedge clk_div4) begin
        if (llr_tvalid & llr_tready) begin
            llr_capture_last <= llr_tlast;
            llr_capture_tag <= llr_tuser;
            llr_capture_data <= saturated;
        end
    end

    // the capture registers are read in the core cycle after a clk_div4 edge
    reg div4_after;

    always @(posedge clk) begin
        if (core_reset) begin
            div4_after <= 1'b0;
        end
        else begin
            div4_after <= div4_strobe;
        end
    end

    // framing
    reg  [1:0]  beat_count;
    reg         bad;
    reg  [29:0] prb_tag;
    reg  [5:0]  write_slot;
    reg  [7:0]  write_base;

    wire beat = div4_after & llr_capture_valid;
    wire first = beat_count == 2'd0;
    wire tag_ok = first | (llr_capture_tag == prb_tag);
    wire position_ok = llr_capture_last ? (beat_count == 2'd2) : ~beat_count[1];
    wire good = beat & ~bad & tag_ok & position_ok;
    wire error = beat & ~bad & ~(tag_ok & position_ok);
    wire complete = good & llr_capture_last;

    assign llr_write = good;
    assign llr_write_address = write_base + {5'd0, beat_count, 1'b0};
    assign llr_write_data = llr_capture_data;

    always @(posedge clk) begin
        if (core_reset) begin
            beat_count <= 2'd0;
            bad <= 1'b0;
        end
        else if (beat) begin
            if (llr_capture_last) begin
                beat_count <= 2'd0;
                bad <= 1'b0;
            end
            else begin
                beat_count <= (beat_count == 2'd3) ? 2'd3 : beat_count + 2'd1;
                bad <= bad | error;
            end
        end
    end

    wire tag_clk;

    sfe_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (beat & first),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always @(posedge tag_clk) begin
        prb_tag <= llr_capture_tag;
    end

    // slot list: written at completion, matched in order, freed in order
    reg [7:0] entry_seq [0:SLOTS-1];
    reg [7:0] entry_closed_seq [0:SLOTS-1];
    reg       entry_closed_valid [0:SLOTS-1];
    reg       entry_done [0:SLOTS-1];
    reg [5:0] match_slot;
    reg [5:0] match_next;
    reg [5:0] free_slot;
    reg [5:0] unmatched;
    reg [5:0] stored;

    wire [5:0] write_next = (write_slot == SLOTS - 1) ? 6'd0 : write_slot + 6'd1;
    wire [5:0] match_after = (match_next == SLOTS - 1) ? 6'd0 : match_next + 6'd1;
    wire [5:0] free_next = (free_slot == SLOTS - 1) ? 6'd0 : free_slot + 6'd1;
    // the slot indices wrap at SLOTS - 1; the reads are bounded so that no index past the
    // lists gives an unknown value
    wire       free_in_range = free_slot < SLOTS;
    wire       match_in_range = match_next < SLOTS;
    wire       release_slot = (stored != 6'd0) & free_in_range & entry_done[free_slot];
    wire [5:0] unmatched_next = unmatched + {5'd0, complete} - {5'd0, llr_pop};

    always @(posedge clk) begin
        if (core_reset) begin
            write_slot <= 6'd0;
            write_base <= 8'd0;
            free_slot <= 6'd0;
            unmatched <= 6'd0;
            stored <= 6'd0;
        end
        else begin
            if (complete) begin
                write_slot <= write_next;
                write_base <= (write_slot == SLOTS - 1) ? 8'd0 : write_base + 8'd6;
            end
            if (release_slot) begin
                free_slot <= free_next;
            end
            unmatched <= unmatched_next;
            stored <= stored + {5'd0, complete} - {5'd0, release_slot};
        end
    end

    // the slot lists take the clk_div4 tag and completion, so they stay on the
    // ungated clock of the west crossing
    always @(posedge clk) begin
        if (complete) begin
            entry_seq[write_slot] <= llr_capture_tag[29:22];
            entry_closed_seq[write_slot] <= window_closed_seq;
            entry_closed_valid[write_slot] <= window_closed_valid;
        end
    end

    genvar t;
    generate
        for (t = 0; t < SLOTS; t = t + 1) begin : g_done
            localparam [5:0] SLOT = t;

            always @(posedge clk) begin
                if (core_reset) begin
                    entry_done[t] <= 1'b0;
                end
                else if (complete & (write_slot == SLOT)) begin
                    entry_done[t] <= 1'b0;
                end
                else if (llr_pop & llr_pop_discard & (match_slot == SLOT)) begin
                    entry_done[t] <= 1'b1;
                end
                else if (llr_free & (llr_free_slot == SLOT)) begin
                    entry_done[t] <= 1'b1;
                end
            end
        end
    endgenerate

    // head of the unmatched entries, taken straight from the beat when the
    // entry completes into an empty head
    wire bypass_after_pop = complete & (write_slot == match_next);
    wire bypass_empty = complete & (unmatched == 6'd0);

    always @(posedge clk) begin
        if (core_reset) begin
            llr_head_valid <= 1'b0;
        end
        else begin
            llr_head_valid <= unmatched_next != 6'd0;
        end
    end

    // match pointers, moved on each pop
    wire match_clk;

    sfe_clock_gate u_match_gate (
        .clk         (clk),
        .enable      (llr_pop | core_reset),
        .test_enable (scan_en),
        .gated_clk   (match_clk)
    );

    always @(posedge match_clk) begin
        if (core_reset) begin
            match_slot <= 6'd0;
            match_next <= 6'd1;
            llr_head_slot <= 6'd0;
        end
        else begin
            match_slot <= match_next;
            match_next <= match_after;
            llr_head_slot <= match_next;
        end
    end

    always @(posedge clk) begin
        if (llr_pop ? bypass_after_pop : bypass_empty) begin
            llr_head_seq <= llr_capture_tag[29:22];
            llr_head_closed_seq <= window_closed_seq;
            llr_head_closed_valid <= window_closed_valid;
        end
        else if (llr_pop) begin
            llr_head_seq <= match_in_range ? entry_seq[match_next] : 8'd0;
            llr_head_closed_seq <= match_in_range ? entry_closed_seq[match_next] : 8'd0;
            llr_head_closed_valid <= match_in_range & entry_closed_valid[match_next];
        end
    end

    // llr_tready covers the beat already accepted at this clk_div4 edge, so
    // a new prb is admitted only with a slot beyond the one in progress
    wire       in_progress = (beat_count != 2'd0) | bad;
    wire [5:0] committed = stored + {5'd0, in_progress};

    always @(posedge clk) begin
        if (core_reset) begin
            llr_space <= 1'b0;
        end
        else begin
            llr_space <= (committed < SLOTS) | (beat_count == 2'd1) | bad;
        end
    end

    // stale count from framing errors and from the packer, one pulse a cycle
    reg  [2:0] stale_pending;
    wire [3:0] stale_total = {1'b0, stale_pending} + {3'd0, error} + {3'd0, llr_pop & llr_pop_stale};

    always @(posedge clk) begin
        if (core_reset) begin
            stale_pending <= 3'd0;
            count_stale <= 1'b0;
        end
        else begin
            count_stale <= stale_total != 4'd0;
            stale_pending <= (stale_total == 4'd0) ? 3'd0 : stale_total[2:0] - 3'd1;
        end
    end

endmodule

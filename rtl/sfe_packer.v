module sfe_packer #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         clk_div2,
    input  wire         core_reset,
    input  wire         div_reset,
    input  wire         div2_strobe,
    input  wire         quiesce,
    input  wire         mac_hold,
    input  wire         scan_en,

    // joined re, for pacing
    input  wire         re_valid,
    input  wire [3:0]   re_index,
    input  wire         re_end,
    input  wire         re_ending,
    output reg          admit,
    output reg          slot_release,

    // decision
    input  wire         dec_valid,
    input  wire [3:0]   dec_slot,
    input  wire [1:0]   dec_mode,
    input  wire [29:0]  dec_tag,
    input  wire [15:0]  dec_exp_iq,
    input  wire [7:0]   dec_exp_sym,
    input  wire [11:0]  dec_avg,
    input  wire [10:0]  dec_sinr,

    // compressor
    output wire         comp_start,
    output wire         comp_symbols,
    output wire [3:0]   comp_slot,
    output wire [15:0]  comp_exp_iq,
    output wire [7:0]   comp_exp_sym,
    output wire         comp_cancel,
    output wire         comp_room,
    input  wire         comp_ready,
    input  wire         comp_reserve,
    input  wire         comp_done,
    input  wire         comp_word_valid,
    input  wire         comp_word_last,
    input  wire [255:0] comp_word,

    // llr payload reads
    output reg          llr_read,
    output reg  [7:0]   llr_read_address,
    input  wire [127:0] llr_read_data,

    // llr matching
    output reg          window_closed_valid,
    output reg  [7:0]   window_closed_seq,
    input  wire         llr_head_valid,
    input  wire [7:0]   llr_head_seq,
    input  wire         llr_head_closed_valid,
    input  wire [7:0]   llr_head_closed_seq,
    input  wire [5:0]   llr_head_slot,
    output wire         llr_pop,
    output wire         llr_pop_discard,
    output wire         llr_pop_stale,
    output reg          llr_free,
    output reg  [5:0]   llr_free_slot,

    // mac port, clk_div2
    output reg  [255:0] mac_tdata,
    output reg          mac_tvalid,
    output reg          mac_tlast,
    output reg          mac_tuser,
    input  wire         mac_tready,

    // counter pulses
    output reg          count_iq,
    output reg          count_sym,
    output reg          count_llr,
    output reg          count_late,
    output reg          count_missing
);

    localparam STEPS = 48 / LANES;
    localparam DEPTH = 4;

    localparam MODE_NONE = 2'd0;
    localparam MODE_IQ = 2'd1;
    localparam MODE_SYM = 2'd2;
    localparam MODE_LLR = 2'd3;

    // decision queue, each entry on its own gated clock and in registers of
    // its own, because an array written on several clocks is kept as a memory
    wire [3:0]  queued_slot [0:3];
    wire [1:0]  queued_mode [0:3];
    wire [29:0] queued_tag [0:3];
    wire [15:0] queued_exp_iq [0:3];
    wire [7:0]  queued_exp_sym [0:3];
    wire [11:0] queued_avg [0:3];
    wire [10:0] queued_sinr [0:3];
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg  [2:0]  queue_count;

    wire        queue_empty = queue_count == 3'd0;
    wire        job_valid = queue_empty ? dec_valid : 1'b1;
    wire [3:0]  job_slot = queue_empty ? dec_slot : queued_slot[queue_read];
    wire [1:0]  job_mode = queue_empty ? dec_mode : queued_mode[queue_read];
    wire [29:0] job_tag = queue_empty ? dec_tag : queued_tag[queue_read];
    wire [15:0] job_exp_iq = queue_empty ? dec_exp_iq : queued_exp_iq[queue_read];
    wire [7:0]  job_exp_sym = queue_empty ? dec_exp_sym : queued_exp_sym[queue_read];
    wire [11:0] job_avg = queue_empty ? dec_avg : queued_avg[queue_read];
    wire [10:0] job_sinr = queue_empty ? dec_sinr : queued_sinr[queue_read];

    // dispatch
    reg        match_active;
    reg        match_llr;
    reg [7:0]  match_seq;
    reg        speculative;
    reg        header_pending;
    reg        header_ready;
    reg        reader_active;
    reg [2:0]  committed;
    wire       match_done;

    wire engine_free = comp_ready & ~reader_active & (~match_active | match_done) & ~header_pending;
    wire dispatch = job_valid & engine_free & ((job_mode == MODE_NONE) | (committed < DEPTH));
    wire dispatch_none = dispatch & (job_mode == MODE_NONE);
    wire dispatch_packet = dispatch & (job_mode != MODE_NONE);
    wire queue_push = dec_valid & ~(queue_empty & dispatch);
    wire queue_pop = ~queue_empty & dispatch;

    always @(posedge clk) begin
        if (core_reset) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
        end
        else begin
            if (queue_push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
        end
    end

    // queue entries
    wire [3:0] queue_clk;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_queue
            localparam [1:0] INDEX = entry;
            reg [3:0]  queue_slot;
            reg [1:0]  queue_mode;
            reg [29:0] queue_tag;
            reg [15:0] queue_exp_iq;
            reg [7:0]  queue_exp_sym;
            reg [11:0] queue_avg;
            reg [10:0] queue_sinr;

            sfe_clock_gate u_queue_gate (
                .clk         (clk),
                .enable      (queue_push & (queue_write == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (queue_clk[entry])
            );

            always @(posedge queue_clk[entry]) begin
                queue_slot <= dec_slot;
                queue_mode <= dec_mode;
                queue_tag <= dec_tag;
                queue_exp_iq <= dec_exp_iq;
                queue_exp_sym <= dec_exp_sym;
                queue_avg <= dec_avg;
                queue_sinr <= dec_sinr;
            end

            assign queued_slot[entry] = queue_slot;
            assign queued_mode[entry] = queue_mode;
            assign queued_tag[entry] = queue_tag;
            assign queued_exp_iq[entry] = queue_exp_iq;
            assign queued_exp_sym[entry] = queue_exp_sym;
            assign queued_avg[entry] = queue_avg;
            assign queued_sinr[entry] = queue_sinr;
        end
    endgenerate

    // an llr decision starts reading its symbols at once, and the read is
    // cancelled when its llrs are matched inside the window
    assign comp_start = dispatch_packet;
    assign comp_symbols = job_mode != MODE_IQ;
    assign comp_slot = job_slot;
    assign comp_exp_iq = job_exp_iq;
    assign comp_exp_sym = job_exp_sym;

    // delivery window, closed two cycles after the decision
    reg       window_pending;
    reg [7:0] window_seq;

    always @(posedge clk) begin
        if (core_reset) begin
            window_pending <= 1'b0;
            window_closed_valid <= 1'b0;
        end
        else begin
            window_pending <= dec_valid;
            if (window_pending) begin
                window_closed_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        window_seq <= dec_tag[29:22];
    end

    wire window_clk;

    sfe_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_pending),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        window_closed_seq <= window_seq;
    end

    // llr matching
    wire [7:0] head_behind = match_seq - llr_head_seq;
    wire [7:0] head_ahead = llr_head_seq - match_seq;
    wire [7:0] head_closed_behind = match_seq - llr_head_closed_seq;
    wire [7:0] window_behind = match_seq - window_closed_seq;
    wire       head_older = (head_behind != 8'd0) & ~head_behind[7];
    wire       head_same = head_ahead == 8'd0;
    wire       head_in_time = ~llr_head_closed_valid | ((head_closed_behind != 8'd0) & ~head_closed_behind[7]);
    wire       window_closed = window_closed_valid & ((window_behind == 8'd0) | window_behind[7]);

    // every decision is matched against the llr prbs completed inside its
    // window, so one that completed later is left for the next decision
    wire head_counts = match_active & llr_head_valid & head_in_time;
    wire match_older = head_counts & head_older;
    wire match_same = head_counts & head_same;
    wire match_newer = head_counts & ~head_older & ~head_same;
    wire match_after = match_active & llr_head_valid & ~head_in_time;
    wire match_empty = match_active & ~llr_head_valid;
    wire match_closed = match_after | (match_empty & window_closed);
    wire take = match_llr & match_same;
    wire late = match_llr & match_closed;
    wire missing = match_llr & match_newer;

    assign match_done = match_same | match_newer | match_closed;
    assign llr_pop = match_older | match_same;
    assign llr_pop_discard = ~take;
    assign llr_pop_stale = match_older & match_llr;
    assign comp_cancel = take;
    assign comp_room = (committed < DEPTH) & ~speculative;

    always @(posedge clk) begin
        if (core_reset) begin
            match_active <= 1'b0;
            speculative <= 1'b0;
        end
        else begin
            if (dispatch) begin
                match_active <= 1'b1;
            end
            else if (match_done) begin
                match_active <= 1'b0;
            end

            if (dispatch) begin
                speculative <= job_mode == MODE_LLR;
            end
            else if (match_done) begin
                speculative <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (dispatch) begin
            match_llr <= job_mode == MODE_LLR;
            match_seq <= job_tag[29:22];
        end
    end

    // llr reader, one bank read at most every second cycle
    reg [7:0] reader_base;
    reg [2:0] reader_count;
    reg [5:0] reader_slot;

    wire [7:0] take_base = {llr_head_slot, 2'b00} + {1'b0, llr_head_slot, 1'b0};
    wire       reader_word_end = reader_count[0];
    wire       reader_issue = reader_active & ~llr_read & (~reader_word_end | (committed < DEPTH));
    wire       reader_reserve = reader_issue & reader_word_end;
    wire       reader_last = reader_issue & (reader_count == 3'd5);

    always @(posedge clk) begin
        if (core_reset) begin
            reader_active <= 1'b0;
            llr_read <= 1'b0;
            llr_free <= 1'b0;
        end
        else begin
            if (take) begin
                reader_active <= 1'b1;
            end
            else if (reader_last) begin
                reader_active <= 1'b0;
            end
            llr_read <= take | reader_issue;
            llr_free <= reader_last;
        end
    end

    // reader registers
    wire reader_clk;
    wire address_clk;

    sfe_clock_gate u_reader_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (reader_clk)
    );

    always @(posedge reader_clk) begin
        reader_base <= take_base;
        reader_slot <= llr_head_slot;
    end

    sfe_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (take | reader_issue),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always @(posedge address_clk) begin
        if (take) begin
            reader_count <= 3'd1;
            llr_read_address <= take_base;
        end
        else begin
            reader_count <= reader_count + 3'd1;
            llr_read_address <= reader_base + {5'd0, reader_count};
        end
    end

    always @(posedge clk) begin
        if (reader_last) begin
            llr_free_slot <= reader_slot;
        end
    end

    // llr words, carried east through one more register
    reg         read_odd;
    reg         read_last;
    reg         bank_valid;
    reg         bank_odd;
    reg         bank_last;
    reg         data_valid;
    reg         data_odd;
    reg         data_last;
    reg         east_valid;
    reg         east_odd;
    reg         east_last;
    reg [127:0] llr_east;
    reg [127:0] llr_low;

    always @(posedge clk) begin
        if (core_reset) begin
            bank_valid <= 1'b0;
            data_valid <= 1'b0;
            east_valid <= 1'b0;
        end
        else begin
            bank_valid <= llr_read;
            data_valid <= bank_valid;
            east_valid <= data_valid;
        end
    end

    always @(posedge clk) begin
        read_odd <= ~take & reader_count[0];
        read_last <= ~take & (reader_count == 3'd5);
        bank_odd <= read_odd;
        bank_last <= read_last;
        data_odd <= bank_odd;
        data_last <= bank_last;
        east_odd <= data_odd;
        east_last <= data_last;
    end

    // llr word halves
    wire east_clk;
    wire low_clk;

    sfe_clock_gate u_east_gate (
        .clk         (clk),
        .enable      (data_valid),
        .test_enable (scan_en),
        .gated_clk   (east_clk)
    );

    always @(posedge east_clk) begin
        llr_east <= llr_read_data;
    end

    sfe_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (east_valid & ~east_odd),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    always @(posedge low_clk) begin
        llr_low <= llr_east;
    end

    wire llr_word_valid = east_valid & east_odd;
    wire llr_word_last = east_valid & east_last;

    // header of the job being sent
    reg [29:0] header_tag;
    reg [1:0]  header_kind;
    reg [15:0] header_exps;
    reg [11:0] header_avg;
    reg [10:0] header_sinr;
    reg        header_fallback;
    reg        previous_done;

    wire write_word = comp_word_valid | llr_word_valid;
    wire write_header = header_pending & header_ready & previous_done & ~write_word;
    wire write_last = comp_word_valid ? comp_word_last : llr_word_last;

    always @(posedge clk) begin
        if (core_reset) begin
            header_pending <= 1'b0;
            header_ready <= 1'b0;
            previous_done <= 1'b1;
        end
        else begin
            if (dispatch_packet) begin
                header_pending <= 1'b1;
            end
            else if (write_header) begin
                header_pending <= 1'b0;
            end

            if (dispatch_packet) begin
                header_ready <= job_mode != MODE_LLR;
            end
            else if (take | late | missing) begin
                header_ready <= 1'b1;
            end

            if (write_word & write_last) begin
                previous_done <= 1'b1;
            end
            else if (write_header) begin
                previous_done <= 1'b0;
            end
        end
    end

    // header fields
    wire header_clk;

    sfe_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (dispatch_packet),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk) begin
        header_tag <= job_tag;
        header_avg <= job_avg;
        header_sinr <= job_sinr;
    end

    always @(posedge clk) begin
        if (dispatch_packet) begin
            header_kind <= job_mode;
            header_exps <= (job_mode == MODE_IQ) ? job_exp_iq : {8'd0, job_exp_sym};
            header_fallback <= 1'b0;
        end
        else if (take) begin
            header_exps <= 16'd0;
        end
        else if (late | missing) begin
            header_kind <= MODE_SYM;
            header_fallback <= 1'b1;
        end
    end

    wire [255:0] header_word = {181'd0, header_sinr, 3'd0, header_fallback, header_avg, header_exps, header_kind, header_tag};
    wire [255:0] write_data = comp_word_valid ? comp_word : (llr_word_valid ? {llr_east, llr_low} : header_word);
    wire         write = write_word | write_header;

    // output buffer, each entry on its own gated clock
    wire [255:0] buffered_data [0:DEPTH-1];
    wire         buffered_last [0:DEPTH-1];
    reg  [1:0]   buffer_write;
    reg  [1:0]   buffer_read;
    reg  [2:0]   buffer_count;

    // east crossing, clk_core side
    reg [255:0] out_data;
    reg         out_valid;
    reg         out_last;
    reg         out_user;
    reg         out_withdraw;
    reg         handed_open;

    // copy of the output stage, to learn what the clk_div2 registers did
    reg div2_after;
    reg seen_valid;
    reg seen_withdraw;
    reg stage_valid;
    reg [2:0] quiesce_count;

    // east crossing, mac_tready on clk_div2
    reg mac_ready_capture;

    // in the quiesce phase the words already in the output stage and in out_*
    // still leave in order, and the abort word follows them while the packet
    // is open; every word is withdrawn from the clk_div2 edge that ends the
    // first 8 quiesce cycles on
    wire ending = quiesce | mac_hold;
    wire withdraw = mac_hold | (quiesce & (quiesce_count >= 3'd5));
    wire stage_load = ~stage_valid | mac_ready_capture;
    wire out_taken = div2_after & ~seen_withdraw & (~seen_valid | stage_load);
    wire out_free = out_taken & ~ending;
    wire abort_load = out_taken & ending & ~withdraw;
    wire buffer_empty = buffer_count == 3'd0;
    wire bypass = out_free & buffer_empty & write;
    wire buffer_pop = out_free & ~buffer_empty;
    wire buffer_push = write & ~bypass;
    wire next_valid = ~buffer_empty | write;
    wire next_last = buffer_empty ? write_last & write_word : buffered_last[buffer_read];
    wire [2:0] reserve = {2'd0, dispatch_packet} + {2'd0, comp_reserve} + {2'd0, reader_reserve};

    always @(posedge clk) begin
        if (core_reset) begin
            buffer_write <= 2'd0;
            buffer_read <= 2'd0;
            buffer_count <= 3'd0;
            committed <= 3'd0;
        end
        else begin
            if (buffer_push) begin
                buffer_write <= buffer_write + 2'd1;
            end
            if (buffer_pop) begin
                buffer_read <= buffer_read + 2'd1;
            end
            buffer_count <= buffer_count + {2'd0, buffer_push} - {2'd0, buffer_pop};
            committed <= committed + reserve - {2'd0, buffer_pop | bypass};
        end
    end

    // buffer entries
    wire [DEPTH-1:0] buffer_clk;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_buffer
            localparam [1:0] INDEX = entry;
            reg [255:0] buffer_data;
            reg         buffer_last;

            sfe_clock_gate u_buffer_gate (
                .clk         (clk),
                .enable      (buffer_push & (buffer_write == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (buffer_clk[entry])
            );

            always @(posedge buffer_clk[entry]) begin
                buffer_data <= write_data;
                buffer_last <= write_last & write_word;
            end

            assign buffered_data[entry] = buffer_data;
            assign buffered_last[entry] = buffer_last;
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            out_user <= 1'b0;
            out_withdraw <= 1'b0;
            handed_open <= 1'b0;
        end
        else begin
            out_withdraw <= withdraw;
            if (withdraw) begin
                out_valid <= 1'b0;
            end
            // abort word, behind the last word handed on
            else if (abort_load) begin
                out_valid <= handed_open;
                out_last <= 1'b1;
                out_user <= 1'b1;
                handed_open <= 1'b0;
            end
            else if (out_free) begin
                out_valid <= next_valid;
                out_last <= next_last;
                out_user <= 1'b0;
                if (next_valid) begin
                    handed_open <= ~next_last;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (abort_load) begin
            out_data <= 256'd0;
        end
        else if (out_free) begin
            out_data <= buffer_empty ? write_data : buffered_data[buffer_read];
        end
    end

    // the output stage loads from out_* only at clk_div2 edges, so its copy is
    // updated in the core cycle that follows each edge, from the values that
    // out_* held just before it
    always @(posedge clk) begin
        if (core_reset) begin
            div2_after <= 1'b0;
            seen_valid <= 1'b0;
            seen_withdraw <= 1'b0;
            stage_valid <= 1'b0;
            quiesce_count <= 3'd0;
        end
        else begin
            div2_after <= div2_strobe;
            seen_valid <= out_valid;
            seen_withdraw <= out_withdraw;
            if (div2_after) begin
                if (seen_withdraw) begin
                    stage_valid <= 1'b0;
                end
                else if (stage_load) begin
                    stage_valid <= seen_valid;
                end
            end
            if (~quiesce) begin
                quiesce_count <= 3'd0;
            end
            else if (quiesce_count != 3'd7) begin
                quiesce_count <= quiesce_count + 3'd1;
            end
        end
    end

    // east crossing, clk_div2 side
    // mac_tready also enables the load directly, because a registered ready
    // alone would halve the port rate; its input delay leaves half a period
    wire mac_load = ~mac_tvalid | mac_tready;

    always @(posedge clk_div2) begin
        if (div_reset) begin
            mac_tvalid <= 1'b0;
            mac_tlast <= 1'b0;
            mac_tuser <= 1'b0;
            mac_tdata <= 256'd0;
            mac_ready_capture <= 1'b0;
        end
        else begin
            mac_ready_capture <= mac_tready;
            if (out_withdraw) begin
                mac_tvalid <= 1'b0;
            end
            else if (mac_load) begin
                mac_tvalid <= out_valid;
            end
            if (mac_load & out_valid) begin
                mac_tlast <= out_last;
                mac_tuser <= out_user;
                mac_tdata <= out_data;
            end
        end
    end

    // pacing: pace is the number of cycles until the payload path is free.
    // The ingress reads admit a cycle ahead of joining re 0, whose prb has its
    // first read 18 cycles after the join, hence the limits 17 and 19; the last
    // re and an llr read start only raise pace, for res or llrs that came late
    reg  [5:0] pace;
    wire       stall = committed == DEPTH;
    wire [5:0] pace_down = ((pace != 6'd0) & ~stall) ? pace - 6'd1 : pace;
    wire       join_first = re_valid & (re_index == 4'd0);
    wire       join_last = re_valid & re_end;
    wire [5:0] pace_first = ((pace_down > 6'd17) ? pace_down : 6'd17) + STEPS[5:0];
    wire [5:0] pace_end = 6'd6 + STEPS[5:0];
    wire [5:0] pace_last = (pace_down > pace_end) ? pace_down : pace_end;
    wire [5:0] pace_reader = (pace_down > 6'd11) ? pace_down : 6'd11;
    wire [5:0] pace_next = join_first ? pace_first : (join_last ? pace_last : (take ? pace_reader : pace_down));
    wire [2:0] queue_next = queue_count + {2'd0, queue_push} - {2'd0, queue_pop};

    always @(posedge clk) begin
        if (core_reset) begin
            pace <= 6'd0;
            admit <= 1'b0;
        end
        else begin
            pace <= pace_next;
            // the ingress samples admit for the next re 0 in the cycle after
            // it takes a last re, before re_end raises pace, so admit already
            // falls with that last re where its raise will hold the ingress.
            // a backlog of decisions also holds the ingress, so the queue of
            // four cannot overflow after a mac stall
            admit <= (pace_next <= 6'd19) & ~(re_ending & (pace_end > 6'd19)) & (queue_next <= 3'd1);
        end
    end

    // slot release and counters
    always @(posedge clk) begin
        if (core_reset) begin
            slot_release <= 1'b0;
            count_iq <= 1'b0;
            count_sym <= 1'b0;
            count_llr <= 1'b0;
            count_late <= 1'b0;
            count_missing <= 1'b0;
        end
        else begin
            slot_release <= comp_done | take | dispatch_none;
            count_iq <= dispatch_packet & (job_mode == MODE_IQ);
            count_sym <= (dispatch_packet & (job_mode == MODE_SYM)) | late | missing;
            count_llr <= take;
            count_late <= late;
            count_missing <= missing;
        end
    end

endmodule

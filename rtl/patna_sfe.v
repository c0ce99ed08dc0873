`ifndef SFE_LANES
`define SFE_LANES 4
`endif

module patna_sfe #(
    parameter LANES = `SFE_LANES
) (
    input  wire         clk_core,
    input  wire         rst_core_n,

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

    output wire         llr_clk,
    input  wire [511:0] llr_tdata,
    input  wire         llr_tvalid,
    input  wire         llr_tlast,
    input  wire [29:0]  llr_tuser,
    output wire         llr_tready,

    output wire         mac_clk,
    output wire [255:0] mac_tdata,
    output wire         mac_tvalid,
    output wire         mac_tlast,
    output wire [0:0]   mac_tuser,
    input  wire         mac_tready,

    input  wire         pclk,
    input  wire         presetn,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         scan_clk,
    input  wire         scan_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    // chains are stitched in the layout, which reconnects scan_out
    assign scan_out = 16'd0;

    // clocks
    wire clk_root;
    wire pclk_root;
    wire clk_div2;
    wire clk_div4;
    wire div2_strobe;
    wire div4_strobe;
    wire divider_run;

    sfe_clocks u_clocks (
        .clk_core_in (clk_core),
        .pclk_in     (pclk),
        .scan_clk    (scan_clk),
        .scan_mode   (scan_mode),
        .divider_run (divider_run),
        .clk_core    (clk_root),
        .pclk        (pclk_root),
        .clk_div2    (clk_div2),
        .clk_div4    (clk_div4),
        .div2_strobe (div2_strobe),
        .div4_strobe (div4_strobe),
        .mac_clk     (mac_clk),
        .llr_clk     (llr_clk)
    );

    // resets
    wire core_reset;
    wire div_reset;
    wire quiesce;
    wire mac_hold;
    wire run;
    wire core_active;
    wire apb_reset;
    wire clear_done;

    sfe_resets u_resets (
        .clk_core    (clk_root),
        .pclk        (pclk_root),
        .rst_core_n  (rst_core_n),
        .presetn     (presetn),
        .scan_mode   (scan_mode),
        .clear_done  (clear_done),
        .core_reset  (core_reset),
        .div_reset   (div_reset),
        .quiesce     (quiesce),
        .mac_hold    (mac_hold),
        .run         (run),
        .divider_run (divider_run),
        .core_active (core_active),
        .apb_reset   (apb_reset)
    );

    // join
    wire         admit;
    wire         slot_release;
    wire         re_valid;
    wire [3:0]   re_index;
    wire [3:0]   re_slot;
    wire [127:0] re_iq;
    wire [63:0]  re_sym;
    wire [63:0]  re_gn;
    wire [29:0]  re_tag;
    wire         re_end;
    wire         re_ending;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         re_abort;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         count_malformed;

    sfe_ingress u_ingress (
        .clk             (clk_root),
        .core_reset      (core_reset),
        .run             (run),
        .eq_iq_tdata     (eq_iq_tdata),
        .eq_iq_tvalid    (eq_iq_tvalid),
        .eq_iq_tlast     (eq_iq_tlast),
        .eq_iq_tuser     (eq_iq_tuser),
        .eq_iq_tready    (eq_iq_tready),
        .eq_sym_tdata    (eq_sym_tdata),
        .eq_sym_tvalid   (eq_sym_tvalid),
        .eq_sym_tlast    (eq_sym_tlast),
        .eq_sym_tuser    (eq_sym_tuser),
        .eq_sym_tready   (eq_sym_tready),
        .eq_gn_tdata     (eq_gn_tdata),
        .eq_gn_tvalid    (eq_gn_tvalid),
        .eq_gn_tlast     (eq_gn_tlast),
        .eq_gn_tuser     (eq_gn_tuser),
        .eq_gn_tready    (eq_gn_tready),
        .admit           (admit),
        .slot_release    (slot_release),
        .re_valid        (re_valid),
        .re_index        (re_index),
        .re_slot         (re_slot),
        .re_iq           (re_iq),
        .re_sym          (re_sym),
        .re_gn           (re_gn),
        .re_tag          (re_tag),
        .re_end          (re_end),
        .re_ending       (re_ending),
        .re_abort        (re_abort),
        .count_malformed (count_malformed)
    );

    // sinr and exponents
    wire [10:0] sinr_value;
    wire [15:0] exponent_iq;
    wire [7:0]  exponent_sym;

    sfe_sinr u_sinr (
        .clk        (clk_root),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .re_valid   (re_valid),
        .re_index   (re_index),
        .re_gn      (re_gn),
        .re_end     (re_end),
        .sinr_value (sinr_value)
    );

    sfe_exponent u_exponent (
        .clk          (clk_root),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .re_valid     (re_valid),
        .re_index     (re_index),
        .re_iq        (re_iq),
        .re_sym       (re_sym),
        .re_end       (re_end),
        .exponent_iq  (exponent_iq),
        .exponent_sym (exponent_sym)
    );

    // decision
    wire [11:0] cfg_low;
    wire [11:0] cfg_high;
    wire [1:0]  cfg_shift;
    wire        grant_valid;
    wire [5:0]  grant_user;
    wire [13:0] grant_amount;
    wire        grant_write;
    wire [5:0]  grant_write_user;
    wire        grant_done;
    wire        state_read;
    wire [5:0]  state_user;
    wire        state_done;
    wire [27:0] state_data;
    wire        dec_valid;
    wire [3:0]  dec_slot;
    wire [1:0]  dec_mode;
    wire [29:0] dec_tag;
    wire [15:0] dec_exp_iq;
    wire [7:0]  dec_exp_sym;
    wire [11:0] dec_avg;
    wire [10:0] dec_sinr;
    wire        count_none;
    wire        count_downgraded;

    sfe_decision u_decision (
        .clk          (clk_root),
        .scan_en      (scan_en),
        .core_reset   (core_reset),
        .re_end       (re_end),
        .re_tag       (re_tag),
        .re_slot      (re_slot),
        .sinr_value   (sinr_value),
        .exponent_iq  (exponent_iq),
        .exponent_sym (exponent_sym),
        .cfg_low      (cfg_low),
        .cfg_high     (cfg_high),
        .cfg_shift    (cfg_shift),
        .grant_valid  (grant_valid),
        .grant_user   (grant_user),
        .grant_amount (grant_amount),
        .grant_write  (grant_write),
        .grant_write_user (grant_write_user),
        .grant_done   (grant_done),
        .state_read   (state_read),
        .state_user   (state_user),
        .state_done   (state_done),
        .state_data   (state_data),
        .clear_done   (clear_done),
        .dec_valid    (dec_valid),
        .dec_slot     (dec_slot),
        .dec_mode     (dec_mode),
        .dec_tag      (dec_tag),
        .dec_exp_iq   (dec_exp_iq),
        .dec_exp_sym  (dec_exp_sym),
        .dec_avg      (dec_avg),
        .dec_sinr     (dec_sinr),
        .count_none   (count_none),
        .count_downgraded (count_downgraded)
    );

    // prb buffer
    wire         iq_read;
    wire [1:0]   iq_read_bank;
    wire [7:0]   iq_read_address;
    wire [127:0] iq_read_data;
    wire         sym_read;
    wire         sym_read_bank;
    wire [7:0]   sym_read_address;
    wire [63:0]  sym_read_data;
    wire         llr_write;
    wire [7:0]   llr_write_address;
    wire [255:0] llr_write_data;
    wire         llr_read;
    wire [7:0]   llr_read_address;
    wire [127:0] llr_read_data;

    sfe_prb_buffer u_buffer (
        .clk               (clk_root),
        .scan_en           (scan_en),
        .core_reset        (core_reset),
        .re_valid          (re_valid),
        .re_index          (re_index),
        .re_slot           (re_slot),
        .re_iq             (re_iq),
        .re_sym            (re_sym),
        .iq_read           (iq_read),
        .iq_read_bank      (iq_read_bank),
        .iq_read_address   (iq_read_address),
        .iq_read_data      (iq_read_data),
        .sym_read          (sym_read),
        .sym_read_bank     (sym_read_bank),
        .sym_read_address  (sym_read_address),
        .sym_read_data     (sym_read_data),
        .llr_write         (llr_write),
        .llr_write_address (llr_write_address),
        .llr_write_data    (llr_write_data),
        .llr_read          (llr_read),
        .llr_read_address  (llr_read_address),
        .llr_read_data     (llr_read_data)
    );

    // llr ingress
    wire       window_closed_valid;
    wire [7:0] window_closed_seq;
    wire       llr_head_valid;
    wire [7:0] llr_head_seq;
    wire       llr_head_closed_valid;
    wire [7:0] llr_head_closed_seq;
    wire [5:0] llr_head_slot;
    wire       llr_pop;
    wire       llr_pop_discard;
    wire       llr_pop_stale;
    wire       llr_free;
    wire [5:0] llr_free_slot;
    wire       count_stale;

    sfe_llr_ingress u_llr (
        .clk                   (clk_root),
        .clk_div4              (clk_div4),
        .core_reset            (core_reset),
        .div_reset             (div_reset),
        .div4_strobe           (div4_strobe),
        .run                   (run),
        .scan_en               (scan_en),
        .llr_tdata             (llr_tdata),
        .llr_tvalid            (llr_tvalid),
        .llr_tlast             (llr_tlast),
        .llr_tuser             (llr_tuser),
        .llr_tready            (llr_tready),
        .llr_write             (llr_write),
        .llr_write_address     (llr_write_address),
        .llr_write_data        (llr_write_data),
        .window_closed_valid   (window_closed_valid),
        .window_closed_seq     (window_closed_seq),
        .llr_head_valid        (llr_head_valid),
        .llr_head_seq          (llr_head_seq),
        .llr_head_closed_valid (llr_head_closed_valid),
        .llr_head_closed_seq   (llr_head_closed_seq),
        .llr_head_slot         (llr_head_slot),
        .llr_pop               (llr_pop),
        .llr_pop_discard       (llr_pop_discard),
        .llr_pop_stale         (llr_pop_stale),
        .llr_free              (llr_free),
        .llr_free_slot         (llr_free_slot),
        .count_stale           (count_stale)
    );

    // compressor
    wire         comp_start;
    wire         comp_symbols;
    wire [3:0]   comp_slot;
    wire [15:0]  comp_exp_iq;
    wire [7:0]   comp_exp_sym;
    wire         comp_cancel;
    wire         comp_room;
    wire         comp_ready;
    wire         comp_reserve;
    wire         comp_done;
    wire         comp_word_valid;
    wire         comp_word_last;
    wire [255:0] comp_word;

    sfe_compressor #(
        .LANES (LANES)
    ) u_compressor (
        .clk              (clk_root),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .comp_start       (comp_start),
        .comp_symbols     (comp_symbols),
        .comp_slot        (comp_slot),
        .comp_exp_iq      (comp_exp_iq),
        .comp_exp_sym     (comp_exp_sym),
        .comp_cancel      (comp_cancel),
        .comp_room        (comp_room),
        .comp_ready       (comp_ready),
        .comp_reserve     (comp_reserve),
        .comp_done        (comp_done),
        .comp_word_valid  (comp_word_valid),
        .comp_word_last   (comp_word_last),
        .comp_word        (comp_word),
        .iq_read          (iq_read),
        .iq_read_bank     (iq_read_bank),
        .iq_read_address  (iq_read_address),
        .iq_read_data     (iq_read_data),
        .sym_read         (sym_read),
        .sym_read_bank    (sym_read_bank),
        .sym_read_address (sym_read_address),
        .sym_read_data    (sym_read_data)
    );

    // packer and mac port
    wire count_iq;
    wire count_sym;
    wire count_llr;
    wire count_late;
    wire count_missing;

    sfe_packer #(
        .LANES (LANES)
    ) u_packer (
        .clk                   (clk_root),
        .clk_div2              (clk_div2),
        .core_reset            (core_reset),
        .div_reset             (div_reset),
        .div2_strobe           (div2_strobe),
        .quiesce               (quiesce),
        .mac_hold              (mac_hold),
        .scan_en               (scan_en),
        .re_valid              (re_valid),
        .re_index              (re_index),
        .re_end                (re_end),
        .re_ending             (re_ending),
        .admit                 (admit),
        .slot_release          (slot_release),
        .dec_valid             (dec_valid),
        .dec_slot              (dec_slot),
        .dec_mode              (dec_mode),
        .dec_tag               (dec_tag),
        .dec_exp_iq            (dec_exp_iq),
        .dec_exp_sym           (dec_exp_sym),
        .dec_avg               (dec_avg),
        .dec_sinr              (dec_sinr),
        .comp_start            (comp_start),
        .comp_symbols          (comp_symbols),
        .comp_slot             (comp_slot),
        .comp_exp_iq           (comp_exp_iq),
        .comp_exp_sym          (comp_exp_sym),
        .comp_cancel           (comp_cancel),
        .comp_room             (comp_room),
        .comp_ready            (comp_ready),
        .comp_reserve          (comp_reserve),
        .comp_done             (comp_done),
        .comp_word_valid       (comp_word_valid),
        .comp_word_last        (comp_word_last),
        .comp_word             (comp_word),
        .llr_read              (llr_read),
        .llr_read_address      (llr_read_address),
        .llr_read_data         (llr_read_data),
        .window_closed_valid   (window_closed_valid),
        .window_closed_seq     (window_closed_seq),
        .llr_head_valid        (llr_head_valid),
        .llr_head_seq          (llr_head_seq),
        .llr_head_closed_valid (llr_head_closed_valid),
        .llr_head_closed_seq   (llr_head_closed_seq),
        .llr_head_slot         (llr_head_slot),
        .llr_pop               (llr_pop),
        .llr_pop_discard       (llr_pop_discard),
        .llr_pop_stale         (llr_pop_stale),
        .llr_free              (llr_free),
        .llr_free_slot         (llr_free_slot),
        .mac_tdata             (mac_tdata),
        .mac_tvalid            (mac_tvalid),
        .mac_tlast             (mac_tlast),
        .mac_tuser             (mac_tuser[0]),
        .mac_tready            (mac_tready),
        .count_iq              (count_iq),
        .count_sym             (count_sym),
        .count_llr             (count_llr),
        .count_late            (count_late),
        .count_missing         (count_missing)
    );

    // registers
    wire        request;
    wire        request_write;
    wire [11:0] request_address;
    wire [31:0] request_wdata;
    wire        acknowledge;
    wire        busy;
    wire [31:0] response_rdata;
    wire        response_error;

    sfe_apb u_apb (
        .pclk            (pclk_root),
        .apb_reset       (apb_reset),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .core_active     (core_active),
        .scan_en         (scan_en),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .busy            (busy),
        .response_rdata  (response_rdata),
        .response_error  (response_error)
    );

    sfe_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk_core        (clk_root),
        .core_reset      (core_reset),
        .core_active     (core_active),
        .scan_en         (scan_en),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .busy            (busy),
        .response_rdata  (response_rdata),
        .response_error  (response_error),
        .cfg_low         (cfg_low),
        .cfg_high        (cfg_high),
        .cfg_shift       (cfg_shift),
        .grant_valid     (grant_valid),
        .grant_user      (grant_user),
        .grant_amount    (grant_amount),
        .grant_write     (grant_write),
        .grant_write_user (grant_write_user),
        .grant_done      (grant_done),
        .state_read      (state_read),
        .state_user      (state_user),
        .state_done      (state_done),
        .state_data      (state_data),
        .count_malformed (count_malformed),
        .count_none      (count_none),
        .count_iq        (count_iq),
        .count_sym       (count_sym),
        .count_llr       (count_llr),
        .count_late      (count_late),
        .count_missing   (count_missing),
        .count_stale     (count_stale),
        .count_downgraded (count_downgraded)
    );

endmodule

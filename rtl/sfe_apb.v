module sfe_apb (
    input  wire        pclk,
    input  wire        apb_reset,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,
    input  wire        core_active,
    input  wire        scan_en,
    output reg         request,
    output reg         request_write,
    output reg  [11:0] request_address,
    output reg  [31:0] request_wdata,
    input  wire        acknowledge,
    input  wire        busy,
    input  wire [31:0] response_rdata,
    input  wire        response_error
);

    localparam [1:0] BUS_WAIT_IDLE = 2'd0;
    localparam [1:0] BUS_IDLE      = 2'd1;
    localparam [1:0] BUS_WAIT_ACK  = 2'd2;

    // core status into pclk
    wire active_sync;
    wire acknowledge_sync;
    wire busy_sync;

    sfe_sync u_active_sync (
        .clk      (pclk),
        .data_in  (core_active),
        .data_out (active_sync)
    );

    sfe_sync u_acknowledge_sync (
        .clk      (pclk),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    sfe_sync u_busy_sync (
        .clk      (pclk),
        .data_in  (busy),
        .data_out (busy_sync)
    );

    // bus state
    reg  [1:0] state;
    wire       access;

    assign access = apb_psel & apb_penable & ~apb_pready;

    always @(posedge pclk) begin
        if (apb_reset) begin
            state <= BUS_WAIT_IDLE;
            request <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end
        else begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            case (state)
                // the core side is still serving or has not yet seen the
                // request fall, so nothing new is started
                BUS_WAIT_IDLE: begin
                    if (access && !active_sync) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                    end
                    else if (!busy_sync) begin
                        state <= BUS_IDLE;
                    end
                end

                BUS_IDLE: begin
                    if (access) begin
                        if (!active_sync) begin
                            apb_pready <= 1'b1;
                            apb_pslverr <= 1'b1;
                        end
                        else begin
                            request <= 1'b1;
                            state <= BUS_WAIT_ACK;
                        end
                    end
                end

                // a core reset abandons the access in flight
                BUS_WAIT_ACK: begin
                    if (!active_sync) begin
                        request <= 1'b0;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        state <= BUS_WAIT_IDLE;
                    end
                    else if (acknowledge_sync) begin
                        request <= 1'b0;
                        apb_pready <= 1'b1;
                        apb_pslverr <= response_error;
                        state <= BUS_WAIT_IDLE;
                    end
                end

                default: begin
                    state <= BUS_WAIT_IDLE;
                end
            endcase
        end
    end

    // read word, loaded with each response
    wire refuse;
    wire answer;
    wire prdata_clk;

    assign refuse = ((state == BUS_WAIT_IDLE) | (state == BUS_IDLE)) & access & ~active_sync;
    assign answer = (state == BUS_WAIT_ACK) & (~active_sync | acknowledge_sync);

    sfe_clock_gate u_prdata_gate (
        .clk         (pclk),
        .enable      (refuse | answer | apb_reset),
        .test_enable (scan_en),
        .gated_clk   (prdata_clk)
    );

    always @(posedge prdata_clk) begin
        if (apb_reset || !active_sync || response_error) begin
            apb_prdata <= 32'd0;
        end
        else begin
            apb_prdata <= response_rdata;
        end
    end

    // access held stable for the core while the request is high
    always @(posedge pclk) begin
        if ((state == BUS_IDLE) && access && active_sync && !apb_reset) begin
            request_write <= apb_pwrite;
            request_address <= apb_paddr;
            request_wdata <= apb_pwdata;
        end
    end

endmodule

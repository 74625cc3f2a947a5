// Configuration registers and event counters in clk, served over the APB
// handshake. A request is taken when its synchronized level is high, and the
// answer is held with the acknowledge until the request falls. After a core
// reset core_in_reset stays high for 64 cycles and then until the request has
// been seen low, so an access that was in flight is aborted on the APB side
// and never served late.
module ort_regs #(
    parameter NUM_BANKS = 8,
    parameter NUM_MACROS = 12
) (
    input                   clk,
    input                   reset,
    input                   core_request,
    input                   core_write,
    input  [9:0]            core_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [31:0]           core_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output                  core_acknowledge,
    output [31:0]           core_rdata,
    output                  core_error,
    output                  core_in_reset,
    output                  scanner_enable,
    output [8:0]            timeout_ticks,
    output [15:0]           tick_divider,
    output [2:0]            max_retry,
    output [7:0]            scan_pace,
    output [15:0]           dac_epoch,
    input                   event_insert,
    input                   event_completion,
    input                   event_retry,
    input                   event_timeout,
    input                   event_unmatched,
    input                   event_overflow_full,
    input                   event_retry_deferred,
    input                   event_dac_hit,
    input                   event_dac_miss,
    input                   event_dac_busy,
    input  [11:0]           outstanding,
    input                   mbist_done,
    input                   mbist_running,
    input  [NUM_MACROS-1:0] mbist_fail
);

    // Word addresses
    localparam [9:0] ADDR_ID = 10'h000;
    localparam [9:0] ADDR_CTRL = 10'h001;
    localparam [9:0] ADDR_TIMEOUT = 10'h002;
    localparam [9:0] ADDR_TICK_DIV = 10'h003;
    localparam [9:0] ADDR_MAX_RETRY = 10'h004;
    localparam [9:0] ADDR_SCAN_PACE = 10'h005;
    localparam [9:0] ADDR_DAC_EPOCH = 10'h006;
    localparam [9:0] ADDR_INSERTS = 10'h008;
    localparam [9:0] ADDR_COMPLETIONS = 10'h009;
    localparam [9:0] ADDR_RETRIES = 10'h00a;
    localparam [9:0] ADDR_TIMEOUTS = 10'h00b;
    localparam [9:0] ADDR_UNMATCHED = 10'h00c;
    localparam [9:0] ADDR_OVF_FULL = 10'h00d;
    localparam [9:0] ADDR_RTY_DEFER = 10'h00e;
    localparam [9:0] ADDR_DAC_HITS = 10'h00f;
    localparam [9:0] ADDR_DAC_MISSES = 10'h010;
    localparam [9:0] ADDR_DAC_BUSY = 10'h011;
    localparam [9:0] ADDR_OUTSTANDING = 10'h012;
    localparam [9:0] ADDR_MBIST_STATUS = 10'h014;

    localparam [31:0] ID_VALUE = 32'h0a7e0200 + NUM_BANKS;
    localparam COUNTERS = 10;

    wire                request_sync;
    reg                 in_reset_q;
    reg  [5:0]          reset_hold;
    reg                 acknowledge_q;
    reg  [31:0]         rdata_q;
    reg                 error_q;
    reg                 ctrl_scanner;
    reg  [8:0]          timeout_q;
    reg  [15:0]         tick_div_q;
    reg  [2:0]          max_retry_q;
    reg  [7:0]          scan_pace_q;
    reg  [15:0]         dac_epoch_q;
    reg  [32*COUNTERS-1:0] counters;
    reg  [31:0]         read_value;
    reg                 read_error;

    ort_sync u_request_sync (
        .clk(clk),
        .async_in(core_request),
        .sync_out(request_sync)
    );

    // Handshake
    // core_in_reset outlasts the reset by 64 cycles, more than the three pclk
    // periods that the APB side may take to see it. A request that was raised
    // before the APB side knew of the reset is then still high when the hold
    // ends, and it is refused until the APB side has aborted it.
    wire serve = request_sync && !acknowledge_q && !in_reset_q;
    wire write = serve && core_write;

    always @(posedge clk) begin
        if (reset) begin
            in_reset_q <= 1'b1;
            reset_hold <= 6'h3f;
            acknowledge_q <= 1'b0;
        end else begin
            if (reset_hold != 6'd0)
                reset_hold <= reset_hold - 6'd1;
            else if (!request_sync)
                in_reset_q <= 1'b0;
            if (serve)
                acknowledge_q <= 1'b1;
            else if (!request_sync)
                acknowledge_q <= 1'b0;
        end
    end

    // The answer is not reset: an acknowledge that falls with a reset may still
    // be on its way through the APB side's synchronizer, and its data must hold.
    always @(posedge clk) begin
        if (serve) begin
            rdata_q <= read_value;
            error_q <= read_error;
        end
    end

    // Configuration
    // A written zero is stored as one in the registers whose range starts at one.
    always @(posedge clk) begin
        if (reset) begin
            ctrl_scanner <= 1'b1;
            timeout_q <= 9'd200;
            tick_div_q <= 16'd800;
            max_retry_q <= 3'd3;
            scan_pace_q <= 8'd4;
            dac_epoch_q <= 16'd1000;
        end else if (write) begin
            case (core_address)
                ADDR_CTRL:      ctrl_scanner <= core_wdata[0];
                ADDR_TIMEOUT:   timeout_q <= core_wdata[8:0] == 9'd0 ? 9'd1 : core_wdata[8:0];
                ADDR_TICK_DIV:  tick_div_q <= core_wdata[15:0] == 16'd0 ? 16'd1 : core_wdata[15:0];
                ADDR_MAX_RETRY: max_retry_q <= core_wdata[2:0];
                ADDR_SCAN_PACE: scan_pace_q <= core_wdata[7:0] == 8'd0 ? 8'd1 : core_wdata[7:0];
                ADDR_DAC_EPOCH: dac_epoch_q <= core_wdata[15:0] == 16'd0 ? 16'd1 : core_wdata[15:0];
                default: ;
            endcase
        end
    end

    // Event counters, in address order from INSERTS
    wire [COUNTERS-1:0] events = {
        event_dac_busy,
        event_dac_miss,
        event_dac_hit,
        event_retry_deferred,
        event_overflow_full,
        event_unmatched,
        event_timeout,
        event_retry,
        event_completion,
        event_insert
    };

    genvar i;
    generate
        for (i = 0; i < COUNTERS; i = i + 1) begin : g_counter
            always @(posedge clk) begin
                if (reset || (write && core_address == ADDR_INSERTS + i))
                    counters[32*i +: 32] <= 32'd0;
                else if (events[i])
                    counters[32*i +: 32] <= counters[32*i +: 32] + 32'd1;
            end
        end
    endgenerate

    // Read mux
    always @(*) begin
        read_value = 32'd0;
        read_error = 1'b0;
        case (core_address)
            ADDR_ID:           read_value = ID_VALUE;
            ADDR_CTRL:         read_value[0] = ctrl_scanner;
            ADDR_TIMEOUT:      read_value[8:0] = timeout_q;
            ADDR_TICK_DIV:     read_value[15:0] = tick_div_q;
            ADDR_MAX_RETRY:    read_value[2:0] = max_retry_q;
            ADDR_SCAN_PACE:    read_value[7:0] = scan_pace_q;
            ADDR_DAC_EPOCH:    read_value[15:0] = dac_epoch_q;
            ADDR_INSERTS:      read_value = counters[32*0 +: 32];
            ADDR_COMPLETIONS:  read_value = counters[32*1 +: 32];
            ADDR_RETRIES:      read_value = counters[32*2 +: 32];
            ADDR_TIMEOUTS:     read_value = counters[32*3 +: 32];
            ADDR_UNMATCHED:    read_value = counters[32*4 +: 32];
            ADDR_OVF_FULL:     read_value = counters[32*5 +: 32];
            ADDR_RTY_DEFER:    read_value = counters[32*6 +: 32];
            ADDR_DAC_HITS:     read_value = counters[32*7 +: 32];
            ADDR_DAC_MISSES:   read_value = counters[32*8 +: 32];
            ADDR_DAC_BUSY:     read_value = counters[32*9 +: 32];
            ADDR_OUTSTANDING:  read_value[11:0] = outstanding;
            ADDR_MBIST_STATUS: read_value[NUM_MACROS+1:0] = {mbist_fail, mbist_running, mbist_done};
            default:           read_error = 1'b1;
        endcase
    end

    assign core_acknowledge = acknowledge_q;
    assign core_rdata = rdata_q;
    assign core_error = error_q;
    assign core_in_reset = in_reset_q;
    assign scanner_enable = ctrl_scanner;
    assign timeout_ticks = timeout_q;
    assign tick_divider = tick_div_q;
    assign max_retry = max_retry_q;
    assign scan_pace = scan_pace_q;
    assign dac_epoch = dac_epoch_q;

endmodule

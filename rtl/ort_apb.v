// APB3 slave in pclk. Each access is passed to the register block in clk over a
// four-phase handshake: the request level and the acknowledge level are the only
// signals synchronized, and address, data and answer are held while they are
// high. An access that finds the core in reset completes with pslverr and is
// never passed on. After its own reset the slave waits until the acknowledge
// has stayed low for eight cycles, so that an answer still on its way from clk
// is never taken for the answer to a new access.
module ort_apb (
    input         pclk,
    input         reset,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [11:0] paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input         psel,
    input         penable,
    input         pwrite,
    input  [31:0] pwdata,
    output [31:0] prdata,
    output        pready,
    output        pslverr,
    output        core_request,
    output        core_write,
    output [9:0]  core_address,
    output [31:0] core_wdata,
    input         core_acknowledge,
    input  [31:0] core_rdata,
    input         core_error,
    input         core_in_reset
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT_ACKNOWLEDGE = 2'd1;
    localparam [1:0] WAIT_RELEASE = 2'd2;
    localparam [2:0] QUIET_CYCLES = 3'd7;

    reg  [1:0]  state;
    reg  [2:0]  quiet_count;
    reg         request_q;
    reg         write_q;
    reg  [9:0]  address_q;
    reg  [31:0] wdata_q;
    reg         pready_q;
    reg         pslverr_q;
    reg  [31:0] prdata_q;
    wire        acknowledge_sync;
    wire        in_reset_sync;

    ort_sync #(
        .WIDTH(2)
    ) u_core_sync (
        .clk(pclk),
        .async_in({core_in_reset, core_acknowledge}),
        .sync_out({in_reset_sync, acknowledge_sync})
    );

    // Every cycle of a transfer but its last is followed by an access phase, so
    // a registered pready raised from it is always seen by the master.
    wire access = psel && !(penable && pready_q);

    // Access state
    always @(posedge pclk) begin
        if (reset) begin
            state <= WAIT_RELEASE;
            quiet_count <= 3'd0;
            request_q <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (access && !in_reset_sync) begin
                        request_q <= 1'b1;
                        state <= WAIT_ACKNOWLEDGE;
                    end
                end
                WAIT_ACKNOWLEDGE: begin
                    // A core reset drops the acknowledge in the same cycle as
                    // it raises core_in_reset, so after an abort no answer can
                    // follow.
                    if (in_reset_sync || acknowledge_sync) begin
                        request_q <= 1'b0;
                        quiet_count <= QUIET_CYCLES;
                        state <= WAIT_RELEASE;
                    end
                end
                default: begin
                    if (acknowledge_sync)
                        quiet_count <= QUIET_CYCLES;
                    else if (quiet_count == QUIET_CYCLES)
                        state <= IDLE;
                    else
                        quiet_count <= quiet_count + 3'd1;
                end
            endcase
        end
    end

    // Request fields, held while the request is high
    always @(posedge pclk) begin
        if (state == IDLE && access) begin
            write_q <= pwrite;
            address_q <= paddr[11:2];
            wdata_q <= pwdata;
        end
    end

    // Completion
    wire reset_error = access && in_reset_sync && (state == IDLE || state == WAIT_ACKNOWLEDGE);
    wire answer = state == WAIT_ACKNOWLEDGE && acknowledge_sync && !in_reset_sync;

    always @(posedge pclk) begin
        if (reset) begin
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q <= 32'd0;
        end else begin
            pready_q <= reset_error || answer;
            pslverr_q <= reset_error || (answer && core_error);
            prdata_q <= answer && !write_q ? core_rdata : 32'd0;
        end
    end

    assign prdata = prdata_q;
    assign pready = pready_q;
    assign pslverr = pslverr_q;
    assign core_request = request_q;
    assign core_write = write_q;
    assign core_address = address_q;
    assign core_wdata = wdata_q;

endmodule

// Time base and timeout scanner. The scanner walks every home entry and then every
// overflow slot, passes free entries without a bank access, and reads a valid one
// in an idle bank cycle, at most one every scan_pace cycles. A due entry is posted
// to the match engine, which checks it again and acts. The word read waits while
// the match engine's action slot is full, and a read lost to a hop is repeated
// with priority over the hops. A home read that has waited AGE_LIMIT cycles ages
// and goes ahead of the match engine's home read for one cycle.
module ort_timeout #(
    parameter NUM_BANKS = 8,
    parameter AGE_LIMIT = 16
) (
    input                  clk,
    input                  reset,
    input                  clear,

    input                  scanner_enable,
    input  [8:0]           timeout_ticks,
    input  [15:0]          tick_divider,
    input  [7:0]           scan_pace,
    output                 tick,
    output [9:0]           now,

    output [8:0]           scan_index,
    input  [NUM_BANKS-1:0] home_valid,
    input                  slot_used,
    input                  offer_valid,
    input  [8:0]           offer_slot,
    input                  slot_held,
    input  [8:0]           held_slot,

    output                 read_valid,
    output                 read_urgent,
    output                 read_overflow,
    output [3:0]           read_bank,
    output [7:0]           read_addr,
    input                  read_grant,
    input                  read_lost,
    output                 read_aged,
    output                 read_at_limit,
    output                 read_aged_grant,
    input                  age_hold,
    input                  insert_aged_start,
    input  [3:0]           insert_aged_bank,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [63:0]          read_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output                 post_valid,
    output [3:0]           post_bank,
    output [7:0]           post_index,
    output                 post_target_home,
    output [8:0]           post_target_slot,
    output [23:0]          post_key,
    output [14:0]          post_context,
    input                  post_ready
);

    localparam [3:0] LAST_BANK = NUM_BANKS[3:0] - 4'd1;

    // Time base, kept through MBIST. The divider counts down, so a new
    // tick_divider takes effect at the next tick.
    reg [15:0] divide_count;
    reg [15:0] divide_last;
    reg [9:0]  now_q;
    reg        tick_q;

    wire wrap = divide_count == 16'd0;

    always @(posedge clk) begin
        divide_last <= tick_divider - 16'd1;
        if (reset) begin
            divide_count <= divide_last;
            now_q <= 10'd0;
            tick_q <= 1'b0;
        end else if (wrap) begin
            divide_count <= divide_last;
            now_q <= now_q + 10'd1;
            tick_q <= 1'b1;
        end else begin
            divide_count <= divide_count - 16'd1;
            tick_q <= 1'b0;
        end
    end

    // Sweep pointer
    reg       pointer_overflow;
    reg [3:0] pointer_bank;
    reg [8:0] pointer_index;
    reg [7:0] pace_count;

    reg pointer_home_valid;
    integer b;

    always @* begin
        pointer_home_valid = 1'b0;
        for (b = 0; b < NUM_BANKS; b = b + 1)
            if (pointer_bank == b[3:0])
                pointer_home_valid = home_valid[b];
    end

    // A reserved slot is marked used before the insert engine has written it
    wire slot_unwritten = (offer_valid & (offer_slot == pointer_index))
                        | (slot_held & (held_slot == pointer_index));
    wire entry_valid = pointer_overflow ? (slot_used & !slot_unwritten) : pointer_home_valid;

    reg        request_valid;
    reg        request_urgent;
    reg        request_overflow;
    reg [3:0]  request_bank;
    reg [8:0]  request_index;

    // A visit waits until no read is in flight, so the bank grant stays off the
    // pointer's path and a lost read can take the request register again. It
    // also waits while the last word waits for the match engine's action slot.
    // Dropping that word would miss the same entry on every sweep, because a
    // sweep over an unchanged table repeats its timing.
    reg  land_valid;
    reg  word_valid;
    wire word_held = word_valid & !post_ready;
    wire visit = scanner_enable & entry_valid & (pace_count == 8'd0) & !request_valid & !land_valid & !word_held;
    wire skip = scanner_enable & !entry_valid;
    wire advance = visit | skip;

    always @(posedge clk) begin
        if (clear) begin
            pointer_overflow <= 1'b0;
            pointer_bank <= 4'd0;
            pointer_index <= 9'd0;
            pace_count <= 8'd0;
        end else begin
            if (advance) begin
                if (pointer_overflow) begin
                    if (pointer_index == 9'd511) begin
                        pointer_overflow <= 1'b0;
                        pointer_bank <= 4'd0;
                    end
                    pointer_index <= pointer_index + 9'd1;
                end else if (pointer_index[7:0] == 8'd255) begin
                    if (pointer_bank == LAST_BANK)
                        pointer_overflow <= 1'b1;
                    else
                        pointer_bank <= pointer_bank + 4'd1;
                    pointer_index <= 9'd0;
                end else begin
                    pointer_index <= pointer_index + 9'd1;
                end
            end
            if (visit)
                pace_count <= scan_pace - 8'd1;
            else if (pace_count != 8'd0)
                pace_count <= pace_count - 8'd1;
        end
    end

    // Read request, landing and the word read
    reg        land_overflow;
    reg [8:0]  land_index;
    reg        word_overflow;
    reg [8:0]  word_index;
    reg [23:0] word_key;
    reg [14:0] word_context;
    reg [9:0]  word_issue;

    always @(posedge clk) begin
        if (clear) begin
            request_valid <= 1'b0;
            request_urgent <= 1'b0;
            land_valid <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            if (visit || (land_valid && read_lost))
                request_valid <= 1'b1;
            else if (read_grant)
                request_valid <= 1'b0;
            if (visit)
                request_urgent <= 1'b0;
            else if (land_valid && read_lost)
                request_urgent <= 1'b1;
            land_valid <= read_grant;
            word_valid <= (land_valid & !read_lost) | word_held;
        end
    end

    always @(posedge clk) begin
        if (visit) begin
            request_overflow <= pointer_overflow;
            request_bank <= pointer_bank;
            request_index <= pointer_index;
        end else if (land_valid && read_lost) begin
            request_overflow <= land_overflow;
            request_index <= land_index;
        end
        if (read_grant) begin
            land_overflow <= request_overflow;
            land_index <= request_index;
        end
        if (land_valid) begin
            word_overflow <= land_overflow;
            word_index <= land_index;
            word_key <= read_data[23:0];
            word_context <= read_data[38:24];
            word_issue <= read_data[50:41];
        end
    end

    // Age of a pending home read
    localparam AGE_WIDTH = $clog2(AGE_LIMIT + 1);
    localparam [AGE_WIDTH-1:0] AGE_TOP = AGE_LIMIT;

    reg [AGE_WIDTH-1:0] read_age;
    reg                 read_aged_q;

    wire home_waiting = request_valid & !request_overflow & !read_grant;
    wire age_restart = insert_aged_start & (insert_aged_bank == request_bank);
    wire age_full = home_waiting & (read_age == AGE_TOP) & !read_aged_q;

    always @(posedge clk) begin
        if (clear) begin
            read_age <= {AGE_WIDTH{1'b0}};
            read_aged_q <= 1'b0;
        end else begin
            if (visit || read_grant || age_restart)
                read_age <= {AGE_WIDTH{1'b0}};
            else if (home_waiting && read_age != AGE_TOP)
                read_age <= read_age + 1'b1;

            if (visit || read_grant)
                read_aged_q <= 1'b0;
            else if (age_full && !age_hold)
                read_aged_q <= 1'b1;
        end
    end

    assign read_aged = read_aged_q & request_valid & !request_overflow;
    assign read_at_limit = age_full;
    assign read_aged_grant = read_aged_q & read_grant;

    assign read_valid = request_valid;
    assign read_urgent = request_urgent;
    assign read_overflow = request_overflow;
    assign read_bank = request_overflow ? {3'b0, request_index[8]} : request_bank;
    assign read_addr = request_index[7:0];

    // Due check and the action
    wire [7:0] home_index;
    wire [3:0] home_bank;

    ort_hash #(
        .IN_WIDTH(24),
        .NUM_BANKS(NUM_BANKS)
    ) u_hash (
        .key(word_key),
        .index(home_index),
        .bank(home_bank)
    );

    wire [9:0] age = now_q - word_issue;

    assign post_valid = word_valid & (age >= {1'b0, timeout_ticks});
    assign post_bank = home_bank;
    assign post_index = home_index;
    assign post_target_home = !word_overflow;
    assign post_target_slot = word_index;
    assign post_key = word_key;
    assign post_context = word_context;

    assign tick = tick_q;
    assign now = now_q;
    assign scan_index = pointer_index;

endmodule

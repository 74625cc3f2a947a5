// Bank crossbar and lock checks. On a home bank the match engine goes first, then
// the insert engine, and the scanner takes idle cycles. On an overflow bank a hop
// overrides the other requesters through one late select in front of the macro,
// and a requester that lost its cycle to it is told in the next cycle. A request
// that has lost once comes back urgent, and the match engine then yields. An aged
// scanner read goes ahead of the match engine's home read and of a non-urgent
// insert on its bank.
module ort_xbar #(
    parameter NUM_BANKS = 8
) (
    input                     clk,
    input                     reset,

    input                     match_read_valid,
    input  [3:0]              match_read_bank,
    input  [7:0]              match_read_index,
    input                     match_write_valid,
    input                     match_write_overflow,
    input  [3:0]              match_write_bank,
    input  [7:0]              match_write_index,
    input  [63:0]             match_write_data,
    input  [1:0]              match_hop,
    input  [7:0]              match_hop_index,
    output [63:0]             match_home_rdata,

    input                     insert_valid,
    input                     insert_overflow,
    input  [3:0]              insert_bank,
    input  [7:0]              insert_addr,
    input                     insert_write,
    input  [63:0]             insert_wdata,
    input                     insert_urgent,
    output                    insert_grant,
    output                    insert_lost,
    output [63:0]             insert_rdata,

    input                     scan_valid,
    input                     scan_urgent,
    input                     scan_aged,
    input                     scan_overflow,
    input  [3:0]              scan_bank,
    input  [7:0]              scan_addr,
    output                    scan_grant,
    output                    scan_lost,
    output [63:0]             scan_rdata,

    input  [3:0]              match_lock_valid,
    input  [47:0]             match_lock_home,
    input                     head_valid,
    input  [11:0]             head_home,
    input  [2:0]              queue_valid,
    input  [35:0]             queue_home,
    input                     action_valid,
    input  [11:0]             action_home,
    input  [3:0]              insert_lock_valid,
    input  [47:0]             insert_home,
    input  [3:0]              insert_behind,
    input                     aged_valid,
    input  [11:0]             aged_home,
    input                     aged_behind,
    output                    head_blocked,
    output                    action_blocked,
    output [3:0]              insert_blocked,
    output                    aged_blocked,

    output                    yield_home_valid,
    output [3:0]              yield_home_bank,
    output [1:0]              yield_overflow,
    output                    yield_scan_valid,
    output [3:0]              yield_scan_bank,

    output [NUM_BANKS-1:0]    home_ce,
    output [NUM_BANKS-1:0]    home_we,
    output [NUM_BANKS*8-1:0]  home_addr,
    output [NUM_BANKS*64-1:0] home_wdata,
    input  [NUM_BANKS*64-1:0] home_rdata,
    output [1:0]              overflow_ce,
    output [1:0]              overflow_we,
    output [15:0]             overflow_addr,
    output [127:0]            overflow_wdata,
    input  [127:0]            overflow_rdata
);

    // Home banks
    reg [NUM_BANKS-1:0]    match_uses;
    reg [NUM_BANKS-1:0]    insert_wants;
    reg [NUM_BANKS-1:0]    scan_wants;
    reg [NUM_BANKS-1:0]    scan_first;
    reg [NUM_BANKS-1:0]    insert_goes;
    reg [NUM_BANKS-1:0]    home_ce_r;
    reg [NUM_BANKS-1:0]    home_we_r;
    reg [NUM_BANKS*8-1:0]  home_addr_r;
    reg [NUM_BANKS*64-1:0] home_wdata_r;
    reg                    match_reads;
    reg                    match_writes;
    integer b;

    always @* begin
        for (b = 0; b < NUM_BANKS; b = b + 1) begin
            match_reads = match_read_valid & (match_read_bank == b[3:0]);
            match_writes = match_write_valid & !match_write_overflow & (match_write_bank == b[3:0]);
            match_uses[b] = match_reads | match_writes;
            insert_wants[b] = insert_valid & !insert_overflow & (insert_bank == b[3:0]);
            scan_wants[b] = scan_valid & !scan_overflow & (scan_bank == b[3:0]);
            scan_first[b] = scan_wants[b] & scan_aged & !insert_urgent;
            insert_goes[b] = insert_wants[b] & !scan_first[b];
            home_ce_r[b] = match_uses[b] | insert_wants[b] | scan_wants[b];
            home_we_r[b] = match_writes | (!match_uses[b] & insert_goes[b] & insert_write);
            home_addr_r[b*8 +: 8] = match_reads ? match_read_index
                                  : match_writes ? match_write_index
                                  : insert_goes[b] ? insert_addr
                                  : scan_addr;
            home_wdata_r[b*64 +: 64] = match_writes ? match_write_data : insert_wdata;
        end
    end

    assign home_ce = home_ce_r;
    assign home_we = home_we_r;
    assign home_addr = home_addr_r;
    assign home_wdata = home_wdata_r;

    // Overflow banks
    wire [1:0] match_writes_overflow;
    wire [1:0] insert_wants_overflow;
    wire [1:0] scan_wants_overflow;

    assign match_writes_overflow[0] = match_write_valid & match_write_overflow & !match_write_bank[0];
    assign match_writes_overflow[1] = match_write_valid & match_write_overflow & match_write_bank[0];
    assign insert_wants_overflow[0] = insert_valid & insert_overflow & !insert_bank[0];
    assign insert_wants_overflow[1] = insert_valid & insert_overflow & insert_bank[0];
    assign scan_wants_overflow[0] = scan_valid & scan_overflow & !scan_bank[0];
    assign scan_wants_overflow[1] = scan_valid & scan_overflow & scan_bank[0];

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : overflow_port
            wire       other_ce = match_writes_overflow[k] | insert_wants_overflow[k] | scan_wants_overflow[k];
            wire       other_we = match_writes_overflow[k] | (insert_wants_overflow[k] & insert_write);
            wire [7:0] other_addr = match_writes_overflow[k] ? match_write_index
                                  : insert_wants_overflow[k] ? insert_addr
                                  : scan_addr;

            // The one late select
            assign overflow_ce[k] = match_hop[k] | other_ce;
            assign overflow_we[k] = !match_hop[k] & other_we;
            assign overflow_addr[k*8 +: 8] = match_hop[k] ? match_hop_index : other_addr;
            assign overflow_wdata[k*64 +: 64] = match_writes_overflow[k] ? match_write_data : insert_wdata;
        end
    endgenerate

    // Grants
    reg insert_home_free;
    reg scan_home_free;

    always @* begin
        insert_home_free = 1'b0;
        scan_home_free = 1'b0;
        for (b = 0; b < NUM_BANKS; b = b + 1) begin
            if (insert_bank == b[3:0])
                insert_home_free = !match_uses[b] & !scan_first[b];
            if (scan_bank == b[3:0])
                scan_home_free = !match_uses[b] & !insert_goes[b];
        end
    end

    // Urgent requests, which the match engine's home read and hop give way to
    assign yield_home_valid = insert_valid & insert_urgent & !insert_overflow;
    assign yield_home_bank = insert_bank;
    assign yield_scan_valid = scan_valid & scan_aged & !scan_overflow;
    assign yield_scan_bank = scan_bank;
    assign yield_overflow = (insert_wants_overflow & {2{insert_urgent}})
                          | (scan_wants_overflow & {2{scan_urgent}} & ~insert_wants_overflow & ~match_writes_overflow);

    wire insert_overflow_free = !match_writes_overflow[insert_bank[0]];
    wire scan_overflow_free = !match_writes_overflow[scan_bank[0]] & !insert_wants_overflow[scan_bank[0]];

    assign insert_grant = insert_valid & (insert_overflow ? insert_overflow_free : insert_home_free);
    assign scan_grant = scan_valid & (scan_overflow ? scan_overflow_free : scan_home_free);

    // Read-data return and hop losses, one cycle later
    reg [NUM_BANKS-1:0] match_land;
    reg [NUM_BANKS-1:0] insert_land;
    reg [NUM_BANKS+1:0] scan_land;
    reg                 insert_lost_q;
    reg                 scan_lost_q;

    always @(posedge clk) begin
        if (reset) begin
            match_land <= {NUM_BANKS{1'b0}};
            insert_land <= {NUM_BANKS{1'b0}};
            scan_land <= {(NUM_BANKS+2){1'b0}};
            insert_lost_q <= 1'b0;
            scan_lost_q <= 1'b0;
        end else begin
            for (b = 0; b < NUM_BANKS; b = b + 1) begin
                match_land[b] <= match_read_valid & (match_read_bank == b[3:0]);
                insert_land[b] <= insert_goes[b] & !match_uses[b] & !insert_write;
                scan_land[b] <= scan_wants[b] & !match_uses[b] & !insert_goes[b];
            end
            scan_land[NUM_BANKS] <= scan_wants_overflow[0] & !match_writes_overflow[0] & !insert_wants_overflow[0];
            scan_land[NUM_BANKS+1] <= scan_wants_overflow[1] & !match_writes_overflow[1] & !insert_wants_overflow[1];
            insert_lost_q <= insert_grant & insert_overflow & match_hop[insert_bank[0]];
            scan_lost_q <= scan_grant & scan_overflow & match_hop[scan_bank[0]];
        end
    end

    reg [63:0] match_home_rdata_r;
    reg [63:0] insert_rdata_r;
    reg [63:0] scan_rdata_r;

    always @* begin
        match_home_rdata_r = 64'b0;
        insert_rdata_r = 64'b0;
        scan_rdata_r = ({64{scan_land[NUM_BANKS]}} & overflow_rdata[63:0])
                     | ({64{scan_land[NUM_BANKS+1]}} & overflow_rdata[127:64]);
        for (b = 0; b < NUM_BANKS; b = b + 1) begin
            match_home_rdata_r = match_home_rdata_r | ({64{match_land[b]}} & home_rdata[b*64 +: 64]);
            insert_rdata_r = insert_rdata_r | ({64{insert_land[b]}} & home_rdata[b*64 +: 64]);
            scan_rdata_r = scan_rdata_r | ({64{scan_land[b]}} & home_rdata[b*64 +: 64]);
        end
    end

    assign match_home_rdata = match_home_rdata_r;
    assign insert_rdata = insert_rdata_r;
    assign scan_rdata = scan_rdata_r;
    assign insert_lost = insert_lost_q;
    assign scan_lost = scan_lost_q;

    // Lock checks on {bank, index}. The match engine checks its own operations
    // in flight and the inserts that hold a lock. An insert checks the match
    // engine's operations in flight and also the response and action next in
    // line, so the two never take one home in the same cycle. While responses
    // accepted before it are still in the response input, it checks the queued
    // ones too. The aged insert checks only the operations in flight and those
    // earlier responses, and its home holds back the action in line, and the
    // response in line once it is a later one, so neither waits on the other.
    reg       head_hit;
    reg       action_hit;
    reg [3:0] insert_hit;
    reg       aged_hit;
    reg [3:0] queue_hit;
    reg       aged_queue_hit;
    integer l;
    integer e;
    integer q;

    always @* begin
        queue_hit = 4'b0;
        aged_queue_hit = 1'b0;
        for (q = 0; q < 3; q = q + 1) begin
            for (e = 0; e < 4; e = e + 1)
                queue_hit[e] = queue_hit[e] | (queue_valid[q] & (queue_home[q*12 +: 12] == insert_home[e*12 +: 12]));
            aged_queue_hit = aged_queue_hit | (queue_valid[q] & (queue_home[q*12 +: 12] == aged_home));
        end
    end

    always @* begin
        head_hit = aged_valid & !aged_behind & (aged_home == head_home);
        action_hit = aged_valid & (aged_home == action_home);
        insert_hit = 4'b0;
        aged_hit = aged_behind & ((head_valid & (head_home == aged_home)) | aged_queue_hit);
        for (l = 0; l < 4; l = l + 1) begin
            head_hit = head_hit
                     | (match_lock_valid[l] & (match_lock_home[l*12 +: 12] == head_home))
                     | (insert_lock_valid[l] & (insert_home[l*12 +: 12] == head_home));
            action_hit = action_hit
                       | (match_lock_valid[l] & (match_lock_home[l*12 +: 12] == action_home))
                       | (insert_lock_valid[l] & (insert_home[l*12 +: 12] == action_home));
            aged_hit = aged_hit | (match_lock_valid[l] & (match_lock_home[l*12 +: 12] == aged_home));
        end
        for (e = 0; e < 4; e = e + 1) begin
            for (l = 0; l < 4; l = l + 1)
                insert_hit[e] = insert_hit[e] | (match_lock_valid[l] & (match_lock_home[l*12 +: 12] == insert_home[e*12 +: 12]));
            insert_hit[e] = insert_hit[e]
                          | (head_valid & (head_home == insert_home[e*12 +: 12]))
                          | (action_valid & (action_home == insert_home[e*12 +: 12]))
                          | (insert_behind[e] & queue_hit[e]);
        end
    end

    assign head_blocked = head_hit;
    assign action_blocked = action_hit;
    assign insert_blocked = insert_hit;
    assign aged_blocked = aged_hit;

endmodule

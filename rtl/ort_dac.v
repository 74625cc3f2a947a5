// Duplicate-atomic cache of two ways of 256 sets, one macro per way, with the
// valid and LRU bits in flops. A beat reads both ways of its set (a record or
// release only its own way) and is decided in the next cycle from the read
// data, the flops and the epoch. A reservation or record writes its way a cycle
// later from a write register, which also hands the new word to a beat that
// read the set too early, and no read of that way issues meanwhile. A beat
// issues only when its reply has a place in the three-entry reply queue, so
// nothing after the read stalls.
//
// Way word: key in 59:0, result in 123:60, epoch stamp in 125:124, pending in
// 126, and 127 zero. A way is completed when it is valid and not pending.
module ort_dac (
    input         clk,
    input         reset,
    input         scan_en,
    input         chk_req_valid,
    input  [95:0] chk_req_data,
    output        chk_req_ready,
    output        chk_rsp_valid,
    output [95:0] chk_rsp_data,
    input         chk_rsp_ready,
    input         tick,
    input  [15:0] epoch_ticks,
    input         mbist_active,
    input         mbist_ce,
    input         mbist_we,
    input  [7:0]  mbist_addr,
    input         mbist_data,
    input         mbist_check,
    input         mbist_expect,
    input         mbist_clear,
    output [1:0]  mbist_fail,
    output        event_hit,
    output        event_miss,
    output        event_busy
);

    localparam [1:0] KIND_CHECK = 2'd0;
    localparam [1:0] KIND_RECORD = 2'd1;
    localparam [1:0] KIND_RELEASE = 2'd2;

    localparam [2:0] CODE_EXECUTE = 3'd0;
    localparam [2:0] CODE_DONE = 3'd1;
    localparam [2:0] CODE_IN_PROGRESS = 3'd2;
    localparam [2:0] CODE_BUSY = 3'd3;
    localparam [2:0] CODE_RECORDED = 3'd4;
    localparam [2:0] CODE_REJECTED = 3'd5;
    localparam [2:0] CODE_RELEASED = 3'd6;

    localparam [1:0] REPLY_SLOTS = 2'd3;

    // Input queue
    wire [7:0]   key_set;
    wire [7:0]   in_set;
    reg          ready_q;
    reg          head_valid;
    reg  [95:0]  head_data;
    reg  [7:0]   head_set;
    reg          skid_valid;
    reg  [95:0]  skid_data;
    reg  [7:0]   skid_set;

    // Decision stage
    reg          stage_valid;
    reg  [95:0]  stage_data;
    reg  [7:0]   stage_set;

    // Write register
    reg          write_valid;
    reg          write_way;
    reg  [7:0]   write_set;
    reg  [127:0] write_word;

    // State flops
    reg  [255:0] valid0;
    reg  [255:0] valid1;
    reg  [255:0] lru;
    reg  [15:0]  tick_count;
    reg  [1:0]   epoch;

    // Reply queue
    reg  [1:0]   reserved;
    reg          out_valid;
    reg  [95:0]  out_data;
    reg  [1:0]   queue_count;
    reg  [95:0]  queue_data0;
    reg  [95:0]  queue_data1;
    reg          event_hit_q;
    reg          event_miss_q;
    reg          event_busy_q;

    wire [127:0] rdata0;
    wire [127:0] rdata1;

    // Set of the beat: the key's hash for a check, the handle for the others
    /* verilator lint_off PINCONNECTEMPTY */
    ort_hash #(
        .IN_WIDTH(60)
    ) u_hash (
        .key(chk_req_data[61:2]),
        .index(key_set),
        .bank()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign in_set = chk_req_data[1:0] == KIND_CHECK ? key_set : chk_req_data[10:3];

    // Issue
    wire [1:0] head_kind = head_data[1:0];
    wire       head_way = head_data[2];
    wire       head_owner = head_kind == KIND_RECORD || head_kind == KIND_RELEASE;
    wire       head_reads0 = head_kind == KIND_CHECK || (head_owner && !head_way);
    wire       head_reads1 = head_kind == KIND_CHECK || (head_owner && head_way);
    wire       write_conflict = write_valid && (write_way ? head_reads1 : head_reads0);
    wire       issue = head_valid && reserved != REPLY_SLOTS && !write_conflict;

    wire accept = chk_req_valid && ready_q;
    wire head_free = !head_valid || issue;
    wire skid_valid_next = head_free ? skid_valid && accept : skid_valid || accept;

    always @(posedge clk) begin
        if (reset) begin
            ready_q <= 1'b0;
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            ready_q <= !skid_valid_next;
            skid_valid <= skid_valid_next;
            if (head_free)
                head_valid <= skid_valid || accept;
        end
    end

    always @(posedge clk) begin
        if (head_free) begin
            head_data <= skid_valid ? skid_data : chk_req_data;
            head_set <= skid_valid ? skid_set : in_set;
        end
        if (accept && !(head_free && !skid_valid)) begin
            skid_data <= chk_req_data;
            skid_set <= in_set;
        end
    end

    // Read into the decision stage
    always @(posedge clk) begin
        if (reset)
            stage_valid <= 1'b0;
        else
            stage_valid <= issue;
        if (issue) begin
            stage_data <= head_data;
            stage_set <= head_set;
        end
    end

    // Way macros, the pending write before any read
    wire       write0 = write_valid && !write_way;
    wire       write1 = write_valid && write_way;
    wire       way0_ce = write0 || (issue && head_reads0);
    wire       way1_ce = write1 || (issue && head_reads1);
    wire [7:0] way0_addr = write0 ? write_set : head_set;
    wire [7:0] way1_addr = write1 ? write_set : head_set;

    ort_sram_256x128 u_way0 (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .ce(way0_ce),
        .we(write0),
        .addr(way0_addr),
        .wdata(write_word),
        .rdata(rdata0),
        .mbist_active(mbist_active),
        .mbist_ce(mbist_ce),
        .mbist_we(mbist_we),
        .mbist_addr(mbist_addr),
        .mbist_data(mbist_data),
        .mbist_check(mbist_check),
        .mbist_expect(mbist_expect),
        .mbist_clear(mbist_clear),
        .mbist_fail(mbist_fail[0])
    );

    ort_sram_256x128 u_way1 (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .ce(way1_ce),
        .we(write1),
        .addr(way1_addr),
        .wdata(write_word),
        .rdata(rdata1),
        .mbist_active(mbist_active),
        .mbist_ce(mbist_ce),
        .mbist_we(mbist_we),
        .mbist_addr(mbist_addr),
        .mbist_data(mbist_data),
        .mbist_check(mbist_check),
        .mbist_expect(mbist_expect),
        .mbist_clear(mbist_clear),
        .mbist_fail(mbist_fail[1])
    );

    // Decision
    // The write register holds the word that the previous beat is writing in
    // this cycle, which the macro read of this beat did not see yet.
    wire         forward0 = write0 && write_set == stage_set;
    wire         forward1 = write1 && write_set == stage_set;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] word0 = forward0 ? write_word : rdata0;
    wire [127:0] word1 = forward1 ? write_word : rdata1;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [1:0]  stage_kind = stage_data[1:0];
    wire        stage_way = stage_data[2];
    wire [59:0] stage_key = stage_data[61:2];
    wire [63:0] stage_result = stage_data[74:11];
    wire [20:0] stage_psn_check = stage_data[95:75];

    wire set_valid0 = valid0[stage_set];
    wire set_valid1 = valid1[stage_set];
    wire set_pending0 = word0[126];
    wire set_pending1 = word1[126];
    wire set_lru = lru[stage_set];

    // Check: hit, or the way to reserve
    wire       hit0 = set_valid0 && word0[59:0] == stage_key;
    wire       hit1 = set_valid1 && word1[59:0] == stage_key;
    wire       hit = hit0 || hit1;
    wire       hit_way = !hit0;
    wire       hit_pending = hit0 ? set_pending0 : set_pending1;
    wire [1:0] age0 = epoch - word0[125:124];
    wire [1:0] age1 = epoch - word1[125:124];
    wire       evict0 = set_valid0 && !set_pending0 && age0 >= 2'd2;
    wire       evict1 = set_valid1 && !set_pending1 && age1 >= 2'd2;
    wire       lru_evict = set_lru ? evict1 : evict0;
    wire       can_reserve = !set_valid0 || !set_valid1 || evict0 || evict1;
    wire       victim = !set_valid0 ? 1'b0 : !set_valid1 ? 1'b1 : lru_evict ? set_lru : !set_lru;

    // Record and release: the named way must be pending with matching psn bits
    wire [59:0] named_key = stage_way ? word1[59:0] : word0[59:0];
    wire        named_valid = stage_way ? set_valid1 : set_valid0;
    wire        named_pending = stage_way ? set_pending1 : set_pending0;
    wire        owned = named_valid && named_pending && named_key[56:36] == stage_psn_check;

    wire is_check = stage_valid && stage_kind == KIND_CHECK;
    wire is_record = stage_valid && stage_kind == KIND_RECORD;
    wire is_release = stage_valid && stage_kind == KIND_RELEASE;
    wire do_hit = is_check && hit;
    wire do_reserve = is_check && !hit && can_reserve;
    wire do_busy = is_check && !hit && !can_reserve;
    wire do_record = is_record && owned;
    wire do_release = is_release && owned;

    // State update
    // A record changes no flop: its write clears the pending bit in the word.
    always @(posedge clk) begin
        if (reset) begin
            valid0 <= 256'd0;
            valid1 <= 256'd0;
            lru <= 256'd0;
        end else begin
            if (do_hit)
                lru[stage_set] <= !hit_way;
            if (do_reserve) begin
                lru[stage_set] <= !victim;
                if (victim)
                    valid1[stage_set] <= 1'b1;
                else
                    valid0[stage_set] <= 1'b1;
            end
            if (do_release && stage_way)
                valid1[stage_set] <= 1'b0;
            if (do_release && !stage_way)
                valid0[stage_set] <= 1'b0;
        end
    end

    // Way write, one cycle after the decision
    // A reservation writes the check's bits 74:11 as its result; a pending
    // way's result is never read, and the record overwrites it.
    always @(posedge clk) begin
        if (reset)
            write_valid <= 1'b0;
        else
            write_valid <= do_reserve || do_record;
        write_way <= do_record ? stage_way : victim;
        write_set <= stage_set;
        write_word[127] <= 1'b0;
        write_word[126] <= !do_record;
        write_word[125:124] <= epoch;
        write_word[123:60] <= stage_result;
        write_word[59:0] <= do_record ? named_key : stage_key;
    end

    // Epoch
    wire [16:0] tick_count_next = {1'b0, tick_count} + 17'd1;

    always @(posedge clk) begin
        if (reset) begin
            tick_count <= 16'd0;
            epoch <= 2'd0;
        end else if (tick) begin
            if (tick_count_next >= {1'b0, epoch_ticks}) begin
                tick_count <= 16'd0;
                epoch <= epoch + 2'd1;
            end else begin
                tick_count <= tick_count_next[15:0];
            end
        end
    end

    // Reply
    reg [2:0] reply_code;
    reg       reply_handle_valid;
    reg       reply_way;

    always @(*) begin
        reply_handle_valid = 1'b1;
        reply_way = stage_way;
        if (stage_kind == KIND_CHECK) begin
            if (hit) begin
                reply_code = hit_pending ? CODE_IN_PROGRESS : CODE_DONE;
                reply_way = hit_way;
            end else if (can_reserve) begin
                reply_code = CODE_EXECUTE;
                reply_way = victim;
            end else begin
                reply_code = CODE_BUSY;
                reply_handle_valid = 1'b0;
            end
        end else if (stage_kind == KIND_RECORD && owned) begin
            reply_code = CODE_RECORDED;
        end else if (stage_kind == KIND_RELEASE && owned) begin
            reply_code = CODE_RELEASED;
        end else begin
            reply_code = CODE_REJECTED;
            reply_handle_valid = 1'b0;
        end
    end

    wire [63:0] hit_result = hit0 ? word0[123:60] : word1[123:60];
    wire        reply_done = stage_kind == KIND_CHECK && hit && !hit_pending;
    wire [19:0] reply_psn = stage_kind == KIND_CHECK ? stage_key[55:36] : stage_psn_check[19:0];
    wire [95:0] reply_data = {
        reply_psn,
        reply_done ? hit_result : 64'd0,
        reply_handle_valid ? {stage_set, reply_way} : 9'd0,
        reply_code
    };

    // Reply queue: the output register, then two entries behind it
    wire rsp_accept = out_valid && chk_rsp_ready;
    wire out_free = !out_valid || rsp_accept;
    wire queue_pop = out_free && queue_count != 2'd0;
    wire queue_push = stage_valid && !(out_free && queue_count == 2'd0);

    always @(posedge clk) begin
        if (reset) begin
            reserved <= 2'd0;
            out_valid <= 1'b0;
            queue_count <= 2'd0;
        end else begin
            reserved <= reserved + {1'b0, issue} - {1'b0, rsp_accept};
            if (out_free)
                out_valid <= queue_count != 2'd0 || stage_valid;
            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
        end
    end

    always @(posedge clk) begin
        if (out_free)
            out_data <= queue_count != 2'd0 ? queue_data0 : reply_data;
        if (queue_pop && !queue_push) begin
            queue_data0 <= queue_data1;
        end else if (queue_push && !queue_pop) begin
            if (queue_count == 2'd0)
                queue_data0 <= reply_data;
            else
                queue_data1 <= reply_data;
        end else if (queue_push && queue_pop) begin
            if (queue_count == 2'd1) begin
                queue_data0 <= reply_data;
            end else begin
                queue_data0 <= queue_data1;
                queue_data1 <= reply_data;
            end
        end
    end

    // Events
    always @(posedge clk) begin
        if (reset) begin
            event_hit_q <= 1'b0;
            event_miss_q <= 1'b0;
            event_busy_q <= 1'b0;
        end else begin
            event_hit_q <= do_hit;
            event_miss_q <= do_reserve;
            event_busy_q <= do_busy;
        end
    end

    assign chk_req_ready = ready_q;
    assign chk_rsp_valid = out_valid;
    assign chk_rsp_data = out_data;
    assign event_hit = event_hit_q;
    assign event_miss = event_miss_q;
    assign event_busy = event_busy_q;

endmodule

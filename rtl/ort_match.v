// Match engine. A response or a timeout action passes the lock check into the
// issue register, reads its home entry, and is compared in the next cycle. When
// the word links to an overflow entry, that entry is read in the same cycle as
// the compare, so every hop costs one cycle, and the next lookup's read data
// waits in the hold register meanwhile. The write-back stage retires, unlinks,
// writes back timed-out entries and builds completions and retry beats.
//
// Entry word, home and overflow alike:
//   23:0  key {tag, dest}     50:41 issue time (ticks)
//   38:24 context             53:51 retry count
//   40:39 opcode              54    next valid
//                             63:55 next pointer {overflow bank, index}
module ort_match #(
    parameter NUM_BANKS = 8
) (
    input                  clk,
    input                  reset,

    input                  head_valid,
    input  [23:0]          head_key,
    input  [3:0]           head_bank,
    input  [7:0]           head_index,
    input  [83:0]          head_payload,
    output                 head_pop,
    input                  head_blocked,

    input                  post_valid,
    input  [3:0]           post_bank,
    input  [7:0]           post_index,
    input                  post_target_home,
    input  [8:0]           post_target_slot,
    input  [23:0]          post_key,
    input  [14:0]          post_context,
    output                 post_ready,
    output                 action_valid,
    output [11:0]          action_home,
    input                  action_blocked,

    output [3:0]           lock_valid,
    output [47:0]          lock_home,

    output [7:0]           probe_index,
    input  [NUM_BANKS-1:0] probe_valid,
    input  [NUM_BANKS-1:0] probe_chain,
    output                 clear_valid,
    output                 clear_chain,
    output [3:0]           clear_bank,
    output [7:0]           clear_index,
    output                 release_valid,
    output [8:0]           release_slot,

    output                 read_valid,
    output [3:0]           read_bank,
    output [7:0]           read_index,
    input  [63:0]          home_rdata,
    input  [127:0]         overflow_rdata,
    output [1:0]           hop,
    output [7:0]           hop_index,
    input                  yield_home_valid,
    input  [3:0]           yield_home_bank,
    input  [1:0]           yield_overflow,
    input                  yield_scan_valid,
    input  [3:0]           yield_scan_bank,
    output                 write_valid,
    output                 write_overflow,
    output [3:0]           write_bank,
    output [7:0]           write_index,
    output [63:0]          write_data,
    output                 predict_valid,
    output [3:0]           predict_bank,

    input  [9:0]           now,
    input  [8:0]           timeout_ticks,
    input  [2:0]           max_retry,

    input                  cpl_room,
    output                 cpl_push,
    output [127:0]         cpl_data,
    input                  rty_room,
    output                 rty_push,
    output [63:0]          rty_data,

    input  [1:0]           insert_stored,
    output [11:0]          outstanding,
    output                 event_timeout,
    output                 event_unmatched,
    output                 event_retry_deferred
);

    // Compare-stage word sources, one-hot
    localparam [4:0] SOURCE_HOME = 5'b00001;
    localparam [4:0] SOURCE_OVERFLOW0 = 5'b00010;
    localparam [4:0] SOURCE_OVERFLOW1 = 5'b00100;
    localparam [4:0] SOURCE_HOLD = 5'b01000;
    localparam [4:0] SOURCE_SELF = 5'b10000;

    // Timeout decisions
    localparam [1:0] ACTION_DROP = 2'd0;
    localparam [1:0] ACTION_RETRY = 2'd1;
    localparam [1:0] ACTION_DEFER = 2'd2;
    localparam [1:0] ACTION_RETIRE = 2'd3;

    // Every lookup in flight has a record, allocated in order when it enters the
    // issue register and free again once its write-back is done. Records keep
    // what does not change on the way, so the compare outcome, which arrives
    // late in the cycle, only moves record numbers and the walk state. A
    // payload holds {aux, result, status} for a response, and
    // {target_home, target_slot, context} in bits 24:0 for a timeout action.
    reg        r_timeout [0:3];
    reg [23:0] r_key [0:3];
    reg [83:0] r_payload [0:3];
    reg        r_home_valid [0:3];
    reg        r_chain [0:3];
    reg [1:0]  allocate;

    // Timeout action slot
    reg        act_valid;
    reg [3:0]  act_bank;
    reg [7:0]  act_index;
    reg [23:0] act_key;
    reg [24:0] act_detail;

    // Issue register
    reg        i_valid;
    reg [1:0]  i_record;
    reg [3:0]  i_bank;
    reg [7:0]  i_index;

    // Next lookup, waiting for the compare stage with its data in the hold register
    reg        n_valid;
    reg        n_landing;
    reg [1:0]  n_record;
    reg [3:0]  n_bank;
    reg [7:0]  n_index;
    reg [63:0] hold;

    // Compare stage
    reg        c_valid;
    reg        c_done;
    reg [1:0]  c_record;
    reg [3:0]  c_bank;
    reg [7:0]  c_index;
    reg        c_at_home;
    reg [8:0]  c_slot;
    reg [4:0]  c_source;
    reg        c_prev_at_home;
    reg [8:0]  c_prev_slot;
    reg [53:0] c_prev_word;
    reg [63:0] c_word;

    // Write-back stage
    reg        w_valid;
    reg        w_timeout;
    reg [1:0]  w_record;
    reg [3:0]  w_bank;
    reg [7:0]  w_index;
    reg        w_hit;
    reg        w_at_home;
    reg [8:0]  w_slot;
    reg        w_prev_at_home;
    reg [8:0]  w_prev_slot;
    reg [63:0] w_word;
    reg [53:0] w_prev_word;
    reg        w_phase;
    reg [1:0]  w_action;

    reg [11:0] outstanding_q;
    reg [1:0]  stored_q;
    reg        retired_q;

    wire        c_timeout = r_timeout[c_record];
    wire [23:0] c_key = r_key[c_record];
    wire [24:0] c_detail = r_payload[c_record][24:0];
    wire        c_home_valid = r_home_valid[c_record];
    wire        c_chain = r_chain[c_record];
    wire [83:0] w_payload = r_payload[w_record];

    // Write-back decode, all from registers
    wire w_retire = w_timeout ? (w_phase & (w_action == ACTION_RETIRE)) : w_hit;
    wire w_writeback = w_timeout & w_phase & ((w_action == ACTION_RETRY) | (w_action == ACTION_DEFER));
    wire w_ready = !w_timeout | w_phase;
    wire w_fire = w_valid & w_ready & (!w_retire | cpl_room);
    wire w_unlink = w_retire & !w_at_home;

    assign write_valid = w_fire & (w_unlink | w_writeback);
    wire write_home = w_unlink ? w_prev_at_home : w_at_home;
    wire [8:0] write_slot = w_unlink ? w_prev_slot : w_slot;
    assign write_overflow = !write_home;
    assign write_bank = write_home ? w_bank : {3'b0, write_slot[8]};
    assign write_index = write_home ? w_index : write_slot[7:0];

    wire [2:0] next_retries = w_word[53:51] + {2'b0, w_action == ACTION_RETRY};
    assign write_data = w_unlink ? {w_word[63:54], w_prev_word}
                                 : {w_word[63:54], next_retries, now, w_word[40:0]};

    // Issue: the home read goes out unless the hold path is full, or the
    // write-back stage, an urgent insert or an aged scanner read uses the same
    // bank this cycle.
    wire write_blocks_issue = write_valid & write_home & (w_bank == i_bank);
    wire yield_blocks_issue = (yield_home_valid & (yield_home_bank == i_bank))
                            | (yield_scan_valid & (yield_scan_bank == i_bank));
    wire i_issue = i_valid & !n_valid & !write_blocks_issue & !yield_blocks_issue;
    wire i_free = !i_valid | i_issue;
    wire take_action = act_valid & !action_blocked & i_free;
    wire take_head = head_valid & !head_blocked & i_free & !take_action;
    wire take = take_action | take_head;

    assign head_pop = take_head;
    assign read_valid = i_issue;
    assign read_bank = i_bank;
    assign read_index = i_index;
    assign probe_index = i_index;

    reg issue_home_valid;
    reg issue_chain;
    integer b;

    always @* begin
        issue_home_valid = 1'b0;
        issue_chain = 1'b0;
        for (b = 0; b < NUM_BANKS; b = b + 1) begin
            if (i_bank == b[3:0]) begin
                issue_home_valid = probe_valid[b];
                issue_chain = probe_chain[b];
            end
        end
    end

    // Compare stage. Only the key, next valid and next pointer of the word are
    // on the one-cycle hop path, and the hop does not wait for the compare: the
    // overflow read goes out whenever the word links onward, and the compare
    // decides whether it is used. A write-back or an urgent request on the same
    // overflow bank goes first, and the hop is issued again from the stage's own
    // copy of the word.
    wire [63:0] word = ({64{c_source[0]}} & home_rdata)
                     | ({64{c_source[1]}} & overflow_rdata[63:0])
                     | ({64{c_source[2]}} & overflow_rdata[127:64])
                     | ({64{c_source[3]}} & hold)
                     | ({64{c_source[4]}} & c_word);

    wire walking = c_valid & !c_done;
    wire target_home = c_detail[24];
    wire target_here = c_at_home ? target_home : (!target_home & (c_slot == c_detail[23:15]));
    wire stop_here = c_timeout & target_here;
    wire next_live = word[54] & (!c_at_home | c_chain);
    wire hop_enable = walking & !stop_here;
    wire overflow0_taken = (write_valid & write_overflow & !write_bank[0]) | yield_overflow[0];
    wire overflow1_taken = (write_valid & write_overflow & write_bank[0]) | yield_overflow[1];

    assign hop[0] = hop_enable & next_live & !word[63] & !overflow0_taken;
    assign hop[1] = hop_enable & next_live & word[63] & !overflow1_taken;
    assign hop_index = word[62:55];

    wire key_equal = word[23:0] == c_key;
    wire context_equal = word[38:24] == c_detail[14:0];
    wire entry_live = !c_at_home | c_home_valid;
    wire hit_now = entry_live & key_equal & (!c_timeout | (target_here & context_equal));
    wire done_now = walking & (hit_now | stop_here | !next_live);
    wire finish = done_now | c_done;
    wire w_accept = !w_valid | w_fire;
    wire w_take = finish & w_accept;
    wire c_free = !c_valid | w_take;

    // Timeout decision, made in the first write-back cycle of an action
    wire [9:0] age = now - w_word[50:41];
    wire due = age >= {1'b0, timeout_ticks};
    wire at_limit = w_word[53:51] >= max_retry;
    wire [1:0] decision = (!w_hit || !due) ? ACTION_DROP
                        : at_limit ? ACTION_RETIRE
                        : rty_room ? ACTION_RETRY
                        : ACTION_DEFER;

    // Control registers
    always @(posedge clk) begin
        if (reset) begin
            allocate <= 2'd0;
            act_valid <= 1'b0;
            i_valid <= 1'b0;
            n_valid <= 1'b0;
            n_landing <= 1'b0;
            c_valid <= 1'b0;
            c_done <= 1'b0;
            w_valid <= 1'b0;
            outstanding_q <= 12'd0;
            stored_q <= 2'd0;
            retired_q <= 1'b0;
        end else begin
            if (take)
                allocate <= allocate + 2'd1;

            if (take_action)
                act_valid <= 1'b0;
            else if (post_valid)
                act_valid <= 1'b1;

            if (take)
                i_valid <= 1'b1;
            else if (i_issue)
                i_valid <= 1'b0;

            n_landing <= i_issue & !c_free;
            if (i_issue && !c_free)
                n_valid <= 1'b1;
            else if (c_free)
                n_valid <= 1'b0;

            if (c_free) begin
                c_valid <= n_valid | i_issue;
                c_done <= 1'b0;
            end else if (done_now) begin
                c_done <= 1'b1;
            end

            if (w_accept)
                w_valid <= finish;

            // The count follows a cycle late; it is only read over APB
            stored_q <= insert_stored;
            retired_q <= w_fire & w_retire;
            outstanding_q <= outstanding_q + {10'b0, stored_q} - {11'b0, retired_q};
        end
    end

    // Records
    always @(posedge clk) begin
        if (take) begin
            r_timeout[allocate] <= take_action;
            r_key[allocate] <= take_action ? act_key : head_key;
            r_payload[allocate] <= take_action ? {59'b0, act_detail} : head_payload;
        end
        if (i_issue) begin
            r_home_valid[i_record] <= issue_home_valid;
            r_chain[i_record] <= issue_chain;
        end
    end

    // Stage data registers
    always @(posedge clk) begin
        if (post_valid && !act_valid) begin
            act_bank <= post_bank;
            act_index <= post_index;
            act_key <= post_key;
            act_detail <= {post_target_home, post_target_slot, post_context};
        end

        if (take) begin
            i_record <= allocate;
            i_bank <= take_action ? act_bank : head_bank;
            i_index <= take_action ? act_index : head_index;
        end

        if (i_issue) begin
            n_record <= i_record;
            n_bank <= i_bank;
            n_index <= i_index;
        end

        if (n_landing)
            hold <= home_rdata;

        // The compare stage's copy of its word; when it waits, the source is this copy
        c_word <= word;

        if (c_free) begin
            c_at_home <= 1'b1;
            c_source <= n_valid ? SOURCE_HOLD : SOURCE_HOME;
            c_record <= n_valid ? n_record : i_record;
            c_bank <= n_valid ? n_bank : i_bank;
            c_index <= n_valid ? n_index : i_index;
        end else if (walking) begin
            if (!done_now && hop != 2'b00) begin
                c_source <= word[63] ? SOURCE_OVERFLOW1 : SOURCE_OVERFLOW0;
                c_at_home <= 1'b0;
                c_slot <= word[63:55];
                c_prev_at_home <= c_at_home;
                c_prev_slot <= c_slot;
                c_prev_word <= word[53:0];
            end else begin
                c_source <= SOURCE_SELF;
            end
        end

        if (w_accept) begin
            w_timeout <= c_timeout;
            w_record <= c_record;
            w_bank <= c_bank;
            w_index <= c_index;
            w_hit <= hit_now;
            w_at_home <= c_at_home;
            w_slot <= c_slot;
            w_prev_at_home <= c_prev_at_home;
            w_prev_slot <= c_prev_slot;
            w_word <= word;
            w_prev_word <= c_prev_word;
            w_phase <= 1'b0;
        end else if (w_valid && w_timeout && !w_phase) begin
            w_phase <= 1'b1;
            w_action <= decision;
        end
    end

    // Bank state and free map
    assign clear_valid = w_fire & w_retire & w_at_home;
    assign clear_chain = w_fire & w_unlink & w_prev_at_home & !w_word[54];
    assign clear_bank = w_bank;
    assign clear_index = w_index;
    assign release_valid = w_fire & w_unlink;
    assign release_slot = w_slot;

    // Completion and retry beat
    wire [3:0] status = w_timeout ? 4'd15
                      : (w_payload[3:0] == 4'd15) ? 4'd14
                      : w_payload[3:0];
    wire [63:0] result = w_timeout ? 64'b0 : w_payload[67:4];
    wire [15:0] aux = w_timeout ? 16'b0 : w_payload[83:68];

    assign cpl_push = w_fire & w_retire;
    assign cpl_data = {aux, w_word[23:0], result, w_word[53:51], status, w_word[40:39], w_word[38:24]};
    assign rty_push = w_fire & w_timeout & (w_action == ACTION_RETRY);
    assign rty_data = {10'b0, now, next_retries, w_word[40:0]};

    // Locks
    assign lock_valid = {w_valid, c_valid, n_valid, i_valid};
    assign lock_home = {w_bank, w_index, c_bank, c_index, n_bank, n_index, i_bank, i_index};
    assign post_ready = !act_valid;
    assign action_valid = act_valid;
    assign action_home = {act_bank, act_index};

    // Bank of the next cycle's home read, for the insert engine. The issue
    // register stays when the hold path is full; a write-back that delays the
    // issue is left out to keep this path short.
    wire issue_stays = i_valid & n_valid;

    assign predict_valid = issue_stays | act_valid | head_valid;
    assign predict_bank = issue_stays ? i_bank
                        : act_valid ? act_bank
                        : head_bank;

    assign outstanding = outstanding_q;
    assign event_timeout = w_fire & w_timeout & (w_action == ACTION_RETIRE);
    assign event_unmatched = w_fire & !w_timeout & !w_hit;
    assign event_retry_deferred = w_fire & w_timeout & (w_action == ACTION_DEFER);

endmodule

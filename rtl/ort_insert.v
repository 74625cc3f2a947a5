// Insert engine. Requests wait in a four-entry window that follows the valid and
// chain bits of each home, and each cycle one bank access goes out: a step of the
// locked insert in progress, else the oldest request that can go. A free home
// without a chain takes a single write. Any other request locks its home and reads
// it, and for a busy home it takes a reserved overflow slot in the same cycle, so
// no lock is ever held while waiting for a slot. A request that has waited
// AGE_LIMIT cycles for the match engine ages: it then goes first whatever the
// prediction says, holds back the match engine's issue on its home index, and
// makes every access urgent.
module ort_insert #(
    parameter NUM_BANKS = 8,
    parameter AGE_LIMIT = 16
) (
    input                  clk,
    input                  reset,

    input                  req_valid,
    input  [23:0]          req_key,
    input  [14:0]          req_context,
    input  [1:0]           req_opcode,
    input  [3:0]           req_bank,
    input  [7:0]           req_index,
    output                 req_ready,

    output [7:0]           probe_index,
    input  [NUM_BANKS-1:0] probe_valid,
    input  [NUM_BANKS-1:0] probe_chain,

    input                  predict_valid,
    input  [3:0]           predict_bank,
    input                  clear_valid,
    input                  clear_chain,
    input  [3:0]           clear_bank,
    input  [7:0]           clear_index,

    output [47:0]          entry_home,
    output [3:0]           entry_locked,
    output [3:0]           entry_behind,
    input  [3:0]           entry_blocked,

    input  [2:0]           response_backlog,
    input                  response_taken,

    output                 aged_valid,
    output [11:0]          aged_home,
    output                 aged_behind,
    input                  aged_blocked,
    output                 aged_start,

    input  [3:0]           scan_bank,
    input                  scan_at_limit,
    input                  scan_aged,
    input                  scan_aged_grant,
    output                 scan_age_hold,

    input                  offer_valid,
    input  [8:0]           offer_slot,
    input                  map_full,
    output                 take,

    output                 cmd_valid,
    output                 cmd_overflow,
    output [3:0]           cmd_bank,
    output [7:0]           cmd_addr,
    output                 cmd_write,
    output [63:0]          cmd_wdata,
    output                 cmd_urgent,
    input                  cmd_grant,
    input                  cmd_lost,
    input  [63:0]          read_data,

    output                 set_valid,
    output                 set_chain,
    output [3:0]           set_bank,
    output [7:0]           set_index,

    input  [9:0]           now,
    output [1:0]           stored,
    output                 slot_held,
    output [8:0]           held_slot,
    output                 event_overflow_full
);

    localparam [1:0] ENTRY_IDLE = 2'd0;
    localparam [1:0] ENTRY_WAIT = 2'd1;
    localparam [1:0] ENTRY_SINGLE = 2'd2;
    localparam [1:0] ENTRY_LOCKED = 2'd3;

    localparam [2:0] STEP_IDLE = 3'd0;
    localparam [2:0] STEP_READ_WAIT = 3'd1;
    localparam [2:0] STEP_READ = 3'd2;
    localparam [2:0] STEP_LAND = 3'd3;
    localparam [2:0] STEP_WRITE = 3'd4;

    localparam [1:0] KIND_SINGLE = 2'd0;
    localparam [1:0] KIND_READ = 2'd1;
    localparam [1:0] KIND_SLOT = 2'd2;
    localparam [1:0] KIND_HOME = 2'd3;

    // Window
    reg [1:0]  e_state [0:3];
    reg [23:0] e_key [0:3];
    reg [14:0] e_context [0:3];
    reg [1:0]  e_opcode [0:3];
    reg [3:0]  e_bank [0:3];
    reg [7:0]  e_index [0:3];
    reg        e_home_valid [0:3];
    reg        e_chain [0:3];
    reg [3:0]  e_older [0:3];
    reg [3:0]  e_depend [0:3];
    reg [2:0]  e_ahead [0:3];

    // Waits for the match engine
    localparam AGE_WIDTH = $clog2(AGE_LIMIT + 1);
    localparam [AGE_WIDTH-1:0] AGE_TOP = AGE_LIMIT;

    reg [AGE_WIDTH-1:0] e_age [0:3];
    reg        aged_q;
    reg [1:0]  aged_entry;
    reg [3:0]  aged_bank;
    reg [7:0]  aged_index;
    reg        scan_turn;

    // Locked insert in progress
    reg [2:0]  locked_state;
    reg [1:0]  locked_entry;
    reg        locked_busy;
    reg        locked_chain;
    reg [8:0]  locked_slot;
    reg [63:0] locked_word;
    reg        locked_slot_pending;
    reg        locked_slot_confirm;
    reg        locked_home_pending;
    reg        locked_retry;

    // Command register, one bank access a cycle
    reg        cmd_valid_q;
    reg [1:0]  cmd_kind;
    reg [1:0]  cmd_entry;
    reg        cmd_overflow_q;
    reg [3:0]  cmd_bank_q;
    reg [7:0]  cmd_addr_q;
    reg        cmd_write_q;
    reg [63:0] cmd_wdata_q;
    reg        cmd_urgent_q;

    integer i;
    integer j;

    // Outcome of this cycle's access
    wire granted = cmd_valid_q & cmd_grant;
    wire single_done = granted & (cmd_kind == KIND_SINGLE);
    wire single_back = cmd_valid_q & !cmd_grant & (cmd_kind == KIND_SINGLE);
    wire read_done = granted & (cmd_kind == KIND_READ);
    wire slot_sent = granted & (cmd_kind == KIND_SLOT);
    wire slot_back = cmd_valid_q & !cmd_grant & (cmd_kind == KIND_SLOT);
    wire home_done = granted & (cmd_kind == KIND_HOME);
    wire home_back = cmd_valid_q & !cmd_grant & (cmd_kind == KIND_HOME);
    wire slot_lost = locked_slot_confirm & cmd_lost;
    wire read_back = cmd_valid_q & !cmd_grant & (cmd_kind == KIND_READ) & (locked_state == STEP_READ);

    // Owner of the locked insert
    wire [3:0]  locked_bank = e_bank[locked_entry];
    wire [7:0]  locked_index = e_index[locked_entry];

    // Words of the locked insert, from the read data in the cycle it lands
    wire [63:0] home_word = (locked_state == STEP_LAND) ? read_data : locked_word;
    wire [9:0]  old_next = locked_chain ? home_word[63:54] : 10'b0;
    wire [63:0] linked_word = {old_next, 3'b0, now, e_opcode[locked_entry], e_context[locked_entry], e_key[locked_entry]};
    wire [63:0] pointer_word = {locked_slot, 1'b1, home_word[53:0]};

    // Next step of the locked insert; the slot is written before the home. These
    // steps ignore the predicted match bank, because a response waiting on this
    // insert's lock would keep that prediction up for ever.
    wire step_read_select = locked_state == STEP_READ_WAIT;
    wire step_land_slot = (locked_state == STEP_LAND) & locked_busy;
    wire step_land_home = (locked_state == STEP_LAND) & !locked_busy;
    wire step_write_slot = (locked_state == STEP_WRITE) & locked_slot_pending;
    wire step_write_home = (locked_state == STEP_WRITE) & !locked_slot_pending & locked_home_pending;
    wire step_slot_select = step_land_slot | step_write_slot;
    wire step_home_select = step_land_home | step_write_home;
    wire step_select = step_read_select | step_slot_select | step_home_select;

    wire slot_pending_next = (locked_state == STEP_LAND) ? (locked_busy & !step_slot_select)
                           : ((locked_slot_pending & !step_slot_select) | slot_back | slot_lost);
    wire home_pending_next = (locked_state == STEP_LAND) ? !step_home_select
                           : ((locked_home_pending & !step_home_select) | home_back);
    wire locked_done = (locked_state == STEP_WRITE) & !slot_pending_next & !slot_sent & !home_pending_next & !step_select;

    // Entries that can make their first access this cycle
    reg [3:0] completing;
    reg [3:0] present;
    reg [3:0] can_single;
    reg [3:0] can_start;
    reg [3:0] candidate;
    reg [3:0] oldest;
    reg [3:0] chosen;
    reg [3:0] single;
    reg [3:0] waiting_for_slot;

    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            completing[i] = (single_done & (cmd_entry == i[1:0])) | (locked_done & (locked_entry == i[1:0]));
            present[i] = (e_state[i] != ENTRY_IDLE) & !completing[i];
            can_single[i] = (e_state[i] == ENTRY_WAIT) & !e_home_valid[i] & !e_chain[i]
                          & (e_depend[i] == 4'b0) & !entry_blocked[i]
                          & !(predict_valid & (predict_bank == e_bank[i]));
            can_start[i] = (e_state[i] == ENTRY_WAIT) & (e_depend[i] == 4'b0) & !entry_blocked[i]
                         & !(predict_valid & (predict_bank == e_bank[i]))
                         & (locked_state == STEP_IDLE)
                         & ((e_chain[i] & !e_home_valid[i]) | (e_home_valid[i] & offer_valid));
            candidate[i] = can_single[i] | can_start[i];
            waiting_for_slot[i] = (e_state[i] == ENTRY_WAIT) & e_home_valid[i] & (e_depend[i] == 4'b0);
        end
        for (i = 0; i < 4; i = i + 1)
            oldest[i] = candidate[i] & ((candidate & e_older[i]) == 4'b0);
    end

    // The aged request checks only the match engine's operations in flight
    wire aged_waits = aged_q & (e_state[aged_entry] == ENTRY_WAIT) & (e_depend[aged_entry] == 4'b0) & !aged_blocked;
    wire aged_single = aged_waits & !e_home_valid[aged_entry] & !e_chain[aged_entry];
    wire aged_locked = aged_waits & (locked_state == STEP_IDLE)
                     & ((e_chain[aged_entry] & !e_home_valid[aged_entry]) | (e_home_valid[aged_entry] & offer_valid));
    wire aged_go = aged_single | aged_locked;

    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            chosen[i] = aged_go ? (aged_entry == i[1:0]) : oldest[i];
            single[i] = aged_go ? ((aged_entry == i[1:0]) & aged_single) : can_single[i];
        end
    end

    // The chosen entry's fields, selected one-hot
    reg [1:0]  chosen_entry;
    reg        chosen_single;
    reg        chosen_busy;
    reg        chosen_chain;
    reg [3:0]  chosen_bank;
    reg [7:0]  chosen_index;
    reg [40:0] chosen_request;

    always @* begin
        chosen_entry = 2'd0;
        chosen_single = 1'b0;
        chosen_busy = 1'b0;
        chosen_chain = 1'b0;
        chosen_bank = 4'd0;
        chosen_index = 8'd0;
        chosen_request = 41'b0;
        for (i = 0; i < 4; i = i + 1) begin
            chosen_entry = chosen_entry | ({2{chosen[i]}} & i[1:0]);
            chosen_single = chosen_single | (chosen[i] & single[i]);
            chosen_busy = chosen_busy | (chosen[i] & e_home_valid[i]);
            chosen_chain = chosen_chain | (chosen[i] & e_chain[i]);
            chosen_bank = chosen_bank | ({4{chosen[i]}} & e_bank[i]);
            chosen_index = chosen_index | ({8{chosen[i]}} & e_index[i]);
            chosen_request = chosen_request | ({41{chosen[i]}} & {e_opcode[i], e_context[i], e_key[i]});
        end
    end

    // A step of the locked insert goes first
    wire entry_select = (|chosen) & !step_select;
    wire start_select = entry_select & !chosen_single;

    // Window load into the lowest entry that is free or frees this cycle
    reg [3:0] free_entry;
    reg [1:0] load_entry;

    always @* begin
        for (i = 0; i < 4; i = i + 1)
            free_entry[i] = (e_state[i] == ENTRY_IDLE) | completing[i];
        load_entry = 2'd0;
        for (i = 3; i >= 0; i = i - 1)
            if (free_entry[i])
                load_entry = i[1:0];
    end

    // Staging register: a request waits here for a window entry, with its home's
    // bits read in the cycle it arrives and kept up to date like the window's.
    reg        s_valid;
    reg [23:0] s_key;
    reg [14:0] s_context;
    reg [1:0]  s_opcode;
    reg [3:0]  s_bank;
    reg [7:0]  s_index;
    reg        s_home_valid;
    reg        s_chain;
    reg [2:0]  s_ahead;

    wire load = s_valid & (|free_entry);
    wire stage = req_valid & (!s_valid | load);

    reg probe_home_valid;
    reg probe_home_chain;

    always @* begin
        probe_home_valid = 1'b0;
        probe_home_chain = 1'b0;
        for (i = 0; i < NUM_BANKS; i = i + 1) begin
            if (req_bank == i[3:0]) begin
                probe_home_valid = probe_valid[i];
                probe_home_chain = probe_chain[i];
            end
        end
    end

    // Bank state updates of this cycle, applied to every entry's copy
    wire       own_set_valid = single_done | (home_done & !locked_busy);
    wire       own_set_chain = home_done & locked_busy;
    wire [3:0] own_set_bank = cmd_bank_q;
    wire [7:0] own_set_index = cmd_addr_q;

    function snoop_valid;
        input       bit_now;
        input [3:0] bank;
        input [7:0] index;
        begin
            snoop_valid = (bit_now | (own_set_valid & (own_set_bank == bank) & (own_set_index == index)))
                        & !(clear_valid & (clear_bank == bank) & (clear_index == index));
        end
    endfunction

    function snoop_chain;
        input       bit_now;
        input [3:0] bank;
        input [7:0] index;
        begin
            snoop_chain = (bit_now | (own_set_chain & (own_set_bank == bank) & (own_set_index == index)))
                        & !(clear_chain & (clear_bank == bank) & (clear_index == index));
        end
    endfunction

    // Staging registers
    always @(posedge clk) begin
        if (reset)
            s_valid <= 1'b0;
        else if (stage)
            s_valid <= 1'b1;
        else if (load)
            s_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (stage) begin
            s_key <= req_key;
            s_context <= req_context;
            s_opcode <= req_opcode;
            s_bank <= req_bank;
            s_index <= req_index;
            s_home_valid <= snoop_valid(probe_home_valid, req_bank, req_index);
            s_chain <= snoop_chain(probe_home_chain, req_bank, req_index);
        end else begin
            s_home_valid <= snoop_valid(s_home_valid, s_bank, s_index);
            s_chain <= snoop_chain(s_chain, s_bank, s_index);
        end
    end

    // Responses ahead of each request. A request counts every response in the
    // response input when it is staged, and each one the match engine takes
    // from there. Until the count is 0 the request may not be written while a
    // queued response has its home, so no response sees a request accepted in
    // its own cycle or later. The count may include a few later responses.
    wire [2:0] s_ahead_next = s_ahead - {2'b0, response_taken & (s_ahead != 3'd0)};

    always @(posedge clk) begin
        if (reset) begin
            s_ahead <= 3'd0;
            for (i = 0; i < 4; i = i + 1)
                e_ahead[i] <= 3'd0;
        end else begin
            if (stage)
                s_ahead <= response_backlog;
            else
                s_ahead <= s_ahead_next;
            for (i = 0; i < 4; i = i + 1) begin
                if (load && load_entry == i[1:0])
                    e_ahead[i] <= s_ahead_next;
                else
                    e_ahead[i] <= e_ahead[i] - {2'b0, response_taken & (e_ahead[i] != 3'd0)};
            end
        end
    end

    // Window registers
    always @(posedge clk) begin
        if (reset) begin
            for (i = 0; i < 4; i = i + 1) begin
                e_state[i] <= ENTRY_IDLE;
                e_older[i] <= 4'b0;
                e_depend[i] <= 4'b0;
            end
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                e_older[i] <= e_older[i] & ~completing;
                e_depend[i] <= e_depend[i] & ~completing;
                if (load && load_entry == i[1:0]) begin
                    e_state[i] <= ENTRY_WAIT;
                    e_older[i] <= present;
                    for (j = 0; j < 4; j = j + 1)
                        e_depend[i][j] <= present[j] & (e_bank[j] == s_bank) & (e_index[j] == s_index);
                end else if (completing[i]) begin
                    e_state[i] <= ENTRY_IDLE;
                end else if (chosen[i] && !step_select) begin
                    e_state[i] <= chosen_single ? ENTRY_SINGLE : ENTRY_LOCKED;
                end else if (single_back && cmd_entry == i[1:0]) begin
                    e_state[i] <= ENTRY_WAIT;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (load && load_entry == i[1:0]) begin
                e_key[i] <= s_key;
                e_context[i] <= s_context;
                e_opcode[i] <= s_opcode;
                e_bank[i] <= s_bank;
                e_index[i] <= s_index;
                e_home_valid[i] <= snoop_valid(s_home_valid, s_bank, s_index);
                e_chain[i] <= snoop_chain(s_chain, s_bank, s_index);
            end else begin
                e_home_valid[i] <= snoop_valid(e_home_valid[i], e_bank[i], e_index[i]);
                e_chain[i] <= snoop_chain(e_chain[i], e_bank[i], e_index[i]);
            end
        end
    end

    // Age counts. A count restarts when an aged access starts on its bank, so
    // a bank gives the match engine at most one aged access per AGE_LIMIT
    // counted cycles, and the aged insert and the aged scanner take turns.
    reg [3:0] held;
    reg [3:0] no_slot;
    reg [3:0] restart;
    reg [3:0] at_limit;
    reg [3:0] may_age;
    reg [3:0] ages;
    reg       limit_on_scan_bank;

    always @* begin
        limit_on_scan_bank = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            held[i] = (e_state[i] == ENTRY_WAIT) & (e_depend[i] == 4'b0)
                    & (entry_blocked[i] | (predict_valid & (predict_bank == e_bank[i])));
            no_slot[i] = e_home_valid[i] & map_full;
            restart[i] = (aged_start & (aged_bank == e_bank[i])) | (scan_aged_grant & (scan_bank == e_bank[i]));
            at_limit[i] = (e_state[i] == ENTRY_WAIT) & (e_depend[i] == 4'b0) & (e_age[i] == AGE_TOP) & !no_slot[i];
            may_age[i] = at_limit[i] & !((scan_bank == e_bank[i]) & (scan_aged | (scan_turn & scan_at_limit)));
            limit_on_scan_bank = limit_on_scan_bank | (at_limit[i] & (e_bank[i] == scan_bank));
        end
        for (i = 0; i < 4; i = i + 1)
            ages[i] = may_age[i] & ((may_age & e_older[i]) == 4'b0);
    end

    wire aged_drop = aged_q & (e_state[aged_entry] == ENTRY_WAIT) & no_slot[aged_entry];

    always @(posedge clk) begin
        if (reset) begin
            for (i = 0; i < 4; i = i + 1)
                e_age[i] <= {AGE_WIDTH{1'b0}};
            aged_q <= 1'b0;
            scan_turn <= 1'b0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if ((load && load_entry == i[1:0]) || restart[i] || no_slot[i])
                    e_age[i] <= {AGE_WIDTH{1'b0}};
                else if (held[i] && e_age[i] != AGE_TOP)
                    e_age[i] <= e_age[i] + 1'b1;
            end

            if (aged_q) begin
                if (completing[aged_entry] || aged_drop)
                    aged_q <= 1'b0;
            end else if (|ages) begin
                aged_q <= 1'b1;
            end

            if (aged_start)
                scan_turn <= 1'b1;
            else if (scan_aged_grant)
                scan_turn <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!aged_q) begin
            for (i = 0; i < 4; i = i + 1) begin
                if (ages[i]) begin
                    aged_entry <= i[1:0];
                    aged_bank <= e_bank[i];
                    aged_index <= e_index[i];
                end
            end
        end
    end

    assign aged_valid = aged_q;
    assign aged_home = {aged_bank, aged_index};
    assign aged_start = entry_select & aged_go;
    assign scan_age_hold = (aged_q & (aged_bank == scan_bank)) | (!scan_turn & limit_on_scan_bank);

    // Locked insert registers
    always @(posedge clk) begin
        if (reset) begin
            locked_state <= STEP_IDLE;
            locked_slot_pending <= 1'b0;
            locked_slot_confirm <= 1'b0;
            locked_home_pending <= 1'b0;
            locked_retry <= 1'b0;
        end else begin
            locked_slot_confirm <= slot_sent;

            // Once a step has lost its bank cycle, the rest of this insert goes
            // before the match engine's home reads and hops, so it cannot starve.
            // An aged insert is urgent from its first access.
            if (locked_state == STEP_IDLE)
                locked_retry <= aged_go;
            else if (read_back || slot_back || slot_lost || home_back)
                locked_retry <= 1'b1;

            case (locked_state)
                STEP_IDLE:
                    if (start_select)
                        locked_state <= STEP_READ;
                STEP_READ_WAIT:
                    if (step_read_select)
                        locked_state <= STEP_READ;
                STEP_READ:
                    locked_state <= read_done ? STEP_LAND : STEP_READ_WAIT;
                STEP_LAND:
                    locked_state <= STEP_WRITE;
                STEP_WRITE:
                    if (locked_done)
                        locked_state <= STEP_IDLE;
                default:
                    locked_state <= STEP_IDLE;
            endcase
            if (locked_state == STEP_LAND || locked_state == STEP_WRITE) begin
                locked_slot_pending <= slot_pending_next;
                locked_home_pending <= home_pending_next;
            end
        end
    end

    // Loaded in every idle cycle, so that only the state waits for the choice
    always @(posedge clk) begin
        if (locked_state == STEP_IDLE) begin
            locked_entry <= chosen_entry;
            locked_busy <= chosen_busy;
            locked_chain <= chosen_chain;
            locked_slot <= offer_slot;
        end
        if (locked_state == STEP_LAND)
            locked_word <= read_data;
    end

    // Command register
    always @(posedge clk) begin
        if (reset) begin
            cmd_valid_q <= 1'b0;
            cmd_urgent_q <= 1'b0;
        end else begin
            cmd_valid_q <= step_select | entry_select;
            cmd_urgent_q <= (step_select & locked_retry) | (entry_select & aged_go);
        end
    end

    always @(posedge clk) begin
        if (step_read_select) begin
            cmd_kind <= KIND_READ;
            cmd_overflow_q <= 1'b0;
            cmd_bank_q <= locked_bank;
            cmd_addr_q <= locked_index;
            cmd_write_q <= 1'b0;
        end else if (step_slot_select) begin
            cmd_kind <= KIND_SLOT;
            cmd_overflow_q <= 1'b1;
            cmd_bank_q <= {3'b0, locked_slot[8]};
            cmd_addr_q <= locked_slot[7:0];
            cmd_write_q <= 1'b1;
            cmd_wdata_q <= linked_word;
        end else if (step_home_select) begin
            cmd_kind <= KIND_HOME;
            cmd_overflow_q <= 1'b0;
            cmd_bank_q <= locked_bank;
            cmd_addr_q <= locked_index;
            cmd_write_q <= 1'b1;
            cmd_wdata_q <= locked_busy ? pointer_word : linked_word;
        end else begin
            cmd_kind <= chosen_single ? KIND_SINGLE : KIND_READ;
            cmd_entry <= chosen_entry;
            cmd_overflow_q <= 1'b0;
            cmd_bank_q <= chosen_bank;
            cmd_addr_q <= chosen_index;
            cmd_write_q <= chosen_single;
            cmd_wdata_q <= {10'b0, 3'b0, now, chosen_request};
        end
    end

    assign req_ready = !s_valid | load;
    assign probe_index = req_index;

    assign entry_home = {e_bank[3], e_index[3], e_bank[2], e_index[2], e_bank[1], e_index[1], e_bank[0], e_index[0]};
    assign entry_locked = {e_state[3][1], e_state[2][1], e_state[1][1], e_state[0][1]};
    assign entry_behind = {e_ahead[3] != 3'd0, e_ahead[2] != 3'd0, e_ahead[1] != 3'd0, e_ahead[0] != 3'd0};
    assign aged_behind = e_ahead[aged_entry] != 3'd0;

    assign take = start_select & chosen_busy;

    assign cmd_valid = cmd_valid_q;
    assign cmd_overflow = cmd_overflow_q;
    assign cmd_bank = cmd_bank_q;
    assign cmd_addr = cmd_addr_q;
    assign cmd_write = cmd_write_q;
    assign cmd_wdata = cmd_wdata_q;
    assign cmd_urgent = cmd_urgent_q;

    assign set_valid = own_set_valid;
    assign set_chain = own_set_chain;
    assign set_bank = own_set_bank;
    assign set_index = own_set_index;

    // A single write and the end of the locked insert can fall in one cycle
    assign stored = {1'b0, single_done} + {1'b0, locked_done};
    assign slot_held = (locked_state != STEP_IDLE) & locked_busy;
    assign held_slot = locked_slot;
    assign event_overflow_full = map_full & (|waiting_for_slot);

endmodule

// Outstanding-operation tracker of one NIC port
module ort #(
    parameter NUM_BANKS = 9,
    parameter AGE_LIMIT = 16
) (
    input          clk,
    input          rst_n,
    input          pclk,
    input          presetn,
    input          tck,
    input          trst_n,

    input          req_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [127:0] req_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output         req_ready,
    output         rty_valid,
    output [63:0]  rty_data,
    input          rty_ready,

    input          rsp_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [159:0] rsp_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output         rsp_ready,
    output         cpl_valid,
    output [127:0] cpl_data,
    input          cpl_ready,

    input          chk_req_valid,
    input  [95:0]  chk_req_data,
    output         chk_req_ready,
    output         chk_rsp_valid,
    output [95:0]  chk_rsp_data,
    input          chk_rsp_ready,

    input  [11:0]  apb_paddr,
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,

    input          tms,
    input          tdi,
    output         tdo,

    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0]  scan_out,
    input          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input          test_mode
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam NUM_MACROS = NUM_BANKS + 4;

    // Resets. MBIST empties the table and the cache as a core reset does, while
    // the output queues keep their beats.
    wire core_reset;
    wire apb_reset;
    wire mbist_running;
    wire table_reset = core_reset | mbist_running;

    ort_rst_sync u_core_reset (
        .clk(clk),
        .rst_n_async(rst_n),
        .reset(core_reset)
    );

    ort_rst_sync u_apb_reset (
        .clk(pclk),
        .rst_n_async(presetn),
        .reset(apb_reset)
    );

    // Settings and events
    wire        scanner_enable;
    wire [8:0]  timeout_ticks;
    wire [15:0] tick_divider;
    wire [2:0]  max_retry;
    wire [7:0]  scan_pace;
    wire [15:0] dac_epoch;
    wire        event_insert;
    wire        event_completion;
    wire        event_retry;
    wire        event_timeout;
    wire        event_unmatched;
    wire        event_overflow_full;
    wire        event_retry_deferred;
    wire        event_dac_hit;
    wire        event_dac_miss;
    wire        event_dac_busy;
    wire [11:0] outstanding;
    wire        tick;
    wire [9:0]  now;

    // MBIST broadcast
    wire                  mbist_active;
    wire                  mbist_ce;
    wire                  mbist_we;
    wire [7:0]            mbist_addr;
    wire                  mbist_data;
    wire                  mbist_check;
    wire                  mbist_expect;
    wire                  mbist_clear;
    wire [NUM_MACROS-1:0] mbist_fail;
    wire                  mbist_done;
    wire [NUM_MACROS-1:0] mbist_fail_status;
    wire                  mbist_start_toggle;

    // Requests
    wire        request_valid;
    wire [23:0] request_key;
    wire [14:0] request_context;
    wire [1:0]  request_opcode;
    wire [3:0]  request_bank;
    wire [7:0]  request_index;
    wire        request_ready;

    ort_req_in #(
        .NUM_BANKS(NUM_BANKS)
    ) u_req_in (
        .clk(clk),
        .reset(table_reset),
        .req_valid(req_valid),
        .req_data(req_data[40:0]),
        .req_ready(req_ready),
        .out_valid(request_valid),
        .out_key(request_key),
        .out_context(request_context),
        .out_opcode(request_opcode),
        .out_bank(request_bank),
        .out_index(request_index),
        .out_ready(request_ready),
        .event_insert(event_insert)
    );

    // Responses
    wire        head_valid;
    wire [23:0] head_key;
    wire [3:0]  head_bank;
    wire [7:0]  head_index;
    wire [83:0] head_payload;
    wire        head_pop;
    wire [2:0]  queue_valid;
    wire [35:0] queue_home;
    wire [2:0]  response_backlog;

    ort_rsp_in #(
        .NUM_BANKS(NUM_BANKS)
    ) u_rsp_in (
        .clk(clk),
        .reset(table_reset),
        .rsp_valid(rsp_valid),
        .rsp_data(rsp_data[107:0]),
        .rsp_ready(rsp_ready),
        .head_valid(head_valid),
        .head_key(head_key),
        .head_bank(head_bank),
        .head_index(head_index),
        .head_payload(head_payload),
        .head_pop(head_pop),
        .queue_valid(queue_valid),
        .queue_home(queue_home),
        .backlog(response_backlog)
    );

    // Home banks and their valid and chain bits
    wire [NUM_BANKS-1:0]    home_ce;
    wire [NUM_BANKS-1:0]    home_we;
    wire [NUM_BANKS*8-1:0]  home_addr;
    wire [NUM_BANKS*64-1:0] home_wdata;
    wire [NUM_BANKS*64-1:0] home_rdata;

    wire [NUM_BANKS-1:0] match_probe_valid;
    wire [NUM_BANKS-1:0] match_probe_chain;
    wire [NUM_BANKS-1:0] insert_probe_valid;
    wire [NUM_BANKS-1:0] insert_probe_chain;
    wire [NUM_BANKS-1:0] scan_home_valid;
    wire [7:0]           match_probe_index;
    wire [7:0]           insert_probe_index;
    wire [8:0]           scan_index;

    wire       set_valid;
    wire       set_chain;
    wire [3:0] set_bank;
    wire [7:0] set_index;
    wire       clear_valid;
    wire       clear_chain;
    wire [3:0] clear_bank;
    wire [7:0] clear_index;

    genvar b;
    generate
        for (b = 0; b < NUM_BANKS; b = b + 1) begin : u_home_bank
            ort_sram_256x64 u_sram (
                .clk(clk),
                .reset(core_reset),
                .scan_en(scan_en),
                .ce(home_ce[b]),
                .we(home_we[b]),
                .addr(home_addr[b*8 +: 8]),
                .wdata(home_wdata[b*64 +: 64]),
                .rdata(home_rdata[b*64 +: 64]),
                .mbist_active(mbist_active),
                .mbist_ce(mbist_ce),
                .mbist_we(mbist_we),
                .mbist_addr(mbist_addr),
                .mbist_data(mbist_data),
                .mbist_check(mbist_check),
                .mbist_expect(mbist_expect),
                .mbist_clear(mbist_clear),
                .mbist_fail(mbist_fail[b])
            );

            ort_bank_state #(
                .BANK(b)
            ) u_bank_state (
                .clk(clk),
                .reset(table_reset),
                .set_valid(set_valid),
                .set_chain(set_chain),
                .set_bank(set_bank),
                .set_index(set_index),
                .clear_valid(clear_valid),
                .clear_chain(clear_chain),
                .clear_bank(clear_bank),
                .clear_index(clear_index),
                .match_index(match_probe_index),
                .match_valid(match_probe_valid[b]),
                .match_chain(match_probe_chain[b]),
                .insert_index(insert_probe_index),
                .insert_valid(insert_probe_valid[b]),
                .insert_chain(insert_probe_chain[b]),
                .scan_index(scan_index[7:0]),
                .scan_valid(scan_home_valid[b])
            );
        end
    endgenerate

    // Overflow banks
    wire [1:0]   overflow_ce;
    wire [1:0]   overflow_we;
    wire [15:0]  overflow_addr;
    wire [127:0] overflow_wdata;
    wire [127:0] overflow_rdata;

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : u_overflow_bank
            ort_sram_256x64 u_sram (
                .clk(clk),
                .reset(core_reset),
                .scan_en(scan_en),
                .ce(overflow_ce[k]),
                .we(overflow_we[k]),
                .addr(overflow_addr[k*8 +: 8]),
                .wdata(overflow_wdata[k*64 +: 64]),
                .rdata(overflow_rdata[k*64 +: 64]),
                .mbist_active(mbist_active),
                .mbist_ce(mbist_ce),
                .mbist_we(mbist_we),
                .mbist_addr(mbist_addr),
                .mbist_data(mbist_data),
                .mbist_check(mbist_check),
                .mbist_expect(mbist_expect),
                .mbist_clear(mbist_clear),
                .mbist_fail(mbist_fail[NUM_BANKS + k])
            );
        end
    endgenerate

    // Overflow slot map
    wire       offer_valid;
    wire [8:0] offer_slot;
    wire       offer_take;
    wire       map_full;
    wire       release_valid;
    wire [8:0] release_slot;
    wire       scan_slot_used;

    ort_free_map u_free_map (
        .clk(clk),
        .reset(table_reset),
        .offer_valid(offer_valid),
        .offer_slot(offer_slot),
        .take(offer_take),
        .release_valid(release_valid),
        .release_slot(release_slot),
        .full(map_full),
        .scan_slot(scan_index),
        .scan_used(scan_slot_used)
    );

    // Insert engine
    wire [47:0] insert_home;
    wire [3:0]  insert_locked;
    wire [3:0]  insert_behind;
    wire [3:0]  insert_blocked;
    wire        predict_valid;
    wire [3:0]  predict_bank;
    wire        insert_cmd_valid;
    wire        insert_cmd_overflow;
    wire [3:0]  insert_cmd_bank;
    wire [7:0]  insert_cmd_addr;
    wire        insert_cmd_write;
    wire [63:0] insert_cmd_wdata;
    wire        insert_cmd_urgent;
    wire        insert_grant;
    wire        insert_lost;
    wire [63:0] insert_rdata;
    wire [1:0]  insert_stored;
    wire        slot_held;
    wire [8:0]  held_slot;
    wire        aged_valid;
    wire [11:0] aged_home;
    wire        aged_behind;
    wire        aged_blocked;
    wire        aged_start;
    wire        scan_read_aged;
    wire        scan_read_at_limit;
    wire        scan_read_aged_grant;
    wire        scan_age_hold;
    wire [3:0]  scan_read_bank;

    ort_insert #(
        .NUM_BANKS(NUM_BANKS),
        .AGE_LIMIT(AGE_LIMIT)
    ) u_insert (
        .clk(clk),
        .reset(table_reset),
        .req_valid(request_valid),
        .req_key(request_key),
        .req_context(request_context),
        .req_opcode(request_opcode),
        .req_bank(request_bank),
        .req_index(request_index),
        .req_ready(request_ready),
        .probe_index(insert_probe_index),
        .probe_valid(insert_probe_valid),
        .probe_chain(insert_probe_chain),
        .predict_valid(predict_valid),
        .predict_bank(predict_bank),
        .clear_valid(clear_valid),
        .clear_chain(clear_chain),
        .clear_bank(clear_bank),
        .clear_index(clear_index),
        .entry_home(insert_home),
        .entry_locked(insert_locked),
        .entry_behind(insert_behind),
        .entry_blocked(insert_blocked),
        .response_backlog(response_backlog),
        .response_taken(head_pop),
        .aged_valid(aged_valid),
        .aged_home(aged_home),
        .aged_behind(aged_behind),
        .aged_blocked(aged_blocked),
        .aged_start(aged_start),
        .scan_bank(scan_read_bank),
        .scan_at_limit(scan_read_at_limit),
        .scan_aged(scan_read_aged),
        .scan_aged_grant(scan_read_aged_grant),
        .scan_age_hold(scan_age_hold),
        .offer_valid(offer_valid),
        .offer_slot(offer_slot),
        .map_full(map_full),
        .take(offer_take),
        .cmd_valid(insert_cmd_valid),
        .cmd_overflow(insert_cmd_overflow),
        .cmd_bank(insert_cmd_bank),
        .cmd_addr(insert_cmd_addr),
        .cmd_write(insert_cmd_write),
        .cmd_wdata(insert_cmd_wdata),
        .cmd_urgent(insert_cmd_urgent),
        .cmd_grant(insert_grant),
        .cmd_lost(insert_lost),
        .read_data(insert_rdata),
        .set_valid(set_valid),
        .set_chain(set_chain),
        .set_bank(set_bank),
        .set_index(set_index),
        .now(now),
        .stored(insert_stored),
        .slot_held(slot_held),
        .held_slot(held_slot),
        .event_overflow_full(event_overflow_full)
    );

    // Timeout scanner
    wire        scan_read_valid;
    wire        scan_read_urgent;
    wire        scan_read_overflow;
    wire [7:0]  scan_read_addr;
    wire        scan_grant;
    wire        scan_lost;
    wire [63:0] scan_rdata;
    wire        post_valid;
    wire [3:0]  post_bank;
    wire [7:0]  post_index;
    wire        post_target_home;
    wire [8:0]  post_target_slot;
    wire [23:0] post_key;
    wire [14:0] post_context;
    wire        post_ready;

    ort_timeout #(
        .NUM_BANKS(NUM_BANKS),
        .AGE_LIMIT(AGE_LIMIT)
    ) u_timeout (
        .clk(clk),
        .reset(core_reset),
        .clear(table_reset),
        .scanner_enable(scanner_enable),
        .timeout_ticks(timeout_ticks),
        .tick_divider(tick_divider),
        .scan_pace(scan_pace),
        .tick(tick),
        .now(now),
        .scan_index(scan_index),
        .home_valid(scan_home_valid),
        .slot_used(scan_slot_used),
        .offer_valid(offer_valid),
        .offer_slot(offer_slot),
        .slot_held(slot_held),
        .held_slot(held_slot),
        .read_valid(scan_read_valid),
        .read_urgent(scan_read_urgent),
        .read_overflow(scan_read_overflow),
        .read_bank(scan_read_bank),
        .read_addr(scan_read_addr),
        .read_grant(scan_grant),
        .read_lost(scan_lost),
        .read_aged(scan_read_aged),
        .read_at_limit(scan_read_at_limit),
        .read_aged_grant(scan_read_aged_grant),
        .age_hold(scan_age_hold),
        .insert_aged_start(aged_start),
        .insert_aged_bank(aged_home[11:8]),
        .read_data(scan_rdata),
        .post_valid(post_valid),
        .post_bank(post_bank),
        .post_index(post_index),
        .post_target_home(post_target_home),
        .post_target_slot(post_target_slot),
        .post_key(post_key),
        .post_context(post_context),
        .post_ready(post_ready)
    );

    // Match engine
    wire         action_valid;
    wire [11:0]  action_home;
    wire         head_blocked;
    wire         action_blocked;
    wire [3:0]   match_lock_valid;
    wire [47:0]  match_lock_home;
    wire         match_read_valid;
    wire [3:0]   match_read_bank;
    wire [7:0]   match_read_index;
    wire [63:0]  match_home_rdata;
    wire [1:0]   match_hop;
    wire [7:0]   match_hop_index;
    wire         yield_home_valid;
    wire [3:0]   yield_home_bank;
    wire [1:0]   yield_overflow;
    wire         yield_scan_valid;
    wire [3:0]   yield_scan_bank;
    wire         match_write_valid;
    wire         match_write_overflow;
    wire [3:0]   match_write_bank;
    wire [7:0]   match_write_index;
    wire [63:0]  match_write_data;
    wire         cpl_room;
    wire         cpl_push;
    wire [127:0] cpl_push_data;
    wire         rty_room;
    wire         rty_push;
    wire [63:0]  rty_push_data;

    ort_match #(
        .NUM_BANKS(NUM_BANKS)
    ) u_match (
        .clk(clk),
        .reset(table_reset),
        .head_valid(head_valid),
        .head_key(head_key),
        .head_bank(head_bank),
        .head_index(head_index),
        .head_payload(head_payload),
        .head_pop(head_pop),
        .head_blocked(head_blocked),
        .post_valid(post_valid),
        .post_bank(post_bank),
        .post_index(post_index),
        .post_target_home(post_target_home),
        .post_target_slot(post_target_slot),
        .post_key(post_key),
        .post_context(post_context),
        .post_ready(post_ready),
        .action_valid(action_valid),
        .action_home(action_home),
        .action_blocked(action_blocked),
        .lock_valid(match_lock_valid),
        .lock_home(match_lock_home),
        .probe_index(match_probe_index),
        .probe_valid(match_probe_valid),
        .probe_chain(match_probe_chain),
        .clear_valid(clear_valid),
        .clear_chain(clear_chain),
        .clear_bank(clear_bank),
        .clear_index(clear_index),
        .release_valid(release_valid),
        .release_slot(release_slot),
        .read_valid(match_read_valid),
        .read_bank(match_read_bank),
        .read_index(match_read_index),
        .home_rdata(match_home_rdata),
        .overflow_rdata(overflow_rdata),
        .hop(match_hop),
        .hop_index(match_hop_index),
        .yield_home_valid(yield_home_valid),
        .yield_home_bank(yield_home_bank),
        .yield_overflow(yield_overflow),
        .yield_scan_valid(yield_scan_valid),
        .yield_scan_bank(yield_scan_bank),
        .write_valid(match_write_valid),
        .write_overflow(match_write_overflow),
        .write_bank(match_write_bank),
        .write_index(match_write_index),
        .write_data(match_write_data),
        .predict_valid(predict_valid),
        .predict_bank(predict_bank),
        .now(now),
        .timeout_ticks(timeout_ticks),
        .max_retry(max_retry),
        .cpl_room(cpl_room),
        .cpl_push(cpl_push),
        .cpl_data(cpl_push_data),
        .rty_room(rty_room),
        .rty_push(rty_push),
        .rty_data(rty_push_data),
        .insert_stored(insert_stored),
        .outstanding(outstanding),
        .event_timeout(event_timeout),
        .event_unmatched(event_unmatched),
        .event_retry_deferred(event_retry_deferred)
    );

    // Crossbar and locks
    ort_xbar #(
        .NUM_BANKS(NUM_BANKS)
    ) u_xbar (
        .clk(clk),
        .reset(table_reset),
        .match_read_valid(match_read_valid),
        .match_read_bank(match_read_bank),
        .match_read_index(match_read_index),
        .match_write_valid(match_write_valid),
        .match_write_overflow(match_write_overflow),
        .match_write_bank(match_write_bank),
        .match_write_index(match_write_index),
        .match_write_data(match_write_data),
        .match_hop(match_hop),
        .match_hop_index(match_hop_index),
        .match_home_rdata(match_home_rdata),
        .insert_valid(insert_cmd_valid),
        .insert_overflow(insert_cmd_overflow),
        .insert_bank(insert_cmd_bank),
        .insert_addr(insert_cmd_addr),
        .insert_write(insert_cmd_write),
        .insert_wdata(insert_cmd_wdata),
        .insert_urgent(insert_cmd_urgent),
        .insert_grant(insert_grant),
        .insert_lost(insert_lost),
        .insert_rdata(insert_rdata),
        .scan_valid(scan_read_valid),
        .scan_urgent(scan_read_urgent),
        .scan_aged(scan_read_aged),
        .scan_overflow(scan_read_overflow),
        .scan_bank(scan_read_bank),
        .scan_addr(scan_read_addr),
        .scan_grant(scan_grant),
        .scan_lost(scan_lost),
        .scan_rdata(scan_rdata),
        .match_lock_valid(match_lock_valid),
        .match_lock_home(match_lock_home),
        .head_valid(head_valid),
        .head_home({head_bank, head_index}),
        .queue_valid(queue_valid),
        .queue_home(queue_home),
        .action_valid(action_valid),
        .action_home(action_home),
        .insert_lock_valid(insert_locked),
        .insert_home(insert_home),
        .insert_behind(insert_behind),
        .aged_valid(aged_valid),
        .aged_home(aged_home),
        .aged_behind(aged_behind),
        .head_blocked(head_blocked),
        .action_blocked(action_blocked),
        .insert_blocked(insert_blocked),
        .aged_blocked(aged_blocked),
        .yield_home_valid(yield_home_valid),
        .yield_home_bank(yield_home_bank),
        .yield_overflow(yield_overflow),
        .yield_scan_valid(yield_scan_valid),
        .yield_scan_bank(yield_scan_bank),
        .home_ce(home_ce),
        .home_we(home_we),
        .home_addr(home_addr),
        .home_wdata(home_wdata),
        .home_rdata(home_rdata),
        .overflow_ce(overflow_ce),
        .overflow_we(overflow_we),
        .overflow_addr(overflow_addr),
        .overflow_wdata(overflow_wdata),
        .overflow_rdata(overflow_rdata)
    );

    // Output queues, reset by the core reset only
    ort_cpl_out u_cpl_out (
        .clk(clk),
        .reset(core_reset),
        .push(cpl_push),
        .push_data(cpl_push_data),
        .room(cpl_room),
        .cpl_valid(cpl_valid),
        .cpl_data(cpl_data),
        .cpl_ready(cpl_ready),
        .event_completion(event_completion)
    );

    ort_rty_out u_rty_out (
        .clk(clk),
        .reset(core_reset),
        .push(rty_push),
        .push_data(rty_push_data),
        .room(rty_room),
        .rty_valid(rty_valid),
        .rty_data(rty_data),
        .rty_ready(rty_ready),
        .event_retry(event_retry)
    );

    // Duplicate-atomic cache
    ort_dac u_dac (
        .clk(clk),
        .reset(table_reset),
        .scan_en(scan_en),
        .chk_req_valid(chk_req_valid),
        .chk_req_data(chk_req_data),
        .chk_req_ready(chk_req_ready),
        .chk_rsp_valid(chk_rsp_valid),
        .chk_rsp_data(chk_rsp_data),
        .chk_rsp_ready(chk_rsp_ready),
        .tick(tick),
        .epoch_ticks(dac_epoch),
        .mbist_active(mbist_active),
        .mbist_ce(mbist_ce),
        .mbist_we(mbist_we),
        .mbist_addr(mbist_addr),
        .mbist_data(mbist_data),
        .mbist_check(mbist_check),
        .mbist_expect(mbist_expect),
        .mbist_clear(mbist_clear),
        .mbist_fail(mbist_fail[NUM_BANKS+3:NUM_BANKS+2]),
        .event_hit(event_dac_hit),
        .event_miss(event_dac_miss),
        .event_busy(event_dac_busy)
    );

    // APB and registers
    wire        core_request;
    wire        core_write;
    wire [9:0]  core_address;
    wire [31:0] core_wdata;
    wire        core_acknowledge;
    wire [31:0] core_rdata;
    wire        core_error;
    wire        core_in_reset;

    ort_apb u_apb (
        .pclk(pclk),
        .reset(apb_reset),
        .paddr(apb_paddr),
        .psel(apb_psel),
        .penable(apb_penable),
        .pwrite(apb_pwrite),
        .pwdata(apb_pwdata),
        .prdata(apb_prdata),
        .pready(apb_pready),
        .pslverr(apb_pslverr),
        .core_request(core_request),
        .core_write(core_write),
        .core_address(core_address),
        .core_wdata(core_wdata),
        .core_acknowledge(core_acknowledge),
        .core_rdata(core_rdata),
        .core_error(core_error),
        .core_in_reset(core_in_reset)
    );

    ort_regs #(
        .NUM_BANKS(NUM_BANKS),
        .NUM_MACROS(NUM_MACROS)
    ) u_regs (
        .clk(clk),
        .reset(core_reset),
        .core_request(core_request),
        .core_write(core_write),
        .core_address(core_address),
        .core_wdata(core_wdata),
        .core_acknowledge(core_acknowledge),
        .core_rdata(core_rdata),
        .core_error(core_error),
        .core_in_reset(core_in_reset),
        .scanner_enable(scanner_enable),
        .timeout_ticks(timeout_ticks),
        .tick_divider(tick_divider),
        .max_retry(max_retry),
        .scan_pace(scan_pace),
        .dac_epoch(dac_epoch),
        .event_insert(event_insert),
        .event_completion(event_completion),
        .event_retry(event_retry),
        .event_timeout(event_timeout),
        .event_unmatched(event_unmatched),
        .event_overflow_full(event_overflow_full),
        .event_retry_deferred(event_retry_deferred),
        .event_dac_hit(event_dac_hit),
        .event_dac_miss(event_dac_miss),
        .event_dac_busy(event_dac_busy),
        .outstanding(outstanding),
        .mbist_done(mbist_done),
        .mbist_running(mbist_running),
        .mbist_fail(mbist_fail_status)
    );

    // MBIST and TAP
    ort_mbist #(
        .NUM_MACROS(NUM_MACROS)
    ) u_mbist (
        .clk(clk),
        .reset(core_reset),
        .start_toggle(mbist_start_toggle),
        .active(mbist_active),
        .ce(mbist_ce),
        .we(mbist_we),
        .addr(mbist_addr),
        .data(mbist_data),
        .check(mbist_check),
        .expected(mbist_expect),
        .clear(mbist_clear),
        .fail(mbist_fail),
        .done(mbist_done),
        .running(mbist_running),
        .fail_status(mbist_fail_status)
    );

    ort_tap #(
        .NUM_MACROS(NUM_MACROS)
    ) u_tap (
        .tck(tck),
        .trst_n(trst_n),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .start_toggle(mbist_start_toggle),
        .mbist_done(mbist_done),
        .mbist_running(mbist_running),
        .mbist_fail(mbist_fail_status)
    );

    // Scan chains are stitched after placement
    assign scan_out = 16'b0;

endmodule

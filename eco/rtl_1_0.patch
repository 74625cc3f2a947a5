diff --git a/rtl/ort.v b/rtl/ort.v
index 8bcb81f..7057722 100644
--- a/rtl/ort.v
+++ b/rtl/ort.v
@@ -1,7 +1,6 @@
 // Outstanding-operation tracker of one NIC port
 module ort #(
-    parameter NUM_BANKS = 9,
-    parameter AGE_LIMIT = 16
+    parameter NUM_BANKS = 9
 ) (
     input          clk,
     input          rst_n,
@@ -311,19 +310,9 @@ module ort #(
     wire [1:0]  insert_stored;
     wire        slot_held;
     wire [8:0]  held_slot;
-    wire        aged_valid;
-    wire [11:0] aged_home;
-    wire        aged_blocked;
-    wire        aged_start;
-    wire        scan_read_aged;
-    wire        scan_read_at_limit;
-    wire        scan_read_aged_grant;
-    wire        scan_age_hold;
-    wire [3:0]  scan_read_bank;
 
     ort_insert #(
-        .NUM_BANKS(NUM_BANKS),
-        .AGE_LIMIT(AGE_LIMIT)
+        .NUM_BANKS(NUM_BANKS)
     ) u_insert (
         .clk(clk),
         .reset(table_reset),
@@ -346,15 +335,6 @@ module ort #(
         .entry_home(insert_home),
         .entry_locked(insert_locked),
         .entry_blocked(insert_blocked),
-        .aged_valid(aged_valid),
-        .aged_home(aged_home),
-        .aged_blocked(aged_blocked),
-        .aged_start(aged_start),
-        .scan_bank(scan_read_bank),
-        .scan_at_limit(scan_read_at_limit),
-        .scan_aged(scan_read_aged),
-        .scan_aged_grant(scan_read_aged_grant),
-        .scan_age_hold(scan_age_hold),
         .offer_valid(offer_valid),
         .offer_slot(offer_slot),
         .map_full(map_full),
@@ -384,6 +364,7 @@ module ort #(
     wire        scan_read_valid;
     wire        scan_read_urgent;
     wire        scan_read_overflow;
+    wire [3:0]  scan_read_bank;
     wire [7:0]  scan_read_addr;
     wire        scan_grant;
     wire        scan_lost;
@@ -398,8 +379,7 @@ module ort #(
     wire        post_ready;
 
     ort_timeout #(
-        .NUM_BANKS(NUM_BANKS),
-        .AGE_LIMIT(AGE_LIMIT)
+        .NUM_BANKS(NUM_BANKS)
     ) u_timeout (
         .clk(clk),
         .reset(core_reset),
@@ -424,12 +404,6 @@ module ort #(
         .read_addr(scan_read_addr),
         .read_grant(scan_grant),
         .read_lost(scan_lost),
-        .read_aged(scan_read_aged),
-        .read_at_limit(scan_read_at_limit),
-        .read_aged_grant(scan_read_aged_grant),
-        .age_hold(scan_age_hold),
-        .insert_aged_start(aged_start),
-        .insert_aged_bank(aged_home[11:8]),
         .read_data(scan_rdata),
         .post_valid(post_valid),
         .post_bank(post_bank),
@@ -457,8 +431,6 @@ module ort #(
     wire         yield_home_valid;
     wire [3:0]   yield_home_bank;
     wire [1:0]   yield_overflow;
-    wire         yield_scan_valid;
-    wire [3:0]   yield_scan_bank;
     wire         match_write_valid;
     wire         match_write_overflow;
     wire [3:0]   match_write_bank;
@@ -515,8 +487,6 @@ module ort #(
         .yield_home_valid(yield_home_valid),
         .yield_home_bank(yield_home_bank),
         .yield_overflow(yield_overflow),
-        .yield_scan_valid(yield_scan_valid),
-        .yield_scan_bank(yield_scan_bank),
         .write_valid(match_write_valid),
         .write_overflow(match_write_overflow),
         .write_bank(match_write_bank),
@@ -569,7 +539,6 @@ module ort #(
         .insert_rdata(insert_rdata),
         .scan_valid(scan_read_valid),
         .scan_urgent(scan_read_urgent),
-        .scan_aged(scan_read_aged),
         .scan_overflow(scan_read_overflow),
         .scan_bank(scan_read_bank),
         .scan_addr(scan_read_addr),
@@ -584,17 +553,12 @@ module ort #(
         .action_home(action_home),
         .insert_lock_valid(insert_locked),
         .insert_home(insert_home),
-        .aged_valid(aged_valid),
-        .aged_home(aged_home),
         .head_blocked(head_blocked),
         .action_blocked(action_blocked),
         .insert_blocked(insert_blocked),
-        .aged_blocked(aged_blocked),
         .yield_home_valid(yield_home_valid),
         .yield_home_bank(yield_home_bank),
         .yield_overflow(yield_overflow),
-        .yield_scan_valid(yield_scan_valid),
-        .yield_scan_bank(yield_scan_bank),
         .home_ce(home_ce),
         .home_we(home_we),
         .home_addr(home_addr),
diff --git a/rtl/ort_insert.v b/rtl/ort_insert.v
index 624ee0c..89c8489 100644
--- a/rtl/ort_insert.v
+++ b/rtl/ort_insert.v
@@ -3,13 +3,9 @@
 // locked insert in progress, else the oldest request that can go. A free home
 // without a chain takes a single write. Any other request locks its home and reads
 // it, and for a busy home it takes a reserved overflow slot in the same cycle, so
-// no lock is ever held while waiting for a slot. A request that has waited
-// AGE_LIMIT cycles for the match engine ages: it then goes first whatever the
-// prediction says, holds back the match engine's issue on its home index, and
-// makes every access urgent.
+// no lock is ever held while waiting for a slot.
 module ort_insert #(
-    parameter NUM_BANKS = 8,
-    parameter AGE_LIMIT = 16
+    parameter NUM_BANKS = 8
 ) (
     input                  clk,
     input                  reset,
@@ -37,17 +33,6 @@ module ort_insert #(
     output [3:0]           entry_locked,
     input  [3:0]           entry_blocked,
 
-    output                 aged_valid,
-    output [11:0]          aged_home,
-    input                  aged_blocked,
-    output                 aged_start,
-
-    input  [3:0]           scan_bank,
-    input                  scan_at_limit,
-    input                  scan_aged,
-    input                  scan_aged_grant,
-    output                 scan_age_hold,
-
     input                  offer_valid,
     input  [8:0]           offer_slot,
     input                  map_full,
@@ -104,17 +89,6 @@ module ort_insert #(
     reg [3:0]  e_older [0:3];
     reg [3:0]  e_depend [0:3];
 
-    // Waits for the match engine
-    localparam AGE_WIDTH = $clog2(AGE_LIMIT + 1);
-    localparam [AGE_WIDTH-1:0] AGE_TOP = AGE_LIMIT;
-
-    reg [AGE_WIDTH-1:0] e_age [0:3];
-    reg        aged_q;
-    reg [1:0]  aged_entry;
-    reg [3:0]  aged_bank;
-    reg [7:0]  aged_index;
-    reg        scan_turn;
-
     // Locked insert in progress
     reg [2:0]  locked_state;
     reg [1:0]  locked_entry;
@@ -187,9 +161,7 @@ module ort_insert #(
     reg [3:0] can_single;
     reg [3:0] can_start;
     reg [3:0] candidate;
-    reg [3:0] oldest;
     reg [3:0] chosen;
-    reg [3:0] single;
     reg [3:0] waiting_for_slot;
 
     always @* begin
@@ -207,21 +179,7 @@ module ort_insert #(
             waiting_for_slot[i] = (e_state[i] == ENTRY_WAIT) & e_home_valid[i] & (e_depend[i] == 4'b0);
         end
         for (i = 0; i < 4; i = i + 1)
-            oldest[i] = candidate[i] & ((candidate & e_older[i]) == 4'b0);
-    end
-
-    // The aged request checks only the match engine's operations in flight
-    wire aged_waits = aged_q & (e_state[aged_entry] == ENTRY_WAIT) & (e_depend[aged_entry] == 4'b0) & !aged_blocked;
-    wire aged_single = aged_waits & !e_home_valid[aged_entry] & !e_chain[aged_entry];
-    wire aged_locked = aged_waits & (locked_state == STEP_IDLE)
-                     & ((e_chain[aged_entry] & !e_home_valid[aged_entry]) | (e_home_valid[aged_entry] & offer_valid));
-    wire aged_go = aged_single | aged_locked;
-
-    always @* begin
-        for (i = 0; i < 4; i = i + 1) begin
-            chosen[i] = aged_go ? (aged_entry == i[1:0]) : oldest[i];
-            single[i] = aged_go ? ((aged_entry == i[1:0]) & aged_single) : can_single[i];
-        end
+            chosen[i] = candidate[i] & ((candidate & e_older[i]) == 4'b0);
     end
 
     // The chosen entry's fields, selected one-hot
@@ -243,7 +201,7 @@ module ort_insert #(
         chosen_request = 41'b0;
         for (i = 0; i < 4; i = i + 1) begin
             chosen_entry = chosen_entry | ({2{chosen[i]}} & i[1:0]);
-            chosen_single = chosen_single | (chosen[i] & single[i]);
+            chosen_single = chosen_single | (chosen[i] & can_single[i]);
             chosen_busy = chosen_busy | (chosen[i] & e_home_valid[i]);
             chosen_chain = chosen_chain | (chosen[i] & e_chain[i]);
             chosen_bank = chosen_bank | ({4{chosen[i]}} & e_bank[i]);
@@ -393,79 +351,6 @@ module ort_insert #(
         end
     end
 
-    // Age counts. A count restarts when an aged access starts on its bank, so
-    // a bank gives the match engine at most one aged access per AGE_LIMIT
-    // counted cycles, and the aged insert and the aged scanner take turns.
-    reg [3:0] held;
-    reg [3:0] no_slot;
-    reg [3:0] restart;
-    reg [3:0] at_limit;
-    reg [3:0] may_age;
-    reg [3:0] ages;
-    reg       limit_on_scan_bank;
-
-    always @* begin
-        limit_on_scan_bank = 1'b0;
-        for (i = 0; i < 4; i = i + 1) begin
-            held[i] = (e_state[i] == ENTRY_WAIT) & (e_depend[i] == 4'b0)
-                    & (entry_blocked[i] | (predict_valid & (predict_bank == e_bank[i])));
-            no_slot[i] = e_home_valid[i] & map_full;
-            restart[i] = (aged_start & (aged_bank == e_bank[i])) | (scan_aged_grant & (scan_bank == e_bank[i]));
-            at_limit[i] = (e_state[i] == ENTRY_WAIT) & (e_depend[i] == 4'b0) & (e_age[i] == AGE_TOP) & !no_slot[i];
-            may_age[i] = at_limit[i] & !((scan_bank == e_bank[i]) & (scan_aged | (scan_turn & scan_at_limit)));
-            limit_on_scan_bank = limit_on_scan_bank | (at_limit[i] & (e_bank[i] == scan_bank));
-        end
-        for (i = 0; i < 4; i = i + 1)
-            ages[i] = may_age[i] & ((may_age & e_older[i]) == 4'b0);
-    end
-
-    wire aged_drop = aged_q & (e_state[aged_entry] == ENTRY_WAIT) & no_slot[aged_entry];
-
-    always @(posedge clk) begin
-        if (reset) begin
-            for (i = 0; i < 4; i = i + 1)
-                e_age[i] <= {AGE_WIDTH{1'b0}};
-            aged_q <= 1'b0;
-            scan_turn <= 1'b0;
-        end else begin
-            for (i = 0; i < 4; i = i + 1) begin
-                if ((load && load_entry == i[1:0]) || restart[i] || no_slot[i])
-                    e_age[i] <= {AGE_WIDTH{1'b0}};
-                else if (held[i] && e_age[i] != AGE_TOP)
-                    e_age[i] <= e_age[i] + 1'b1;
-            end
-
-            if (aged_q) begin
-                if (completing[aged_entry] || aged_drop)
-                    aged_q <= 1'b0;
-            end else if (|ages) begin
-                aged_q <= 1'b1;
-            end
-
-            if (aged_start)
-                scan_turn <= 1'b1;
-            else if (scan_aged_grant)
-                scan_turn <= 1'b0;
-        end
-    end
-
-    always @(posedge clk) begin
-        if (!aged_q) begin
-            for (i = 0; i < 4; i = i + 1) begin
-                if (ages[i]) begin
-                    aged_entry <= i[1:0];
-                    aged_bank <= e_bank[i];
-                    aged_index <= e_index[i];
-                end
-            end
-        end
-    end
-
-    assign aged_valid = aged_q;
-    assign aged_home = {aged_bank, aged_index};
-    assign aged_start = entry_select & aged_go;
-    assign scan_age_hold = (aged_q & (aged_bank == scan_bank)) | (!scan_turn & limit_on_scan_bank);
-
     // Locked insert registers
     always @(posedge clk) begin
         if (reset) begin
@@ -479,9 +364,8 @@ module ort_insert #(
 
             // Once a step has lost its bank cycle, the rest of this insert goes
             // before the match engine's home reads and hops, so it cannot starve.
-            // An aged insert is urgent from its first access.
             if (locked_state == STEP_IDLE)
-                locked_retry <= aged_go;
+                locked_retry <= 1'b0;
             else if (read_back || slot_back || slot_lost || home_back)
                 locked_retry <= 1'b1;
 
@@ -528,7 +412,7 @@ module ort_insert #(
             cmd_urgent_q <= 1'b0;
         end else begin
             cmd_valid_q <= step_select | entry_select;
-            cmd_urgent_q <= (step_select & locked_retry) | (entry_select & aged_go);
+            cmd_urgent_q <= step_select & locked_retry;
         end
     end
 
diff --git a/rtl/ort_match.v b/rtl/ort_match.v
index f3b69f6..0dc86ef 100644
--- a/rtl/ort_match.v
+++ b/rtl/ort_match.v
@@ -59,8 +59,6 @@ module ort_match #(
     input                  yield_home_valid,
     input  [3:0]           yield_home_bank,
     input  [1:0]           yield_overflow,
-    input                  yield_scan_valid,
-    input  [3:0]           yield_scan_bank,
     output                 write_valid,
     output                 write_overflow,
     output [3:0]           write_bank,
@@ -194,11 +192,9 @@ module ort_match #(
                                  : {w_word[63:54], next_retries, now, w_word[40:0]};
 
     // Issue: the home read goes out unless the hold path is full, or the
-    // write-back stage, an urgent insert or an aged scanner read uses the same
-    // bank this cycle.
+    // write-back stage or an urgent insert uses the same bank this cycle.
     wire write_blocks_issue = write_valid & write_home & (w_bank == i_bank);
-    wire yield_blocks_issue = (yield_home_valid & (yield_home_bank == i_bank))
-                            | (yield_scan_valid & (yield_scan_bank == i_bank));
+    wire yield_blocks_issue = yield_home_valid & (yield_home_bank == i_bank);
     wire i_issue = i_valid & !n_valid & !write_blocks_issue & !yield_blocks_issue;
     wire i_free = !i_valid | i_issue;
     wire take_action = act_valid & !action_blocked & i_free;
diff --git a/rtl/ort_regs.v b/rtl/ort_regs.v
index 709a928..be161f2 100644
--- a/rtl/ort_regs.v
+++ b/rtl/ort_regs.v
@@ -63,7 +63,7 @@ module ort_regs #(
     localparam [9:0] ADDR_OUTSTANDING = 10'h012;
     localparam [9:0] ADDR_MBIST_STATUS = 10'h014;
 
-    localparam [31:0] ID_VALUE = 32'h0a7e0200 + NUM_BANKS;
+    localparam [31:0] ID_VALUE = 32'h0a7e0100 + NUM_BANKS;
     localparam COUNTERS = 10;
 
     wire                request_sync;
diff --git a/rtl/ort_timeout.v b/rtl/ort_timeout.v
index 4fe9631..9a5ba20 100644
--- a/rtl/ort_timeout.v
+++ b/rtl/ort_timeout.v
@@ -3,11 +3,9 @@
 // in an idle bank cycle, at most one every scan_pace cycles. A due entry is posted
 // to the match engine, which checks it again and acts. The word read waits while
 // the match engine's action slot is full, and a read lost to a hop is repeated
-// with priority over the hops. A home read that has waited AGE_LIMIT cycles ages
-// and goes ahead of the match engine's home read for one cycle.
+// with priority over the hops.
 module ort_timeout #(
-    parameter NUM_BANKS = 8,
-    parameter AGE_LIMIT = 16
+    parameter NUM_BANKS = 8
 ) (
     input                  clk,
     input                  reset,
@@ -35,12 +33,6 @@ module ort_timeout #(
     output [7:0]           read_addr,
     input                  read_grant,
     input                  read_lost,
-    output                 read_aged,
-    output                 read_at_limit,
-    output                 read_aged_grant,
-    input                  age_hold,
-    input                  insert_aged_start,
-    input  [3:0]           insert_aged_bank,
     /* verilator lint_off UNUSEDSIGNAL */
     input  [63:0]          read_data,
     /* verilator lint_on UNUSEDSIGNAL */
@@ -203,38 +195,6 @@ module ort_timeout #(
         end
     end
 
-    // Age of a pending home read
-    localparam AGE_WIDTH = $clog2(AGE_LIMIT + 1);
-    localparam [AGE_WIDTH-1:0] AGE_TOP = AGE_LIMIT;
-
-    reg [AGE_WIDTH-1:0] read_age;
-    reg                 read_aged_q;
-
-    wire home_waiting = request_valid & !request_overflow & !read_grant;
-    wire age_restart = insert_aged_start & (insert_aged_bank == request_bank);
-    wire age_full = home_waiting & (read_age == AGE_TOP) & !read_aged_q;
-
-    always @(posedge clk) begin
-        if (clear) begin
-            read_age <= {AGE_WIDTH{1'b0}};
-            read_aged_q <= 1'b0;
-        end else begin
-            if (visit || read_grant || age_restart)
-                read_age <= {AGE_WIDTH{1'b0}};
-            else if (home_waiting && read_age != AGE_TOP)
-                read_age <= read_age + 1'b1;
-
-            if (visit || read_grant)
-                read_aged_q <= 1'b0;
-            else if (age_full && !age_hold)
-                read_aged_q <= 1'b1;
-        end
-    end
-
-    assign read_aged = read_aged_q & request_valid & !request_overflow;
-    assign read_at_limit = age_full;
-    assign read_aged_grant = read_aged_q & read_grant;
-
     assign read_valid = request_valid;
     assign read_urgent = request_urgent;
     assign read_overflow = request_overflow;
diff --git a/rtl/ort_xbar.v b/rtl/ort_xbar.v
index d3886b4..a735b21 100644
--- a/rtl/ort_xbar.v
+++ b/rtl/ort_xbar.v
@@ -2,9 +2,7 @@
 // the insert engine, and the scanner takes idle cycles. On an overflow bank a hop
 // overrides the other requesters through one late select in front of the macro,
 // and a requester that lost its cycle to it is told in the next cycle. A request
-// that has lost once comes back urgent, and the match engine then yields. An aged
-// scanner read goes ahead of the match engine's home read and of a non-urgent
-// insert on its bank.
+// that has lost once comes back urgent, and the match engine then yields.
 module ort_xbar #(
     parameter NUM_BANKS = 8
 ) (
@@ -36,7 +34,6 @@ module ort_xbar #(
 
     input                     scan_valid,
     input                     scan_urgent,
-    input                     scan_aged,
     input                     scan_overflow,
     input  [3:0]              scan_bank,
     input  [7:0]              scan_addr,
@@ -52,18 +49,13 @@ module ort_xbar #(
     input  [11:0]             action_home,
     input  [3:0]              insert_lock_valid,
     input  [47:0]             insert_home,
-    input                     aged_valid,
-    input  [11:0]             aged_home,
     output                    head_blocked,
     output                    action_blocked,
     output [3:0]              insert_blocked,
-    output                    aged_blocked,
 
     output                    yield_home_valid,
     output [3:0]              yield_home_bank,
     output [1:0]              yield_overflow,
-    output                    yield_scan_valid,
-    output [3:0]              yield_scan_bank,
 
     output [NUM_BANKS-1:0]    home_ce,
     output [NUM_BANKS-1:0]    home_we,
@@ -81,8 +73,6 @@ module ort_xbar #(
     reg [NUM_BANKS-1:0]    match_uses;
     reg [NUM_BANKS-1:0]    insert_wants;
     reg [NUM_BANKS-1:0]    scan_wants;
-    reg [NUM_BANKS-1:0]    scan_first;
-    reg [NUM_BANKS-1:0]    insert_goes;
     reg [NUM_BANKS-1:0]    home_ce_r;
     reg [NUM_BANKS-1:0]    home_we_r;
     reg [NUM_BANKS*8-1:0]  home_addr_r;
@@ -98,13 +88,11 @@ module ort_xbar #(
             match_uses[b] = match_reads | match_writes;
             insert_wants[b] = insert_valid & !insert_overflow & (insert_bank == b[3:0]);
             scan_wants[b] = scan_valid & !scan_overflow & (scan_bank == b[3:0]);
-            scan_first[b] = scan_wants[b] & scan_aged & !insert_urgent;
-            insert_goes[b] = insert_wants[b] & !scan_first[b];
             home_ce_r[b] = match_uses[b] | insert_wants[b] | scan_wants[b];
-            home_we_r[b] = match_writes | (!match_uses[b] & insert_goes[b] & insert_write);
+            home_we_r[b] = match_writes | (!match_uses[b] & insert_wants[b] & insert_write);
             home_addr_r[b*8 +: 8] = match_reads ? match_read_index
                                   : match_writes ? match_write_index
-                                  : insert_goes[b] ? insert_addr
+                                  : insert_wants[b] ? insert_addr
                                   : scan_addr;
             home_wdata_r[b*64 +: 64] = match_writes ? match_write_data : insert_wdata;
         end
@@ -153,17 +141,15 @@ module ort_xbar #(
         scan_home_free = 1'b0;
         for (b = 0; b < NUM_BANKS; b = b + 1) begin
             if (insert_bank == b[3:0])
-                insert_home_free = !match_uses[b] & !scan_first[b];
+                insert_home_free = !match_uses[b];
             if (scan_bank == b[3:0])
-                scan_home_free = !match_uses[b] & !insert_goes[b];
+                scan_home_free = !match_uses[b] & !insert_wants[b];
         end
     end
 
     // Urgent requests, which the match engine's home read and hop give way to
     assign yield_home_valid = insert_valid & insert_urgent & !insert_overflow;
     assign yield_home_bank = insert_bank;
-    assign yield_scan_valid = scan_valid & scan_aged & !scan_overflow;
-    assign yield_scan_bank = scan_bank;
     assign yield_overflow = (insert_wants_overflow & {2{insert_urgent}})
                           | (scan_wants_overflow & {2{scan_urgent}} & ~insert_wants_overflow & ~match_writes_overflow);
 
@@ -190,8 +176,8 @@ module ort_xbar #(
         end else begin
             for (b = 0; b < NUM_BANKS; b = b + 1) begin
                 match_land[b] <= match_read_valid & (match_read_bank == b[3:0]);
-                insert_land[b] <= insert_goes[b] & !match_uses[b] & !insert_write;
-                scan_land[b] <= scan_wants[b] & !match_uses[b] & !insert_goes[b];
+                insert_land[b] <= insert_wants[b] & !match_uses[b] & !insert_write;
+                scan_land[b] <= scan_wants[b] & !match_uses[b] & !insert_wants[b];
             end
             scan_land[NUM_BANKS] <= scan_wants_overflow[0] & !match_writes_overflow[0] & !insert_wants_overflow[0];
             scan_land[NUM_BANKS+1] <= scan_wants_overflow[1] & !match_writes_overflow[1] & !insert_wants_overflow[1];
@@ -225,21 +211,17 @@ module ort_xbar #(
     // Lock checks on {bank, index}. The match engine checks its own operations
     // in flight and the inserts that hold a lock. An insert checks the match
     // engine's operations in flight and also the response and action next in
-    // line, so the two never take one home in the same cycle. The aged insert
-    // checks only the operations in flight, and its home holds back the
-    // response and the action in line instead, so neither waits on the other.
+    // line, so the two never take one home in the same cycle.
     reg       head_hit;
     reg       action_hit;
     reg [3:0] insert_hit;
-    reg       aged_hit;
     integer l;
     integer e;
 
     always @* begin
-        head_hit = aged_valid & (aged_home == head_home);
-        action_hit = aged_valid & (aged_home == action_home);
+        head_hit = 1'b0;
+        action_hit = 1'b0;
         insert_hit = 4'b0;
-        aged_hit = 1'b0;
         for (l = 0; l < 4; l = l + 1) begin
             head_hit = head_hit
                      | (match_lock_valid[l] & (match_lock_home[l*12 +: 12] == head_home))
@@ -247,7 +229,6 @@ module ort_xbar #(
             action_hit = action_hit
                        | (match_lock_valid[l] & (match_lock_home[l*12 +: 12] == action_home))
                        | (insert_lock_valid[l] & (insert_home[l*12 +: 12] == action_home));
-            aged_hit = aged_hit | (match_lock_valid[l] & (match_lock_home[l*12 +: 12] == aged_home));
         end
         for (e = 0; e < 4; e = e + 1) begin
             for (l = 0; l < 4; l = l + 1)
@@ -261,6 +242,5 @@ module ort_xbar #(
     assign head_blocked = head_hit;
     assign action_blocked = action_hit;
     assign insert_blocked = insert_hit;
-    assign aged_blocked = aged_hit;
 
 endmodule

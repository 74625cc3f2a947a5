// Overflow slot map: a used bit per slot and a two-stage find-first-free. The
// first stage registers the lowest group of 32 slots that has a free one, the
// second picks the lowest free slot of that group into an empty offer register,
// and the slot is marked used in the next cycle. The insert engine takes the offer
// with its home read, and the match engine releases a slot when it unlinks it.
module ort_free_map (
    input        clk,
    input        reset,
    output       offer_valid,
    output [8:0] offer_slot,
    input        take,
    input        release_valid,
    input  [8:0] release_slot,
    output       full,
    input  [8:0] scan_slot,
    output       scan_used
);

    reg [511:0] used;
    reg         offer_valid_q;
    reg [8:0]   offer_slot_q;
    reg         group_valid;
    reg [3:0]   group;
    reg         full_q;

    // Stage one: lowest group with a free slot
    reg [15:0] group_free;
    reg        group_found;
    reg [3:0]  group_first;
    integer g;

    always @* begin
        for (g = 0; g < 16; g = g + 1)
            group_free[g] = ~&used[g*32 +: 32];
        group_found = |group_free;
        group_first = 4'd0;
        for (g = 15; g >= 0; g = g - 1)
            if (group_free[g])
                group_first = g[3:0];
    end

    // Stage two: lowest free slot of the registered group, which may have filled
    // since. A slot is marked used in the cycle after it enters the offer
    // register, while the full register keeps the search idle.
    reg         fresh;
    wire [31:0] group_word = ~used[group*32 +: 32];
    reg        slot_found;
    reg [4:0]  slot_first;
    integer s;

    always @* begin
        slot_found = group_valid & (|group_word);
        slot_first = 5'd0;
        for (s = 31; s >= 0; s = s - 1)
            if (group_word[s])
                slot_first = s[4:0];
    end

    // The offer is refilled in the cycle after a take, which keeps the insert
    // engine's choice off this path. One reservation every two cycles is more
    // than the single locked insert can use.
    wire       offer_load = slot_found & !offer_valid_q;
    wire [8:0] new_slot = {group, slot_first};

    always @(posedge clk) begin
        if (reset) begin
            group_valid <= 1'b0;
            offer_valid_q <= 1'b0;
            fresh <= 1'b0;
            full_q <= 1'b0;
        end else begin
            fresh <= offer_load;
            group_valid <= group_found;
            group <= group_first;
            if (offer_load)
                offer_valid_q <= 1'b1;
            else if (take)
                offer_valid_q <= 1'b0;
            full_q <= !group_found & !offer_valid_q;
        end
    end

    always @(posedge clk) begin
        if (offer_load)
            offer_slot_q <= new_slot;
    end

    // A slot is set only while free and released only while used, so the two never meet
    integer i;

    always @(posedge clk) begin
        if (reset) begin
            used <= 512'b0;
        end else begin
            for (i = 0; i < 512; i = i + 1) begin
                if (fresh && offer_slot_q == i[8:0])
                    used[i] <= 1'b1;
                else if (release_valid && release_slot == i[8:0])
                    used[i] <= 1'b0;
            end
        end
    end

    assign offer_valid = offer_valid_q;
    assign offer_slot = offer_slot_q;
    assign full = full_q;
    assign scan_used = used[scan_slot];

endmodule

// Valid and chain-present bits of one home bank, with three read ports
module ort_bank_state #(
    parameter BANK = 0
) (
    input        clk,
    input        reset,
    input        set_valid,
    input        set_chain,
    input  [3:0] set_bank,
    input  [7:0] set_index,
    input        clear_valid,
    input        clear_chain,
    input  [3:0] clear_bank,
    input  [7:0] clear_index,
    input  [7:0] match_index,
    output       match_valid,
    output       match_chain,
    input  [7:0] insert_index,
    output       insert_valid,
    output       insert_chain,
    input  [7:0] scan_index,
    output       scan_valid
);

    reg [255:0] valid;
    reg [255:0] chain;

    wire set_here = set_bank == BANK[3:0];
    wire clear_here = clear_bank == BANK[3:0];

    // The insert engine sets and the match engine clears, never on one entry at once
    integer i;

    always @(posedge clk) begin
        if (reset) begin
            valid <= 256'b0;
            chain <= 256'b0;
        end else begin
            for (i = 0; i < 256; i = i + 1) begin
                if (set_valid && set_here && set_index == i[7:0])
                    valid[i] <= 1'b1;
                else if (clear_valid && clear_here && clear_index == i[7:0])
                    valid[i] <= 1'b0;
                if (set_chain && set_here && set_index == i[7:0])
                    chain[i] <= 1'b1;
                else if (clear_chain && clear_here && clear_index == i[7:0])
                    chain[i] <= 1'b0;
            end
        end
    end

    // Read ports, each indexed by a register of its engine
    assign match_valid = valid[match_index];
    assign match_chain = chain[match_index];
    assign insert_valid = valid[insert_index];
    assign insert_chain = chain[insert_index];
    assign scan_valid = valid[scan_index];

endmodule

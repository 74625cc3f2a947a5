// Key hash: a 16-bit fold of the key, index from the low byte, bank by multiply-shift
module ort_hash #(
    parameter IN_WIDTH = 24,
    parameter NUM_BANKS = 8
) (
    input  [IN_WIDTH-1:0] key,
    output [7:0]          index,
    output [3:0]          bank
);

    localparam CHUNKS = (IN_WIDTH + 15) / 16;

    // Pad to whole chunks plus one spare chunk, so the pad is never zero wide
    wire [CHUNKS*16+15:0] padded = {{(CHUNKS*16+16-IN_WIDTH){1'b0}}, key};

    // Fold, chunk i rotated left by 5*i
    reg [15:0] fold;
    reg [15:0] chunk;
    integer i;
    integer turn;

    always @* begin
        fold = 16'b0;
        for (i = 0; i < CHUNKS; i = i + 1) begin
            chunk = padded[i*16 +: 16];
            turn = (5 * i) % 16;
            fold = fold ^ ((chunk << turn) | (chunk >> ((16 - turn) % 16)));
        end
    end

    // Bank = (fold[15:8] * NUM_BANKS) >> 8; the low byte of the product is dropped
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] scaled = fold[15:8] * NUM_BANKS[3:0];
    /* verilator lint_on UNUSEDSIGNAL */

    assign index = fold[7:0];
    assign bank = scaled[11:8];

endmodule

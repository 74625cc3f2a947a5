// Two-flop synchronizer, one pair per bit
module ort_sync #(
    parameter WIDTH = 1
) (
    input              clk,
    input  [WIDTH-1:0] async_in,
    output [WIDTH-1:0] sync_out
);

    reg [WIDTH-1:0] sync_meta;
    reg [WIDTH-1:0] sync_hold;

    always @(posedge clk) begin
        sync_meta <= async_in;
        sync_hold <= sync_meta;
    end

    assign sync_out = sync_hold;

endmodule

// Reset synchronizer: assertion and release both pass two flops
module ort_rst_sync (
    input  clk,
    input  rst_n_async,
    output reset
);

    reg sync_meta;
    reg sync_hold;

    always @(posedge clk) begin
        sync_meta <= rst_n_async;
        sync_hold <= sync_meta;
    end

    assign reset = ~sync_hold;

endmodule

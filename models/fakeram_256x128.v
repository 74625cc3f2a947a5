// Simulation model of the 256x128 macro. A write replaces the word, and rd_out is
// defined only in the cycle after a read.
module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] memory [0:255];

    always @(posedge clk) begin
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rd_out <= memory[addr_in];
        else
            rd_out <= {128{1'bx}};
    end

endmodule

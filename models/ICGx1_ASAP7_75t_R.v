// Simulation model of the ASAP7 clock gate: the enable latch is open while CLK is low
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latch;

    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule

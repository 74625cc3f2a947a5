// 256x64 macro with its clock gate, MBIST mux and March comparator
module ort_sram_256x64 (
    input         clk,
    input         reset,
    input         scan_en,
    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata,
    input         mbist_active,
    input         mbist_ce,
    input         mbist_we,
    input  [7:0]  mbist_addr,
    input         mbist_data,
    input         mbist_check,
    input         mbist_expect,
    input         mbist_clear,
    output        mbist_fail
);

    wire        macro_ce;
    wire        macro_we;
    wire [7:0]  macro_addr;
    wire [63:0] macro_wdata;
    wire        macro_clk;
    reg         fail;

    // MBIST mux, selected by a register of the sequencer
    assign macro_ce = mbist_active ? mbist_ce : ce;
    assign macro_we = mbist_active ? mbist_we : we;
    assign macro_addr = mbist_active ? mbist_addr : addr;
    assign macro_wdata = mbist_active ? {64{mbist_data}} : wdata;

    // The macro's clock runs only in cycles that access it, because its Liberty
    // charges energy on every clock edge.
    ort_clock_gate u_clock_gate (
        .clk(clk),
        .enable(macro_ce),
        .test_enable(scan_en),
        .gated_clk(macro_clk)
    );

    fakeram_256x64 u_macro (
        .rd_out(rdata),
        .addr_in(macro_addr),
        .we_in(macro_we),
        .wd_in(macro_wdata),
        .clk(macro_clk),
        .ce_in(macro_ce)
    );

    // March comparator
    // A reset clears the fail bit only while the mux is on the functional side,
    // because the table's reset stays asserted for the whole MBIST run.
    always @(posedge clk) begin
        if (mbist_clear || (reset && !mbist_active))
            fail <= 1'b0;
        else if (mbist_check && rdata != {64{mbist_expect}})
            fail <= 1'b1;
    end

    assign mbist_fail = fail;

endmodule

// Four-state run of the netlist from power-up: no control output may be unknown once the resets have acted
`timescale 1ns/1ps

module reset_x_tb;

    // The resets are held long enough for every synchronizer and output flop
    // to act, and the outputs are judged from CHECK_FROM_NS on.
    localparam real RESET_NS = 200.0;
    localparam real CHECK_FROM_NS = 100.0;
    localparam real RUN_AFTER_NS = 3000.0;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg tck = 1'b0;
    reg rst_n = 1'b0;
    reg presetn = 1'b0;
    reg trst_n = 1'b0;
    reg checking = 1'b0;

    // Asynchronous clocks with unrelated phases
    initial begin
        #0.2;
        forever #0.625 clk = ~clk;
    end
    initial begin
        #0.45;
        forever #5 pclk = ~pclk;
    end
    initial begin
        #1.3;
        forever #20 tck = ~tck;
    end

    wire         req_ready;
    wire         rty_valid;
    wire [63:0]  rty_data;
    wire         rsp_ready;
    wire         cpl_valid;
    wire [127:0] cpl_data;
    wire         chk_req_ready;
    wire         chk_rsp_valid;
    wire [95:0]  chk_rsp_data;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         tdo;
    wire [15:0]  scan_out;

    // Handshakes idle, consumers ready, functional mode. Data inputs are left
    // unknown, as a source may drive anything while its valid is low.
    ort dut (
        .clk(clk),
        .rst_n(rst_n),
        .pclk(pclk),
        .presetn(presetn),
        .tck(tck),
        .trst_n(trst_n),
        .req_valid(1'b0),
        .req_data({128{1'bx}}),
        .req_ready(req_ready),
        .rty_valid(rty_valid),
        .rty_data(rty_data),
        .rty_ready(1'b1),
        .rsp_valid(1'b0),
        .rsp_data({160{1'bx}}),
        .rsp_ready(rsp_ready),
        .cpl_valid(cpl_valid),
        .cpl_data(cpl_data),
        .cpl_ready(1'b1),
        .chk_req_valid(1'b0),
        .chk_req_data({96{1'bx}}),
        .chk_req_ready(chk_req_ready),
        .chk_rsp_valid(chk_rsp_valid),
        .chk_rsp_data(chk_rsp_data),
        .chk_rsp_ready(1'b1),
        .apb_paddr({12{1'bx}}),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'bx),
        .apb_pwdata({32{1'bx}}),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .tms(1'b1),
        .tdi(1'b0),
        .tdo(tdo),
        .scan_in(16'd0),
        .scan_out(scan_out),
        .scan_en(1'b0),
        .test_mode(1'b0)
    );

    // Control outputs, each judged where it is stable: the clk and pclk ones
    // at the falling edge of their clock, tdo (launched on the falling edge of
    // tck) at the rising edge.
    localparam OUTPUTS = 9;
    string  names [0:OUTPUTS-1] = '{"req_ready", "rty_valid", "rsp_ready", "cpl_valid", "chk_req_ready",
                                    "chk_rsp_valid", "apb_pready", "apb_pslverr", "tdo"};
    real    first_unknown [0:OUTPUTS-1];
    integer unknown_count [0:OUTPUTS-1];
    integer samples [0:OUTPUTS-1];

    task automatic judge(input integer index, input logic value);
        if (!checking)
            return;
        samples[index] = samples[index] + 1;
        if ($isunknown(value)) begin
            if (unknown_count[index] == 0)
                first_unknown[index] = $realtime;
            unknown_count[index] = unknown_count[index] + 1;
        end
    endtask

    always @(negedge clk) begin
        judge(0, req_ready);
        judge(1, rty_valid);
        judge(2, rsp_ready);
        judge(3, cpl_valid);
        judge(4, chk_req_ready);
        judge(5, chk_rsp_valid);
    end

    always @(negedge pclk) begin
        judge(6, apb_pready);
        judge(7, apb_pslverr);
    end

    always @(posedge tck)
        judge(8, tdo);

    initial begin
        integer index;
        integer failures;

        for (index = 0; index < OUTPUTS; index = index + 1) begin
            unknown_count[index] = 0;
            samples[index] = 0;
        end

        #(CHECK_FROM_NS) checking = 1'b1;
        #(RESET_NS - CHECK_FROM_NS);
        rst_n = 1'b1;
        presetn = 1'b1;
        trst_n = 1'b1;
        #(RUN_AFTER_NS);
        checking = 1'b0;

        failures = 0;
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            if (samples[index] == 0) begin
                failures = failures + 1;
                $error("MISS %s was never sampled", names[index]);
            end else if (unknown_count[index] > 0) begin
                failures = failures + 1;
                $error("MISS %s unknown in %0d of %0d samples, first at %0.3f ns", names[index],
                       unknown_count[index], samples[index], first_unknown[index]);
            end else begin
                $display("%s known in all %0d samples", names[index], samples[index]);
            end
        end

        $display("FIGURE reset_unknown_outputs %0d", failures);
        if (failures > 0) begin
            $display("RESET X FAIL: %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
            $fatal(1, "reset four-state run failed");
        end
        $display("RESET X PASS: %0d control outputs known from %0.0f ns, resets released at %0.0f ns, run to %0.0f ns",
                 OUTPUTS, CHECK_FROM_NS, RESET_NS, RESET_NS + RUN_AFTER_NS);
        $finish;
    end

endmodule

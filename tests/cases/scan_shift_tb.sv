// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 16;
    localparam MAX_CYCLES = 8192;
    localparam PERIOD_NS = 10.0;

    // Cycles compared at the output of each chain once it is full
    localparam COMPARED = 200;

    // clk and pclk in phase, as the tester drives them in shift
    reg         clk = 1'b0;
    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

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

    ort dut (
        .clk(clk),
        .rst_n(1'b1),
        .pclk(clk),
        .presetn(1'b1),
        .tck(1'b0),
        .trst_n(1'b0),
        .req_valid(1'b0),
        .req_data(128'd0),
        .req_ready(req_ready),
        .rty_valid(rty_valid),
        .rty_data(rty_data),
        .rty_ready(1'b0),
        .rsp_valid(1'b0),
        .rsp_data(160'd0),
        .rsp_ready(rsp_ready),
        .cpl_valid(cpl_valid),
        .cpl_data(cpl_data),
        .cpl_ready(1'b0),
        .chk_req_valid(1'b0),
        .chk_req_data(96'd0),
        .chk_req_ready(chk_req_ready),
        .chk_rsp_valid(chk_rsp_valid),
        .chk_rsp_data(chk_rsp_data),
        .chk_rsp_ready(1'b0),
        .apb_paddr(12'd0),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'b0),
        .apb_pwdata(32'd0),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .tms(1'b1),
        .tdi(1'b0),
        .tdo(tdo),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .scan_en(1'b1),
        .test_mode(1'b1)
    );

    reg [31:0] lengths [0:CHAINS-1];
    reg        applied [0:CHAINS-1][0:MAX_CYCLES-1];
    logic      observed [0:CHAINS-1][0:MAX_CYCLES-1];
    reg [31:0] pattern [0:CHAINS-1];
    string     lengths_file;
    integer    longest;
    integer    cycles;
    integer    failures;

    // Length and inversion at which the output follows the input, or -1
    function automatic integer find_delay(input integer chain, output reg inverted);
        integer delay;
        integer cycle;
        reg     polarity;
        reg     agree;
        find_delay = -1;
        inverted = 1'b0;
        for (delay = 0; delay < cycles - COMPARED / 2 && find_delay < 0; delay = delay + 1) begin
            for (int p = 0; p < 2 && find_delay < 0; p = p + 1) begin
                polarity = p[0];
                agree = 1'b1;
                for (cycle = delay; cycle < cycles && agree; cycle = cycle + 1)
                    agree = observed[chain][cycle] === (applied[chain][cycle - delay] ^ polarity);
                if (agree) begin
                    find_delay = delay;
                    inverted = polarity;
                end
            end
        end
    endfunction

    initial begin
        integer chain;
        integer cycle;
        integer errors;
        integer first_error;
        integer delay;
        reg     inverted;
        reg     expected;

        if (!$value$plusargs("lengths=%s", lengths_file))
            $fatal(1, "scan_shift_tb: no +lengths=FILE");
        $readmemh(lengths_file, lengths);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if ($isunknown(lengths[chain]) || lengths[chain] == 0)
                $fatal(1, "scan_shift_tb: no length for chain %0d in %s", chain, lengths_file);
            if (lengths[chain] > longest)
                longest = lengths[chain];
        end
        cycles = longest + COMPARED;
        if (cycles > MAX_CYCLES)
            $fatal(1, "scan_shift_tb: chains of %0d flops are longer than the bench allows", longest);

        // A different pseudo-random stream into each chain
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            pattern[chain] = 32'h9e3779b9 * (chain + 1);

        // Sample the outputs and set the inputs while the clocks are low
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                observed[chain][cycle] = scan_out[chain];
                pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
                pattern[chain] = pattern[chain] ^ (pattern[chain] >> 17);
                pattern[chain] = pattern[chain] ^ (pattern[chain] << 5);
                applied[chain][cycle] = pattern[chain][0];
                scan_in[chain] = pattern[chain][0];
            end
            #(PERIOD_NS / 2) clk = 1'b1;
            #(PERIOD_NS / 2) clk = 1'b0;
        end

        // A bit shifted in at cycle c leaves a chain of n flops at cycle c + n,
        // inverted when n is odd, because every scan flop drives only QN.
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            errors = 0;
            first_error = -1;
            for (cycle = lengths[chain]; cycle < cycles; cycle = cycle + 1) begin
                expected = applied[chain][cycle - lengths[chain]] ^ lengths[chain][0];
                if (observed[chain][cycle] !== expected) begin
                    errors = errors + 1;
                    if (first_error < 0)
                        first_error = cycle;
                end
            end
            if (errors == 0) begin
                $display("chain %2d: %0d flops, %0d bits compared, %s", chain, lengths[chain],
                         cycles - lengths[chain], lengths[chain][0] ? "inverted" : "not inverted");
            end else begin
                failures = failures + 1;
                delay = find_delay(chain, inverted);
                if (delay >= 0)
                    $error("MISS chain %0d: defined with %0d flops, but the output follows the input after %0d cycles (%s)",
                           chain, lengths[chain], delay, inverted ? "inverted" : "not inverted");
                else
                    $error("MISS chain %0d: %0d of %0d bits wrong from cycle %0d (scan_out = %b there), and no length fits",
                           chain, errors, cycles - lengths[chain], first_error, observed[chain][first_error]);
            end
        end

        $display("FIGURE scan_failing_chains %0d", failures);
        if (failures > 0) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
            $fatal(1, "scan shift failed");
        end
        $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
        $finish;
    end

endmodule

// MBIST of the netlist, started and read over the TAP, with the result read over APB as well
`timescale 1ns/1ps

module mbist_netlist_tb;

    localparam real TCK_NS = 40.0;
    localparam [31:0] IDCODE = 32'h1A7E0001;
    localparam [11:0] MBIST_STATUS_ADDRESS = 12'h050;
    localparam MAX_POLLS = 100;
    localparam MAX_STATUS_BITS = 32;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg tck = 1'b0;
    reg rst_n = 1'b0;
    reg presetn = 1'b0;
    reg trst_n = 1'b0;
    reg tms = 1'b1;
    reg tdi = 1'b0;

    reg [11:0] apb_paddr = 12'd0;
    reg        apb_psel = 1'b0;
    reg        apb_penable = 1'b0;

    initial begin
        #0.2;
        forever #0.625 clk = ~clk;
    end
    initial begin
        #0.45;
        forever #5 pclk = ~pclk;
    end

    // The verdict line comes ahead of the fatal error, so that a failing run
    // is told apart from one that crashed
    task automatic fail(input string reason);
        $display("MBIST NETLIST FAIL: %s", reason);
        $fatal(1, "mbist_netlist_tb: %s", reason);
    endtask

    initial begin
        #200000;
        fail("no result after 200 us");
    end

    // TAP codes from the hand-off's instruction list (+tap_instructions=FILE)
    logic [3:0] instr_mbist_start;
    logic [3:0] instr_mbist_status;

    task automatic read_instructions();
        string path;
        string line;
        string name;
        integer file;
        integer width;
        logic [3:0] code;
        logic [1:0] found;

        if (!$value$plusargs("tap_instructions=%s", path))
            fail("no +tap_instructions=FILE");
        file = $fopen(path, "r");
        if (file == 0)
            fail($sformatf("cannot read %s", path));
        width = 0;
        found = 2'b00;
        while ($fgets(line, file)) begin
            if ($sscanf(line, "# instruction register %d bits", width) == 1)
                continue;
            if (line.len() == 0 || line[0] == "#")
                continue;
            if ($sscanf(line, "%b %s", code, name) != 2)
                continue;
            if (name == "MBIST_START") begin
                instr_mbist_start = code;
                found[0] = 1'b1;
            end
            if (name == "MBIST_STATUS") begin
                instr_mbist_status = code;
                found[1] = 1'b1;
            end
        end
        $fclose(file);
        if (width != 4 || found != 2'b11)
            fail($sformatf("%s gives no 4-bit register with MBIST_START and MBIST_STATUS", path));
        $display("TAP codes from %s: MBIST_START %b, MBIST_STATUS %b", path, instr_mbist_start,
                 instr_mbist_status);
    endtask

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

    // Test set-up: test_mode high, scan off, functional ports idle
    ort dut (
        .clk(clk),
        .rst_n(rst_n),
        .pclk(pclk),
        .presetn(presetn),
        .tck(tck),
        .trst_n(trst_n),
        .req_valid(1'b0),
        .req_data(128'd0),
        .req_ready(req_ready),
        .rty_valid(rty_valid),
        .rty_data(rty_data),
        .rty_ready(1'b1),
        .rsp_valid(1'b0),
        .rsp_data(160'd0),
        .rsp_ready(rsp_ready),
        .cpl_valid(cpl_valid),
        .cpl_data(cpl_data),
        .cpl_ready(1'b1),
        .chk_req_valid(1'b0),
        .chk_req_data(96'd0),
        .chk_req_ready(chk_req_ready),
        .chk_rsp_valid(chk_rsp_valid),
        .chk_rsp_data(chk_rsp_data),
        .chk_rsp_ready(1'b1),
        .apb_paddr(apb_paddr),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(1'b0),
        .apb_pwdata(32'd0),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .scan_in(16'd0),
        .scan_out(scan_out),
        .scan_en(1'b0),
        .test_mode(1'b1)
    );

    // One TCK cycle. TDO changes on the falling edge and is sampled just
    // before the rising edge.
    task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
        tms = tms_value;
        tdi = tdi_value;
        #(TCK_NS / 2);
        tdo_value = tdo;
        tck = 1'b1;
        #(TCK_NS / 2);
        tck = 1'b0;
    endtask

    task automatic tap_move(input logic tms_value);
        logic ignored;
        tap_cycle(tms_value, 1'b0, ignored);
    endtask

    // From Run-Test/Idle through Shift-IR and Update-IR back to Run-Test/Idle
    task automatic load_instruction(input [3:0] instruction);
        logic ignored;
        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        for (int bit_index = 0; bit_index < 4; bit_index++)
            tap_cycle(bit_index == 3, instruction[bit_index], ignored);
        tap_move(1'b1);
        tap_move(1'b0);
    endtask

    // From Run-Test/Idle through Capture-DR, Shift-DR and Update-DR, least
    // significant bit first
    task automatic scan_data(input integer width, input logic [MAX_STATUS_BITS-1:0] data_in,
                             output logic [MAX_STATUS_BITS-1:0] data_out);
        data_out = '0;
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        for (int bit_index = 0; bit_index < width; bit_index++)
            tap_cycle(bit_index == width - 1, data_in[bit_index], data_out[bit_index]);
        tap_move(1'b1);
        tap_move(1'b0);
    endtask

    task automatic apb_read(input [11:0] address, output logic [31:0] data, output logic error);
        integer waited;
        @(negedge pclk);
        apb_paddr = address;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        @(negedge pclk);
        apb_penable = 1'b1;
        waited = 0;
        #1;
        while (apb_pready !== 1'b1) begin
            @(negedge pclk);
            waited = waited + 1;
            if (waited > 100)
                fail($sformatf("APB read of 0x%03h never completed", address));
        end
        data = apb_prdata;
        error = apb_pslverr;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    function automatic string macro_name(input integer index, input integer banks);
        if (index < banks)
            return $sformatf("H%0d", index);
        if (index < banks + 2)
            return $sformatf("O%0d", index - banks);
        return $sformatf("D%0d", index - banks - 2);
    endfunction

    initial begin
        integer num_banks;
        integer macros;
        integer status_bits;
        integer polls;
        integer failures;
        integer failing_macros;
        logic [MAX_STATUS_BITS-1:0] status;
        logic [MAX_STATUS_BITS-1:0] idcode;
        logic [31:0] apb_status;
        logic apb_error;
        logic seen_running;
        logic [MAX_STATUS_BITS-1:0] status_mask;

        if (!$value$plusargs("num_banks=%d", num_banks))
            num_banks = 8;
        read_instructions();
        macros = num_banks + 4;
        status_bits = macros + 2;
        status_mask = (1 << status_bits) - 1;

        // Resets, then time for the core's 64-cycle start-up
        #100;
        rst_n = 1'b1;
        presetn = 1'b1;
        trst_n = 1'b1;
        #200;

        // Test-Logic-Reset selects IDCODE
        for (int step = 0; step < 5; step++)
            tap_move(1'b1);
        tap_move(1'b0);
        scan_data(32, '0, idcode);
        if (idcode[31:0] !== IDCODE)
            fail($sformatf("IDCODE read 0x%08h, expected 0x%08h", idcode[31:0], IDCODE));
        $display("IDCODE 0x%08h", idcode[31:0]);

        // Start, then poll the status until done
        load_instruction(instr_mbist_start);
        scan_data(1, 1, status);
        $display("MBIST started at %0.1f ns", $realtime);
        load_instruction(instr_mbist_status);
        seen_running = 1'b0;
        polls = 0;
        do begin
            scan_data(status_bits, '0, status);
            polls = polls + 1;
            if ($isunknown(status & status_mask))
                fail($sformatf("status %b has unknown bits", status));
            if (status[1])
                seen_running = 1'b1;
            if (polls >= MAX_POLLS && !seen_running)
                $error("MISS MBIST never ran: status 0x%08h after %0d reads", status & status_mask, polls);
            if (polls >= MAX_POLLS)
                fail($sformatf("not done after %0d status reads", polls));
        end while (!(status[0] && !status[1]));
        $display("MBIST done by %0.1f ns, %0d status reads, running %s seen",
                 $realtime, polls, seen_running ? "was" : "was not");

        // The same result over APB
        apb_read(MBIST_STATUS_ADDRESS, apb_status, apb_error);
        failures = 0;
        failing_macros = 0;
        if (apb_error !== 1'b0 || apb_status !== (status & status_mask)) begin
            failures = failures + 1;
            $error("MISS MBIST_STATUS over APB is 0x%08h (pslverr %b), over the TAP 0x%08h", apb_status, apb_error,
                   status & status_mask);
        end

        for (int index = 0; index < macros; index++) begin
            if (status[2 + index]) begin
                failures = failures + 1;
                failing_macros = failing_macros + 1;
                $error("MISS macro %0d (%s) failed MBIST", index, macro_name(index, num_banks));
            end else begin
                $display("macro %0d (%s) passed", index, macro_name(index, num_banks));
            end
        end

        $display("FIGURE mbist_failing_macros %0d", failing_macros);
        if (failures > 0) begin
            $display("MBIST NETLIST FAIL: status 0x%08h", status & status_mask);
            $fatal(1, "MBIST of the netlist failed");
        end
        $display("MBIST NETLIST PASS: %0d macros", macros);
        $finish;
    end

endmodule

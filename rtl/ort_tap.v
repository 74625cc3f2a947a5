// IEEE 1149.1 TAP with IDCODE, BYPASS and the two MBIST data registers. All its
// flops reset asynchronously from trst_n, so none of them is a scan flop. MBIST
// done and running pass through synchronizers into tck, and the fail bits are
// captured only while the synchronized done is high, when they no longer change.
// The start line is a request level, raised at Update-DR of MBIST_START with a 1
// and lowered at the next capture or reset, and MBIST starts on its rising edge,
// so a TAP reset never starts a run.
module ort_tap #(
    parameter        NUM_MACROS = 12,
    parameter [31:0] IDCODE = 32'h1A7E0001
) (
    input                  tck,
    input                  trst_n,
    input                  tms,
    input                  tdi,
    output                 tdo,
    output                 start_toggle,
    input                  mbist_done,
    input                  mbist_running,
    input [NUM_MACROS-1:0] mbist_fail
);

    localparam STATUS_BITS = NUM_MACROS + 2;

    // State encoding of IEEE 1149.1
    localparam [3:0] TEST_LOGIC_RESET = 4'hf;
    localparam [3:0] RUN_TEST_IDLE = 4'hc;
    localparam [3:0] SELECT_DR = 4'h7;
    localparam [3:0] CAPTURE_DR = 4'h6;
    localparam [3:0] SHIFT_DR = 4'h2;
    localparam [3:0] EXIT1_DR = 4'h1;
    localparam [3:0] PAUSE_DR = 4'h3;
    localparam [3:0] EXIT2_DR = 4'h0;
    localparam [3:0] UPDATE_DR = 4'h5;
    localparam [3:0] SELECT_IR = 4'h4;
    localparam [3:0] CAPTURE_IR = 4'he;
    localparam [3:0] SHIFT_IR = 4'ha;
    localparam [3:0] EXIT1_IR = 4'h9;
    localparam [3:0] PAUSE_IR = 4'hb;
    localparam [3:0] EXIT2_IR = 4'h8;
    localparam [3:0] UPDATE_IR = 4'hd;

    // Instructions
    localparam [3:0] INSTR_IDCODE = 4'b0001;
    localparam [3:0] INSTR_MBIST_START = 4'b1000;
    localparam [3:0] INSTR_MBIST_STATUS = 4'b1001;

    reg  [3:0]             state;
    reg  [3:0]             next_state;
    reg  [3:0]             instruction;
    reg  [3:0]             ir_shift;
    reg  [31:0]            idcode_shift;
    reg  [STATUS_BITS-1:0] status_shift;
    reg                    single_shift;
    reg                    start_request;
    reg                    tdo_q;
    wire                   done_sync;
    wire                   running_sync;

    // State machine
    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= next_state;
    end

    // Instruction register
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= INSTR_IDCODE;
            instruction <= INSTR_IDCODE;
        end else begin
            if (state == CAPTURE_IR)
                ir_shift <= INSTR_IDCODE;
            else if (state == SHIFT_IR)
                ir_shift <= {tdi, ir_shift[3:1]};
            if (state == TEST_LOGIC_RESET)
                instruction <= INSTR_IDCODE;
            else if (state == UPDATE_IR)
                instruction <= ir_shift;
        end
    end

    // Status from clk
    ort_sync #(
        .WIDTH(2)
    ) u_status_sync (
        .clk(tck),
        .async_in({mbist_running, mbist_done}),
        .sync_out({running_sync, done_sync})
    );

    // Data registers
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            idcode_shift <= 32'd0;
            status_shift <= {STATUS_BITS{1'b0}};
            single_shift <= 1'b0;
        end else if (state == CAPTURE_DR) begin
            idcode_shift <= IDCODE;
            status_shift <= {done_sync ? mbist_fail : {NUM_MACROS{1'b0}}, running_sync, done_sync};
            single_shift <= 1'b0;
        end else if (state == SHIFT_DR) begin
            if (instruction == INSTR_IDCODE)
                idcode_shift <= {tdi, idcode_shift[31:1]};
            else if (instruction == INSTR_MBIST_STATUS)
                status_shift <= {tdi, status_shift[STATUS_BITS-1:1]};
            else
                single_shift <= tdi;
        end
    end

    // MBIST start request
    // The request stays high for at least two tck periods, until the next
    // capture. A status read after a start needs a new instruction first, which
    // takes longer than the old done needs to clear through the synchronizer.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            start_request <= 1'b0;
        else if (state == UPDATE_DR && instruction == INSTR_MBIST_START && single_shift)
            start_request <= 1'b1;
        else if (state == CAPTURE_DR || state == TEST_LOGIC_RESET)
            start_request <= 1'b0;
    end

    // Test data out, on the falling edge
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            tdo_q <= 1'b0;
        else if (state == SHIFT_IR)
            tdo_q <= ir_shift[0];
        else if (state == SHIFT_DR && instruction == INSTR_IDCODE)
            tdo_q <= idcode_shift[0];
        else if (state == SHIFT_DR && instruction == INSTR_MBIST_STATUS)
            tdo_q <= status_shift[0];
        else if (state == SHIFT_DR)
            tdo_q <= single_shift;
        else
            tdo_q <= 1'b0;
    end

    assign tdo = tdo_q;
    assign start_toggle = start_request;

endmodule

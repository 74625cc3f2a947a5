// March C- sequencer for every macro at once. The rising edge of the TAP's start
// request, after its synchronizer, starts a run of 2,560 operations that go out
// through registers to all wrappers, and each wrapper keeps its own fail bit.
// Three cycles after the last operation the fail bits are copied into
// fail_status, which stays with done until the next start or a core reset.
module ort_mbist #(
    parameter NUM_MACROS = 12
) (
    input                   clk,
    input                   reset,
    input                   start_toggle,
    output                  active,
    output                  ce,
    output                  we,
    output [7:0]            addr,
    output                  data,
    output                  check,
    output                  expected,
    output                  clear,
    input  [NUM_MACROS-1:0] fail,
    output                  done,
    output                  running,
    output [NUM_MACROS-1:0] fail_status
);

    localparam [2:0] LAST_ELEMENT = 3'd5;
    localparam [1:0] LAST_DRAIN = 2'd2;

    wire                  start_sync;
    reg                   start_last;
    reg                   run;
    reg                   generating;
    reg  [2:0]            element;
    reg  [7:0]            index;
    reg                   second_op;
    reg  [1:0]            drain;
    reg                   done_q;
    reg  [NUM_MACROS-1:0] fail_q;
    reg                   op_ce;
    reg                   op_we;
    reg  [7:0]            op_addr;
    reg                   op_data;
    reg                   check_q;
    reg                   expected_q;
    reg                   clear_q;

    ort_sync u_start_sync (
        .clk(clk),
        .async_in(start_toggle),
        .sync_out(start_sync)
    );

    wire start = start_sync && !start_last && !run;

    // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
    wire two_ops = element != 3'd0 && element != LAST_ELEMENT;
    wire read_op = two_ops ? !second_op : element == LAST_ELEMENT;
    wire read_value = element == 3'd2 || element == 3'd4;
    wire write_value = element == 3'd1 || element == 3'd3;
    wire descending = element >= 3'd3;
    wire address_done = !two_ops || second_op;
    wire last_op = address_done && index == 8'hff && element == LAST_ELEMENT;

    // Run control
    // A request that is high when a reset ends is not taken as a start.
    always @(posedge clk) begin
        start_last <= start_sync;
        if (reset) begin
            run <= 1'b0;
            generating <= 1'b0;
            done_q <= 1'b0;
            fail_q <= {NUM_MACROS{1'b0}};
            clear_q <= 1'b0;
        end else begin
            clear_q <= start;
            if (start) begin
                run <= 1'b1;
                generating <= 1'b1;
                done_q <= 1'b0;
                fail_q <= {NUM_MACROS{1'b0}};
            end else if (generating) begin
                if (last_op)
                    generating <= 1'b0;
            end else if (run && drain == LAST_DRAIN) begin
                run <= 1'b0;
                done_q <= 1'b1;
                fail_q <= fail;
            end
        end
    end

    // Element and address counters
    always @(posedge clk) begin
        if (start) begin
            element <= 3'd0;
            index <= 8'd0;
            second_op <= 1'b0;
            drain <= 2'd0;
        end else if (generating) begin
            if (address_done) begin
                second_op <= 1'b0;
                index <= index + 8'd1;
                if (index == 8'hff)
                    element <= element + 3'd1;
            end else begin
                second_op <= 1'b1;
            end
        end else if (run) begin
            drain <= drain + 2'd1;
        end
    end

    // Broadcast registers
    // On a read the data line carries the expected value, which follows the
    // operation into the check stage.
    always @(posedge clk) begin
        if (reset) begin
            op_ce <= 1'b0;
            op_we <= 1'b0;
            check_q <= 1'b0;
        end else begin
            op_ce <= generating;
            op_we <= generating && !read_op;
            check_q <= op_ce && !op_we;
        end
        op_addr <= descending ? ~index : index;
        op_data <= read_op ? read_value : write_value;
        expected_q <= op_data;
    end

    assign active = run;
    assign running = run;
    assign done = done_q;
    assign fail_status = fail_q;
    assign ce = op_ce;
    assign we = op_we;
    assign addr = op_addr;
    assign data = op_data;
    assign check = check_q;
    assign expected = expected_q;
    assign clear = clear_q;

endmodule

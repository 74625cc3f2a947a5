// Response input. The pins go straight into a capture register that loads every
// cycle, because only 405 ps are left from the pin to the first flop. The beat is
// then hashed into a four-entry queue, whose head register the match engine takes.
module ort_rsp_in #(
    parameter NUM_BANKS = 8
) (
    input          clk,
    input          reset,
    input          rsp_valid,
    input  [107:0] rsp_data,
    output         rsp_ready,
    output         head_valid,
    output [23:0]  head_key,
    output [3:0]   head_bank,
    output [7:0]   head_index,
    output [83:0]  head_payload,
    input          head_pop,
    output [2:0]   queue_valid,
    output [35:0]  queue_home,
    output [2:0]   backlog
);

    // Capture register, no reset and no enable
    reg [107:0] capture_data;
    reg         capture_pin_valid;
    reg         capture_ready;
    reg         ready_q;

    always @(posedge clk) begin
        capture_data <= rsp_data;
        capture_pin_valid <= rsp_valid;
    end

    wire push = capture_pin_valid & capture_ready;

    wire [7:0] hash_index;
    wire [3:0] hash_bank;

    ort_hash #(
        .IN_WIDTH(24),
        .NUM_BANKS(NUM_BANKS)
    ) u_hash (
        .key(capture_data[23:0]),
        .index(hash_index),
        .bank(hash_bank)
    );

    // Queue: a head register that the match engine reads, and three entries behind it
    reg         head_valid_q;
    reg [119:0] head_q;
    reg [119:0] queue [0:2];
    reg [1:0]   write_pointer;
    reg [1:0]   read_pointer;
    reg [1:0]   queue_count;

    wire [119:0] pushed = {capture_data[107:24], hash_bank, hash_index, capture_data[23:0]};
    wire         queue_empty = queue_count == 2'd0;
    wire         head_load = !head_valid_q | head_pop;
    wire         queue_pop = head_load & !queue_empty;
    wire         queue_push = push & !(head_load & queue_empty);
    wire [2:0]   count = {2'b0, head_valid_q} + {1'b0, queue_count};
    wire [2:0]   count_next = count + {2'b0, push} - {2'b0, head_pop};

    // Ready stays high only while the queue can still take the beat in the
    // capture register, the one that ready_q may accept now, and one more.
    always @(posedge clk) begin
        if (reset) begin
            capture_ready <= 1'b0;
            ready_q <= 1'b0;
            head_valid_q <= 1'b0;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            queue_count <= 2'd0;
        end else begin
            capture_ready <= ready_q;
            ready_q <= (count_next + {2'b0, ready_q}) <= 3'd3;
            if (head_load)
                head_valid_q <= !queue_empty | push;
            if (queue_push)
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            if (queue_pop)
                read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
        end
    end

    always @(posedge clk) begin
        if (head_load)
            head_q <= queue_empty ? pushed : queue[read_pointer];
        if (queue_push)
            queue[write_pointer] <= pushed;
    end

    assign rsp_ready = ready_q;
    assign head_valid = head_valid_q;
    assign head_key = head_q[23:0];
    assign head_index = head_q[31:24];
    assign head_bank = head_q[35:32];
    assign head_payload = head_q[119:36];

    // Homes of the queued responses, for the insert engine's ordering check
    reg [2:0] queue_slot_valid;
    reg [1:0] queue_offset;
    integer   s;

    always @* begin
        for (s = 0; s < 3; s = s + 1) begin
            queue_offset = (s[1:0] >= read_pointer) ? s[1:0] - read_pointer : s[1:0] + 2'd3 - read_pointer;
            queue_slot_valid[s] = queue_offset < queue_count;
        end
    end

    assign queue_valid = queue_slot_valid;
    assign queue_home = {queue[2][35:24], queue[1][35:24], queue[0][35:24]};

    // Responses in the head register and queue next cycle, the capture
    // register's beat included. A response accepted at the pins in the same
    // cycle is left out, to keep the pins off this path: the request input
    // takes two cycles, so that response came after the staged request.
    assign backlog = count_next;

endmodule

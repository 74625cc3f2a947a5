// Request input: two-entry skid buffer with a registered ready, then a decode
// register that adds the home bank and index of the key.
module ort_req_in #(
    parameter NUM_BANKS = 8
) (
    input         clk,
    input         reset,
    input         req_valid,
    input  [40:0] req_data,
    output        req_ready,
    output        out_valid,
    output [23:0] out_key,
    output [14:0] out_context,
    output [1:0]  out_opcode,
    output [3:0]  out_bank,
    output [7:0]  out_index,
    input         out_ready,
    output        event_insert
);

    reg        ready_q;
    reg        main_valid;
    reg [40:0] main_data;
    reg        spare_valid;
    reg [40:0] spare_data;
    reg        accepted_q;

    wire accept = req_valid & ready_q;
    wire take = main_valid & (!out_valid | out_ready);
    wire spare_fill = accept & main_valid & !take;
    wire spare_valid_next = spare_fill | (spare_valid & !take);

    // Skid buffer
    always @(posedge clk) begin
        if (reset) begin
            ready_q <= 1'b0;
            main_valid <= 1'b0;
            spare_valid <= 1'b0;
            accepted_q <= 1'b0;
        end else begin
            ready_q <= !spare_valid_next;
            if (!main_valid || take)
                main_valid <= spare_valid | accept;
            spare_valid <= spare_valid_next;
            accepted_q <= accept;
        end
    end

    always @(posedge clk) begin
        if (!main_valid || take)
            main_data <= spare_valid ? spare_data : req_data;
        if (spare_fill)
            spare_data <= req_data;
    end

    // Decode register
    wire [7:0] hash_index;
    wire [3:0] hash_bank;

    ort_hash #(
        .IN_WIDTH(24),
        .NUM_BANKS(NUM_BANKS)
    ) u_hash (
        .key(main_data[23:0]),
        .index(hash_index),
        .bank(hash_bank)
    );

    reg        decode_valid;
    reg [40:0] decode_data;
    reg [3:0]  decode_bank;
    reg [7:0]  decode_index;

    always @(posedge clk) begin
        if (reset)
            decode_valid <= 1'b0;
        else if (take)
            decode_valid <= 1'b1;
        else if (out_ready)
            decode_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (take) begin
            decode_data <= main_data;
            decode_bank <= hash_bank;
            decode_index <= hash_index;
        end
    end

    assign req_ready = ready_q;
    assign out_valid = decode_valid;
    assign out_key = decode_data[23:0];
    assign out_context = decode_data[38:24];
    assign out_opcode = decode_data[40:39];
    assign out_bank = decode_bank;
    assign out_index = decode_index;
    assign event_insert = accepted_q;

endmodule

// Completion queue: two entries, the head register drives the port
module ort_cpl_out (
    input          clk,
    input          reset,
    input          push,
    input  [127:0] push_data,
    output         room,
    output         cpl_valid,
    output [127:0] cpl_data,
    input          cpl_ready,
    output         event_completion
);

    reg         head_valid;
    reg [127:0] head_data;
    reg         spare_valid;
    reg [127:0] spare_data;

    wire pop = head_valid & cpl_ready;

    // The engine pushes only while room is high, so a push never meets a full spare
    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (!head_valid || pop)
                head_valid <= spare_valid | push;
            if (push && head_valid && !pop)
                spare_valid <= 1'b1;
            else if (pop)
                spare_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!head_valid || pop)
            head_data <= spare_valid ? spare_data : push_data;
        if (push && head_valid && !pop)
            spare_data <= push_data;
    end

    assign room = !spare_valid;
    assign cpl_valid = head_valid;
    assign cpl_data = head_data;
    assign event_completion = pop;

endmodule

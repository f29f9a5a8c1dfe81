// Queue number and head tag of the queue named by a one-hot vector.
module port_sched_pick #(
    parameter QUEUES = 32
) (
    input  [QUEUES-1:0]    queue,
    input  [19*QUEUES-1:0] tags,
    output [4:0]           number,
    output [18:0]          tag
);

    // AND-OR SELECT
    reg [4:0]  number_or;
    reg [18:0] tag_or;
    integer    i;

    always @(*) begin
        number_or = 5'd0;
        tag_or = 19'd0;
        for (i = 0; i < QUEUES; i = i + 1) begin
            number_or = number_or | (i[4:0] & {5{queue[i]}});
            tag_or = tag_or | (tags[19*i+:19] & {19{queue[i]}});
        end
    end

    assign number = number_or;
    assign tag = tag_or;

endmodule

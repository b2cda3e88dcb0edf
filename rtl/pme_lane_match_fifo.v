// Match FIFO: eight entries, head entry drives the outputs
//
// Entries shift toward the head on a pop, so the outputs come straight from
// flops. The full flag is registered and ignores a pop in the same cycle, so
// that the fetch pipeline never waits on the ready input. The ready input
// arrives late from the merge tree, so each entry's next value is formed for
// both pop outcomes and the pop selects between them at the last gate.
module pme_lane_match_fifo (
    input  wire        clk,
    input  wire        reset,

    input  wire        push,
    input  wire [40:0] push_data,
    output reg         full,

    output reg         head_valid,
    input  wire        head_ready,
    output wire [40:0] head_data
);

    reg  [3:0]   count;
    reg  [3:0]   count_next;
    reg  [327:0] entries;

    wire         pop;
    wire [3:0]   count_less;
    wire [3:0]   count_more;

    genvar entry;

    assign pop = head_valid & head_ready;
    assign head_data = entries[40:0];

    assign count_less = count - 4'd1;
    assign count_more = count + 4'd1;

    always @* begin
        count_next = count;
        if (push & ~pop)
            count_next = count_more;
        else if (pop & ~push)
            count_next = count_less;
    end

    always @(posedge clk) begin
        if (reset) begin
            count <= 4'd0;
            head_valid <= 1'b0;
            full <= 1'b0;
        end else begin
            count <= count_next;
            head_valid <= count_next != 4'd0;
            full <= count_next == 4'd8;
        end
    end

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : entries_shift
            localparam [3:0] ENTRY = entry;

            wire        write_kept;
            wire        write_popped;
            wire [40:0] shifted;
            wire [40:0] next_kept;
            wire [40:0] next_popped;

            assign write_kept = push & (count == ENTRY);
            assign write_popped = push & (count_less == ENTRY);

            if (entry < 7) begin : inner
                assign shifted = entries[41 * entry + 41 +: 41];
            end else begin : tail
                assign shifted = entries[41 * entry +: 41];
            end

            assign next_kept = write_kept ? push_data : entries[41 * entry +: 41];
            assign next_popped = write_popped ? push_data : shifted;

            always @(posedge clk) begin
                if (pop)
                    entries[41 * entry +: 41] <= next_popped;
                else
                    entries[41 * entry +: 41] <= next_kept;
            end
        end
    endgenerate

endmodule

// Match FIFO: eight entries, head entry drives the outputs
//
// Entries shift toward the head on a pop, so the outputs come straight from
// flops. The full flag is registered and ignores a pop in the same cycle, so
// that the fetch pipeline never waits on the ready input.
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
    wire [3:0]   write_index;

    genvar entry;

    assign pop = head_valid & head_ready;
    assign write_index = pop ? count - 4'd1 : count;
    assign head_data = entries[40:0];

    always @* begin
        count_next = count;
        if (push & ~pop)
            count_next = count + 4'd1;
        else if (pop & ~push)
            count_next = count - 4'd1;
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

            wire        write_here;
            wire [40:0] shifted;

            assign write_here = push & (write_index == ENTRY);

            if (entry < 7) begin : inner
                assign shifted = entries[41 * entry + 41 +: 41];
            end else begin : tail
                assign shifted = entries[41 * entry +: 41];
            end

            always @(posedge clk) begin
                if (write_here)
                    entries[41 * entry +: 41] <= push_data;
                else if (pop)
                    entries[41 * entry +: 41] <= shifted;
            end
        end
    endgenerate

endmodule

// Match flags: a copy of every node's match flag in flops, one per node
//
// The fetch pipeline sees a node's flag only when it fetches the node, so the
// node entered by a segment's last byte is looked up here instead. Each group
// of 32 flags sits behind its own clock gate and is clocked only by a node
// write into it. Like the node banks, the table has no reset.
module pme_lane_match_flags (
    input  wire       clk,
    input  wire       scan_en,
    input  wire       write,
    input  wire [9:0] write_node,
    input  wire       write_flag,
    input  wire [9:0] read_node,
    output wire       read_flag
);

    wire [1023:0] flags;

    genvar group;
    genvar member;

    generate
        for (group = 0; group < 32; group = group + 1) begin : groups
            localparam [4:0] GROUP = group;

            wire       gated_clk;
            reg [31:0] entries;

            pme_clock_gate u_gate (
                .clk         (clk),
                .enable      (write & (write_node[9:5] == GROUP)),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            for (member = 0; member < 32; member = member + 1) begin : members
                localparam [4:0] MEMBER = member;

                always @(posedge gated_clk)
                    if (write_node[4:0] == MEMBER)
                        entries[member] <= write_flag;
            end

            assign flags[32 * group +: 32] = entries;
        end
    endgenerate

    assign read_flag = flags[read_node];

endmodule

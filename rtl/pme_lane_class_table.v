// Byte class table: 256 entries of 6 bits in flops, written four at a time
//
// Each group of four entries sits behind its own clock gate, so a class write
// clocks 24 flops and the table holds still otherwise. The table has no reset
// and keeps its contents through a core reset.
module pme_lane_class_table (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write,
    input  wire [5:0]  write_group,
    input  wire [23:0] write_data,
    input  wire [7:0]  read_byte,
    output wire [5:0]  read_class
);

    wire [1535:0] classes;

    genvar group;

    generate
        for (group = 0; group < 64; group = group + 1) begin : groups
            localparam [5:0] GROUP = group;

            wire       gated_clk;
            reg [23:0] entries;

            pme_clock_gate u_gate (
                .clk         (clk),
                .enable      (write & (write_group == GROUP)),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk)
                entries <= write_data;

            assign classes[24 * group +: 24] = entries;
        end
    endgenerate

    assign read_class = classes[6 * read_byte +: 6];

endmodule

// Segment buffer: 16 slots of four beats, low and high halves in two macros
module pme_lane_segment_buffer (
    input  wire         clk,
    input  wire         write,
    input  wire [5:0]   write_row,
    input  wire [127:0] write_data,
    input  wire         read,
    input  wire [5:0]   read_row,
    output wire [127:0] read_data
);

    pme_segment_ram u_low (
        .clk        (clk),
        .read       (read),
        .read_row   (read_row),
        .read_data  (read_data[63:0]),
        .write      (write),
        .write_row  (write_row),
        .write_data (write_data[63:0])
    );

    pme_segment_ram u_high (
        .clk        (clk),
        .read       (read),
        .read_row   (read_row),
        .read_data  (read_data[127:64]),
        .write      (write),
        .write_row  (write_row),
        .write_data (write_data[127:64])
    );

endmodule

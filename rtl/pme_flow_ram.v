// Flow memory: 128 rows of four 16-bit flow pointers
module pme_flow_ram (
    input  wire        clk,
    input  wire        read,
    input  wire [6:0]  read_row,
    output wire [63:0] read_data,
    input  wire        write,
    input  wire [6:0]  write_row,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

    fakeregfile_128x64 u_ram (
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_row),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write),
        .waddr_in  (write_row),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule

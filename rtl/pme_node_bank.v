// Node bank: 256 nodes of 128 bits
module pme_node_bank (
    input  wire         clk,
    input  wire         select,
    input  wire         write,
    input  wire [7:0]   row,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (select),
        .we_in   (write),
        .addr_in (row),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule

module pme_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [2:0]   lane_id,
    input  wire         enable,

    input  wire         bus_valid,
    input  wire [1:0]   bus_kind,
    input  wire [2:0]   bus_lane,
    input  wire [8:0]   bus_slot,
    input  wire [17:0]  bus_offset,
    input  wire         bus_last,
    input  wire         bus_eof,
    input  wire [3:0]   bus_bytes,
    input  wire [127:0] bus_data,
    output wire         credit,
    output wire         ready,
    output wire         idle,

    output wire         evt_valid,
    input  wire         evt_ready,
    output wire [8:0]   evt_slot,
    output wire [21:0]  evt_offset,
    output wire [9:0]   evt_node,

    output wire         rd_valid,
    output wire [31:0]  rd_data,

    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out
);

endmodule

module pme_top #(
    parameter LANES = 8,
    parameter SCAN_CHAINS = 2 * LANES + 2
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   pclk,
    input  wire                   presetn,

    input  wire                   seg_valid,
    output wire                   seg_ready,
    input  wire [127:0]           seg_data,
    input  wire [11:0]            seg_flow,
    input  wire [17:0]            seg_offset,
    input  wire                   seg_last,
    input  wire                   seg_eof,
    input  wire [3:0]             seg_bytes,

    output wire                   evt_valid,
    input  wire                   evt_ready,
    output wire [11:0]            evt_flow,
    output wire [21:0]            evt_offset,
    output wire [9:0]             evt_node,

    input  wire [11:0]            apb_paddr,
    input  wire                   apb_psel,
    input  wire                   apb_penable,
    input  wire                   apb_pwrite,
    input  wire [31:0]            apb_pwdata,
    output wire [31:0]            apb_prdata,
    output wire                   apb_pready,
    output wire                   apb_pslverr,

    input  wire                   scan_en,
    input  wire                   scan_mode,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out
);

endmodule

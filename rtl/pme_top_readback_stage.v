// Read-back stage: merges a lane pair into the registered counter path
//
// At most one lane answers at a time and an idle lane drives zero, so the
// stage is a plain OR of its inputs.
module pme_top_readback_stage (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        upstream_valid,
    input  wire [31:0] upstream_data,
    input  wire        low_valid,
    input  wire [31:0] low_data,
    input  wire        high_valid,
    input  wire [31:0] high_data,

    output reg         valid,
    output reg  [31:0] data
);

    always @(posedge clk) begin
        if (!reset_n)
            valid <= 1'b0;
        else
            valid <= upstream_valid | low_valid | high_valid;
    end

    always @(posedge clk) begin
        data <= upstream_data | low_data | high_data;
    end

endmodule

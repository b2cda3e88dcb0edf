// Reset synchroniser: asserts at once, releases after two edges
//
// scan_mode holds the released state so that shift never resets the logic.
module pme_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire scan_mode,
    output wire sync_reset_n
);

    wire reset_n_gated;
    reg  stage1;
    reg  stage2;

    assign reset_n_gated = reset_n | scan_mode;

    always @(posedge clk or negedge reset_n_gated) begin
        if (!reset_n_gated) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign sync_reset_n = stage2;

endmodule

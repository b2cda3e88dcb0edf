// Reset synchroniser: asserts on the second edge, releases on the fourth
//
// Two plain flops follow the synchroniser, so that the reset which the logic
// and the port gates see also asserts on an edge. A reset that falls inside
// the setup window of running flops would otherwise reset some of them a
// cycle before the others. scan_mode holds the released state so that shift
// never resets the logic.
module pme_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire scan_mode,
    output wire sync_reset_n
);

    wire reset_n_gated;
    reg  stage1;
    reg  stage2;
    reg  stage3;
    reg  stage4;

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

    // synchronous assertion
    always @(posedge clk) begin
        stage3 <= stage2;
        stage4 <= stage3;
    end

    assign sync_reset_n = stage4;

endmodule

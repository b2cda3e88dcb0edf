// Reset synchroniser with a shortest internal reset
//
// The internal reset asserts on the second clock edge after reset_n falls,
// releases on edge HOLD + 4 after it rises, and lasts at least HOLD + 2
// cycles, however short the pulse on reset_n and whether or not the clock ran
// while reset_n was low. The first two stages are cleared asynchronously, and
// a count of HOLD cycles runs once they are out of reset.
//
// Two plain flops follow the synchroniser, so that the reset which the logic
// and the port gates see also asserts on an edge. A reset that falls inside
// the setup window of running flops would otherwise reset some of them a
// cycle before the others. scan_mode holds the released state so that shift
// never resets the logic. The count is loaded while the third stage is low,
// so it is known at the end of any reset, and it stays out of the scan chains
// with the stages (SCAN_EXCLUDE matches stage3).
module pme_reset_sync #(
    parameter HOLD = 8
) (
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
    reg  [3:0] stage3_hold;

    localparam [3:0] HOLD_COUNT = HOLD;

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

    // synchronous assertion, and release once the count has run out
    always @(posedge clk) begin
        stage3 <= stage2;
        if (!stage3)
            stage3_hold <= HOLD_COUNT;
        else if (stage3_hold != 4'd0)
            stage3_hold <= stage3_hold - 4'd1;
        stage4 <= stage3 & (stage3_hold == 4'd0);
    end

    assign sync_reset_n = stage4;

endmodule

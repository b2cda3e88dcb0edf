// Clock gate: latch on the low phase, test enable forces the clock on
//
// Synthesis replaces this module with the kit's ICGx1 cell (see the flow's
// cell map), so this body serves simulation only.
module pme_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    reg enable_latched;

    /* verilator lint_off LATCH */
    always @* begin
        if (!clk)
            enable_latched = enable | test_enable;
    end
    /* verilator lint_on LATCH */

    assign gated_clk = clk & enable_latched;

endmodule

// Event merge node: two skid buffers and a round-robin pick
//
// With SOURCE_BIT set to 1 the node adds the input that it took (1 for b) as
// a new top bit of out_data, so out_data is one bit wider than the inputs.
module pme_top_merge_node #(
    parameter WIDTH = 44,
    parameter SOURCE_BIT = 0
) (
    input  wire                        clk,
    input  wire                        reset_n,

    input  wire                        a_valid,
    input  wire [WIDTH-1:0]            a_data,
    output wire                        a_ready,

    input  wire                        b_valid,
    input  wire [WIDTH-1:0]            b_data,
    output wire                        b_ready,

    output wire                        out_valid,
    output wire [WIDTH+SOURCE_BIT-1:0] out_data,
    input  wire                        out_ready
);

    wire             head_a_valid;
    wire [WIDTH-1:0] head_a;
    wire             head_b_valid;
    wire [WIDTH-1:0] head_b;
    wire             grant_b;
    wire [WIDTH-1:0] picked;
    wire             fire;
    reg              last_b;

    pme_top_skid #(
        .WIDTH (WIDTH)
    ) u_skid_a (
        .clk       (clk),
        .reset_n   (reset_n),
        .in_valid  (a_valid),
        .in_data   (a_data),
        .in_ready  (a_ready),
        .out_valid (head_a_valid),
        .out_data  (head_a),
        .out_ready (out_ready & ~grant_b)
    );

    pme_top_skid #(
        .WIDTH (WIDTH)
    ) u_skid_b (
        .clk       (clk),
        .reset_n   (reset_n),
        .in_valid  (b_valid),
        .in_data   (b_data),
        .in_ready  (b_ready),
        .out_valid (head_b_valid),
        .out_data  (head_b),
        .out_ready (out_ready & grant_b)
    );

    // round robin
    assign grant_b = head_b_valid & (~head_a_valid | ~last_b);
    assign out_valid = head_a_valid | head_b_valid;
    assign picked = grant_b ? head_b : head_a;
    assign fire = out_valid & out_ready;

    generate
        if (SOURCE_BIT == 1) begin : g_source
            assign out_data = {grant_b, picked};
        end else begin : g_no_source
            assign out_data = picked;
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n)
            last_b <= 1'b0;
        else if (fire)
            last_b <= grant_b;
    end

endmodule

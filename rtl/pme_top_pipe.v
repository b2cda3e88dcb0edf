// Pipeline register: low RESET_WIDTH bits reset to zero, the rest plain
module pme_top_pipe #(
    parameter WIDTH = 1,
    parameter RESET_WIDTH = 1
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [RESET_WIDTH-1:0] control;

    always @(posedge clk) begin
        if (!reset_n)
            control <= {RESET_WIDTH{1'b0}};
        else
            control <= d[RESET_WIDTH-1:0];
    end

    assign q[RESET_WIDTH-1:0] = control;

    generate
        if (WIDTH > RESET_WIDTH) begin : g_data
            reg [WIDTH-1:RESET_WIDTH] data;

            always @(posedge clk) begin
                data <= d[WIDTH-1:RESET_WIDTH];
            end

            assign q[WIDTH-1:RESET_WIDTH] = data;
        end
    endgenerate

endmodule

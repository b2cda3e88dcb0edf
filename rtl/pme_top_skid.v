// Two-entry skid buffer with a registered ready
//
// The head entry always drives the output, so no read mux sits behind it.
// in_ready is a flop that says fewer than two entries are held, which lets
// both sides of the buffer sit at opposite ends of a long wire.
module pme_top_skid #(
    parameter WIDTH = 44
) (
    input  wire             clk,
    input  wire             reset_n,

    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output wire             in_ready,

    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_ready
);

    reg             head_valid;
    reg             spare_valid;
    reg [WIDTH-1:0] head;
    reg [WIDTH-1:0] spare;
    reg             ready;

    wire push;
    wire pop;
    wire head_load;
    wire head_valid_next;
    wire spare_valid_next;

    assign push = in_valid & ready;
    assign pop = head_valid & out_ready;
    assign head_load = ~head_valid | pop;
    assign head_valid_next = (head_valid & ~pop) | spare_valid | push;
    assign spare_valid_next = ~pop & (spare_valid | (head_valid & push));

    // state
    always @(posedge clk) begin
        if (!reset_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            ready <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            spare_valid <= spare_valid_next;
            ready <= ~spare_valid_next;
        end
    end

    // entries
    always @(posedge clk) begin
        if (head_load)
            head <= spare_valid ? spare : in_data;
        if (push)
            spare <= in_data;
    end

    assign in_ready = ready;
    assign out_valid = head_valid;
    assign out_data = head;

endmodule

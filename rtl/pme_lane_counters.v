// Lane counters and their read-back
//
// Increments arrive one cycle after the fetch step that caused them. A read
// samples the counter before the increment of the same edge, and answers two
// cycles after the bus beat with the value, or zero between answers.
module pme_lane_counters (
    input  wire        clk,
    input  wire        reset,
    input  wire [4:0]  increment,
    input  wire        read,
    input  wire [2:0]  read_index,
    output reg         read_valid,
    output reg  [31:0] read_data
);

    reg  [4:0]   increment_q;
    reg  [31:0]  selected;
    wire [159:0] counts;

    genvar counter;

    always @(posedge clk) begin
        if (reset)
            increment_q <= 5'd0;
        else
            increment_q <= increment;
    end

    generate
        for (counter = 0; counter < 5; counter = counter + 1) begin : counters
            reg [31:0] value;

            always @(posedge clk) begin
                if (reset)
                    value <= 32'd0;
                else if (increment_q[counter])
                    value <= value + 32'd1;
            end

            assign counts[32 * counter +: 32] = value;
        end
    endgenerate

    always @* begin
        case (read_index)
            3'd0:    selected = counts[31:0];
            3'd1:    selected = counts[63:32];
            3'd2:    selected = counts[95:64];
            3'd3:    selected = counts[127:96];
            3'd4:    selected = counts[159:128];
            default: selected = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
            read_data <= 32'd0;
        end else begin
            read_valid <= read;
            read_data <= read ? selected : 32'd0;
        end
    end

endmodule

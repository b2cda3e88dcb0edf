// Broadcast bus register with the matching return registers
//
// One copy sits at the centre of the north band and one repeater on each
// side of it. The lane reset and CTRL.enable ride with the bus, so every lane
// sees them in bus order with the beats. The lanes' credit, ready and idle
// outputs come back through the same stage.
module pme_top_bus_stage #(
    parameter BUS_WIDTH = 166,
    parameter RETURN_LANES = 2
) (
    input  wire                    clk,
    input  wire                    reset_n,

    input  wire                    lane_reset_in_n,
    output reg                     lane_reset_out_n,
    input  wire                    enable_in,
    output reg                     enable_out,

    input  wire                    bus_valid_in,
    input  wire [BUS_WIDTH-1:0]    bus_in,
    output reg                     bus_valid_out,
    output reg  [BUS_WIDTH-1:0]    bus_out,

    input  wire [RETURN_LANES-1:0] credit_in,
    input  wire [RETURN_LANES-1:0] ready_in,
    input  wire [RETURN_LANES-1:0] idle_in,
    output reg  [RETURN_LANES-1:0] credit_out,
    output reg  [RETURN_LANES-1:0] ready_out,
    output reg  [RETURN_LANES-1:0] idle_out
);

    // lane reset, released one cycle after the input
    always @(posedge clk) begin
        lane_reset_out_n <= lane_reset_in_n;
    end

    // outbound
    always @(posedge clk) begin
        if (!reset_n) begin
            enable_out <= 1'b0;
            bus_valid_out <= 1'b0;
        end else begin
            enable_out <= enable_in;
            bus_valid_out <= bus_valid_in;
        end
    end

    always @(posedge clk) begin
        bus_out <= bus_in;
    end

    // returns
    always @(posedge clk) begin
        if (!reset_n) begin
            credit_out <= {RETURN_LANES{1'b0}};
            ready_out <= {RETURN_LANES{1'b0}};
            idle_out <= {RETURN_LANES{1'b0}};
        end else begin
            credit_out <= credit_in;
            ready_out <= ready_in;
            idle_out <= idle_in;
        end
    end

endmodule

// Segment ingress: pin registers, a four-beat buffer and the ready register
//
// Every segment pin goes straight into a flop. Ready is decided a cycle
// ahead, so the buffer must still have room for the beat in the pin register
// and for the beat that the current ready can admit. The lane and slot of the
// flow are worked out on the way into the buffer, which keeps them off the
// steering path.
module pme_top_ingress #(
    parameter LANES = 8
) (
    input  wire         clk,
    input  wire         reset_n,

    input  wire         seg_valid,
    input  wire [127:0] seg_data,
    input  wire [11:0]  seg_flow,
    input  wire [17:0]  seg_offset,
    input  wire         seg_last,
    input  wire         seg_eof,
    input  wire [3:0]   seg_bytes,
    input  wire         port_reset_n,
    output wire         ready,

    input  wire         lanes_ready,

    output wire         head_valid,
    output wire [127:0] head_data,
    output wire [2:0]   head_lane,
    output wire [8:0]   head_slot,
    output wire         head_supported,
    output wire [17:0]  head_offset,
    output wire         head_last,
    output wire         head_eof,
    output wire [3:0]   head_bytes,
    input  wire         head_pop
);

    localparam ENTRY_WIDTH = (LANES == 8) ? 164 : 165;
    localparam [11:0] LANE_COUNT = LANES[11:0];

    // pin registers
    reg         pin_valid;
    reg [127:0] pin_data;
    reg [11:0]  pin_flow;
    reg [17:0]  pin_offset;
    reg         pin_last;
    reg         pin_eof;
    reg [3:0]   pin_bytes;
    reg         pin_ready;
    reg         ready_reg;

    always @(posedge clk) begin
        pin_data <= seg_data;
        pin_flow <= seg_flow;
        pin_offset <= seg_offset;
        pin_last <= seg_last;
        pin_eof <= seg_eof;
        pin_bytes <= seg_bytes;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            pin_valid <= 1'b0;
            pin_ready <= 1'b0;
        end else begin
            pin_valid <= seg_valid;
            pin_ready <= ready;
        end
    end

    // lane and slot of the flow
    //
    // With eight lanes every flow ID is supported, so the entry has no
    // supported bit.
    wire [2:0]             pin_lane;
    wire [8:0]             pin_slot;
    wire [ENTRY_WIDTH-1:0] pin_entry;

    generate
        if (LANES == 8) begin : g_split_slices
            assign pin_lane = pin_flow[2:0];
            assign pin_slot = pin_flow[11:3];
            assign pin_entry = {pin_lane, pin_slot, pin_offset, pin_last, pin_eof, pin_bytes, pin_data};
        end else begin : g_split_divide
            wire [11:0] quotient;
            wire        pin_supported;

            // The remainder is below eight, so three bits of arithmetic give it exactly.
            assign quotient = pin_flow / LANE_COUNT;
            assign pin_lane = pin_flow[2:0] - quotient[2:0] * LANE_COUNT[2:0];
            assign pin_slot = quotient[8:0];
            assign pin_supported = quotient[11:9] == 3'b000;
            assign pin_entry = {pin_supported, pin_lane, pin_slot, pin_offset, pin_last, pin_eof, pin_bytes, pin_data};
        end
    endgenerate

    // buffer
    //
    // Entry 0 is always the head, so the steering decision reads flops
    // directly and no read mux sits in front of it. A pop shifts the entries
    // down and a push fills the first free one.
    reg [ENTRY_WIDTH-1:0] entry [0:3];
    reg [3:0]             filled;

    wire                   push;
    wire                   pop;
    wire [4:1]             filled_above;
    wire [3:0]             shifted;
    wire [3:0]             write_here;
    wire                   room;

    assign push = pin_valid & pin_ready;
    assign pop = head_pop & filled[0];
    assign filled_above = {1'b0, filled[3:1]};

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_entry
            assign shifted[index] = pop ? filled_above[index+1] : filled[index];

            if (index == 0) begin : g_first
                assign write_here[index] = push & ~shifted[index];
            end else begin : g_next
                assign write_here[index] = push & ~shifted[index] & shifted[index-1];
            end

            if (index == 3) begin : g_last
                always @(posedge clk) begin
                    if (write_here[index])
                        entry[index] <= pin_entry;
                end
            end else begin : g_shift
                always @(posedge clk) begin
                    if (write_here[index])
                        entry[index] <= pin_entry;
                    else if (pop)
                        entry[index] <= entry[index+1];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n)
            filled <= 4'd0;
        else
            filled <= shifted | write_here;
    end

    // ready, one cycle ahead: entries held, plus the pin beat, plus the beat
    // that the current ready can still admit, must leave one entry free
    assign room = push ? (ready_reg ? ~filled[1] : ~filled[2]) : (ready_reg ? ~filled[2] : ~filled[3]);

    always @(posedge clk) begin
        if (!reset_n)
            ready_reg <= 1'b0;
        else
            ready_reg <= lanes_ready & room;
    end

    // Ready falls with the reset itself, not at the next edge.
    assign ready = ready_reg & port_reset_n;

    // head
    generate
        if (LANES == 8) begin : g_head_slices
            assign head_supported = 1'b1;
        end else begin : g_head_divide
            assign head_supported = entry[0][164];
        end
    endgenerate

    assign head_valid = filled[0];
    assign head_lane = entry[0][163:161];
    assign head_slot = entry[0][160:152];
    assign head_offset = entry[0][151:134];
    assign head_last = entry[0][133];
    assign head_eof = entry[0][132];
    assign head_bytes = entry[0][131:128];
    assign head_data = entry[0][127:0];

endmodule

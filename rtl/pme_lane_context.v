// Scan context: the segment, node and beats of one context
//
// A context holds the beat that its byte position points into and the beat
// after it. A load comes either while the context is idle or in the F3 step
// that ends its segment, and then takes the place of that step's update. Consuming the last byte of a beat moves the next beat down and
// asks the beat reader for the one after, which has at least 16 turns to come
// back before it is needed.
module pme_lane_context (
    input  wire         clk,
    input  wire         reset,

    input  wire         load,
    input  wire [10:0]  load_pointer,
    input  wire [8:0]   load_flow,
    input  wire [15:0]  load_segment,
    input  wire [3:0]   load_slot,
    input  wire         load_eof,
    input  wire [5:0]   load_last_position,
    input  wire         activate,

    input  wire         current_write,
    input  wire         next_write,
    input  wire [127:0] read_data,

    input  wire         step,
    input  wire         step_consumed,
    input  wire         step_hit,
    input  wire [9:0]   step_node,
    input  wire         step_final,
    input  wire         step_end,

    output reg          busy,
    output reg          active,
    output reg  [9:0]   node,
    output reg          transition,
    output reg          final_fetch,
    output wire         at_last,
    output reg          eof,
    output reg  [8:0]   flow,
    output reg  [15:0]  segment,
    output reg  [6:0]   position,
    output wire [7:0]   current_byte,

    output reg          refill_request,
    output wire [5:0]   refill_row,
    output wire         refill_last,
    input  wire         refill_grant
);

    reg  [3:0]   slot;
    reg  [5:0]   last_position;
    reg  [1:0]   refill_beat;
    reg  [127:0] current_beat;
    reg  [127:0] next_beat;

    wire         beat_done;
    wire [2:0]   following_beat;
    wire         refill_needed;

    assign at_last = position[5:0] == last_position;
    assign current_byte = current_beat[8 * position[3:0] +: 8];

    // Beat change
    assign beat_done = step & step_consumed & (position[3:0] == 4'hF) & ~at_last;
    assign following_beat = {1'b0, position[5:4]} + 3'd2;
    assign refill_needed = following_beat <= {1'b0, last_position[5:4]};
    assign refill_row = {slot, refill_beat};
    assign refill_last = refill_beat == last_position[5:4];

    // Control
    always @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            active <= 1'b0;
            final_fetch <= 1'b0;
            refill_request <= 1'b0;
        end else begin
            if (load)
                busy <= 1'b1;
            else if (step & step_end)
                busy <= 1'b0;

            // a segment loaded as the last one ends keeps the context active
            if (activate)
                active <= 1'b1;
            else if (step & step_end & ~load)
                active <= 1'b0;

            if (load)
                final_fetch <= 1'b0;
            else if (step)
                final_fetch <= step_final;

            if (beat_done)
                refill_request <= refill_needed;
            else if (refill_grant)
                refill_request <= 1'b0;
        end
    end

    // Node, position and segment
    always @(posedge clk) begin
        if (load) begin
            node <= load_pointer[9:0];
            transition <= load_pointer[10];
            position <= 7'd0;
        end else if (step) begin
            node <= step_node;
            transition <= step_hit;
            position <= position + {6'd0, step_consumed};
        end

        if (load) begin
            flow <= load_flow;
            segment <= load_segment;
            slot <= load_slot;
            eof <= load_eof;
            last_position <= load_last_position;
        end

        if (beat_done)
            refill_beat <= following_beat[1:0];
    end

    // Beats
    always @(posedge clk) begin
        if (current_write)
            current_beat <= read_data;
        else if (beat_done)
            current_beat <= next_beat;

        if (next_write)
            next_beat <= read_data;
    end

endmodule

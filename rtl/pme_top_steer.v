// Steering stage: sends buffered beats to their lanes on the broadcast bus
//
// A beat that starts a segment needs one of the lane's 16 segment credits,
// and the rest of the segment follows it to the same lane and slot. Beats
// outside a segment, and whole segments of unsupported flows, are taken and
// dropped. A request from the core side owns the bus in the cycle that it
// arrives, and the buffer head waits for it.
module pme_top_steer #(
    parameter LANES = 8
) (
    input  wire             clk,
    input  wire             reset_n,

    input  wire             head_valid,
    input  wire [127:0]     head_data,
    input  wire [2:0]       head_lane,
    input  wire [8:0]       head_slot,
    input  wire             head_supported,
    input  wire [17:0]      head_offset,
    input  wire             head_last,
    input  wire             head_eof,
    input  wire [3:0]       head_bytes,
    output wire             head_pop,
    output reg              lanes_ready,

    input  wire             request_valid,
    input  wire [1:0]       request_kind,
    input  wire [2:0]       request_lane,
    input  wire [9:0]       request_offset,
    input  wire [127:0]     request_data,

    output wire             bus_valid,
    output wire [1:0]       bus_kind,
    output wire [2:0]       bus_lane,
    output wire [8:0]       bus_slot,
    output wire [17:0]      bus_offset,
    output wire             bus_last,
    output wire             bus_eof,
    output wire [3:0]       bus_bytes,
    output wire [127:0]     bus_data,

    input  wire [LANES-1:0] lane_credit,
    input  wire [LANES-1:0] lane_ready,
    input  wire [LANES-1:0] lane_idle,

    output reg              status_idle,
    output reg              status_sweep,
    output reg              dropped_beat,
    output wire             dropped_segment
);

    // settling after reset
    //
    // The lanes leave reset a few cycles after this stage does, and their
    // ready and credit outputs reach us through two registers. Both are
    // ignored for the first 16 cycles, so a stale ready or a credit from
    // before the reset is never counted.
    reg [3:0] settle_count;
    reg       settled;

    always @(posedge clk) begin
        if (!reset_n) begin
            settle_count <= 4'd0;
            settled <= 1'b0;
        end else if (!settled) begin
            settle_count <= settle_count + 4'd1;
            settled <= &settle_count;
        end
    end

    always @(posedge clk) begin
        if (!reset_n)
            lanes_ready <= 1'b0;
        else if (settled & (&lane_ready))
            lanes_ready <= 1'b1;
    end

    // head decode
    reg       in_segment;
    wire      segment_drop;
    reg [2:0] segment_lane;
    reg [8:0] segment_slot;

    wire [LANES-1:0] head_match;
    wire [LANES-1:0] credit_available;
    wire             head_start;
    wire             head_end;
    wire             head_credit;
    wire             head_accept;
    wire             drop_beat;
    wire             drop_segment;
    wire             forward;
    wire             start_take;

    assign head_start = head_offset[1:0] == 2'b00;
    assign head_end = head_last | (head_offset[1:0] == 2'b11);
    assign head_credit = |(credit_available & head_match);
    assign head_accept = in_segment | ~head_start | ~head_supported | head_credit;
    assign head_pop = head_valid & ~request_valid & head_accept;

    assign drop_beat = ~in_segment & ~head_start;
    assign drop_segment = ~in_segment & head_start & ~head_supported;
    assign forward = head_pop & ~drop_beat & ~drop_segment & ~(in_segment & segment_drop);
    assign start_take = head_pop & ~in_segment & head_start & head_supported;

    // segment state
    always @(posedge clk) begin
        if (!reset_n) begin
            in_segment <= 1'b0;
        end else if (head_pop) begin
            if (head_end)
                in_segment <= 1'b0;
            else if (!in_segment & head_start)
                in_segment <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (head_pop & ~in_segment) begin
            segment_lane <= head_lane;
            segment_slot <= head_slot;
        end
    end

    // drop counts
    always @(posedge clk) begin
        if (!reset_n)
            dropped_beat <= 1'b0;
        else
            dropped_beat <= head_pop & drop_beat;
    end

    // Unsupported flows exist only with six lanes. With eight, head_supported
    // is a constant 1, so the segment drop flag and its strobe get no
    // registers.
    generate
        if (LANES == 8) begin : g_all_supported
            assign segment_drop = 1'b0;
            assign dropped_segment = 1'b0;
        end else begin : g_some_unsupported
            reg segment_unsupported;
            reg segment_dropped;

            always @(posedge clk) begin
                if (!reset_n)
                    segment_unsupported <= 1'b0;
                else if (head_pop & ~head_end & ~in_segment & head_start)
                    segment_unsupported <= ~head_supported;
            end

            always @(posedge clk) begin
                if (!reset_n)
                    segment_dropped <= 1'b0;
                else
                    segment_dropped <= head_pop & drop_segment;
            end

            assign segment_drop = segment_unsupported;
            assign dropped_segment = segment_dropped;
        end
    endgenerate

    // segment credits
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_credit
            localparam [2:0] INDEX = lane;

            reg  [4:0] count;
            reg        available;
            wire       take;
            wire       give;
            wire [4:0] count_sum;
            wire [4:0] count_next;

            assign head_match[lane] = head_lane == INDEX;
            assign take = start_take & head_match[lane];
            assign give = lane_credit[lane] & settled;
            assign count_sum = count + {4'd0, give} - {4'd0, take};
            // A lane has 16 slots, so a credit that would take the count past
            // 16 is an extra one, returned for a segment that broke in
            // without taking a credit, and is dropped.
            assign count_next = (count_sum == 5'd17) ? 5'd16 : count_sum;

            always @(posedge clk) begin
                if (!reset_n) begin
                    count <= 5'd16;
                    available <= 1'b1;
                end else begin
                    count <= count_next;
                    available <= count_next != 5'd0;
                end
            end

            assign credit_available[lane] = available;
        end
    endgenerate

    // next bus beat
    assign bus_valid = request_valid | forward;
    assign bus_kind = request_valid ? request_kind : 2'd0;
    assign bus_lane = request_valid ? request_lane : (in_segment ? segment_lane : head_lane);
    assign bus_slot = in_segment ? segment_slot : head_slot;
    assign bus_offset = request_valid ? {8'd0, request_offset} : head_offset;
    assign bus_last = head_last;
    assign bus_eof = head_eof;
    assign bus_bytes = head_bytes;
    assign bus_data = request_valid ? request_data : head_data;

    // status toward the core side
    always @(posedge clk) begin
        if (!reset_n) begin
            status_idle <= 1'b0;
            status_sweep <= 1'b0;
        end else begin
            status_idle <= &lane_idle;
            status_sweep <= ~&lane_ready;
        end
    end

endmodule

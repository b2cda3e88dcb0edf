// Segment slots and scheduler
//
// A segment start takes the lowest free slot of 16, and the slot's beats go to
// segment buffer rows slot*4 + beat. Once its last beat is in, the segment
// waits until it is the oldest waiting segment whose flow is in no context,
// no stage and no pending save, and is then picked; an age matrix set at
// allocation keeps the order. The slot is freed, and a credit returned, when
// the beat reader issues the read of its last beat.
module pme_lane_scheduler (
    input  wire        clk,
    input  wire        reset,

    input  wire        beat_valid,
    input  wire [8:0]  beat_flow,
    input  wire [17:0] beat_offset,
    input  wire        beat_last,
    input  wire        beat_eof,
    input  wire [3:0]  beat_bytes,
    output wire        write_enable,
    output wire [5:0]  write_row,

    input  wire [3:0]  context_busy,
    input  wire [35:0] context_flow,
    input  wire        save_valid,
    input  wire [8:0]  save_flow,
    input  wire        stage_busy,
    input  wire [8:0]  stage_flow,

    input  wire        pick_enable,
    output reg         pick_valid,
    input  wire        pick_accept,
    output reg  [3:0]  pick_slot,
    output reg  [8:0]  pick_flow,
    output reg  [15:0] pick_segment,
    output reg         pick_eof,
    output reg  [5:0]  pick_last_position,

    input  wire        free_valid,
    input  wire [3:0]  free_slot,
    output reg         credit
);

    genvar slot;
    genvar other;
    integer index;

    reg          open;
    reg  [3:0]   open_slot;
    reg  [1:0]   open_beat;
    reg  [15:0]  pick_choice;
    reg  [3:0]   allocate_slot;

    wire [15:0]  used;
    wire [15:0]  allocate_onehot;
    wire [15:0]  eligible;
    wire [15:0]  oldest;
    wire [255:0] earlier;
    wire [143:0] slot_flow;
    wire [255:0] slot_segment;
    wire [15:0]  slot_eof;
    wire [95:0]  slot_last_position;

    wire         start;
    wire         proceed;
    wire         allocate;
    wire         finish;
    wire         close;
    wire         pick;
    wire [3:0]   current_slot;
    wire         end_eof;
    wire [5:0]   end_last_position;

    // Beat decode
    assign start = beat_valid & (beat_offset[1:0] == 2'd0);
    assign proceed = beat_valid & ~start & open;
    assign allocate = start & ~(&used);
    assign close = start & open;
    assign finish = (allocate | proceed) & (beat_last | (beat_offset[1:0] == 2'd3));
    assign current_slot = start ? allocate_slot : open_slot;
    assign end_eof = beat_last & beat_eof;
    assign end_last_position = {beat_offset[1:0], end_eof ? beat_bytes : 4'hF};

    assign write_enable = allocate | proceed;
    assign write_row = {current_slot, beat_offset[1:0]};

    always @* begin
        allocate_slot = 4'd0;
        for (index = 15; index >= 0; index = index - 1) begin
            if (!used[index])
                allocate_slot = index[3:0];
        end
    end

    // Open segment; a start beat closes a segment left open
    always @(posedge clk) begin
        if (reset) begin
            open <= 1'b0;
        end else if (start) begin
            open <= allocate & ~finish;
        end else if (proceed) begin
            open <= ~finish;
        end
    end

    always @(posedge clk) begin
        if (allocate | proceed) begin
            open_slot <= current_slot;
            open_beat <= beat_offset[1:0];
        end
    end

    assign pick = pick_enable & ~pick_valid;

    // Slot state
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : slots
            localparam [3:0] SLOT = slot;

            wire       allocate_here;
            wire       finish_here;
            wire       close_here;
            wire       free_here;
            wire [4:0] same_flow;
            reg        used_bit;
            reg        waiting_bit;
            reg  [8:0] flow;
            reg  [15:0] segment;
            reg        eof;
            reg  [5:0] last_position;

            assign allocate_here = allocate & (allocate_slot == SLOT);
            assign finish_here = finish & (current_slot == SLOT);
            assign close_here = close & (open_slot == SLOT);
            assign free_here = free_valid & (free_slot == SLOT);

            always @(posedge clk) begin
                if (reset) begin
                    used_bit <= 1'b0;
                    waiting_bit <= 1'b0;
                end else begin
                    if (allocate_here)
                        used_bit <= 1'b1;
                    else if (free_here)
                        used_bit <= 1'b0;

                    if (finish_here | close_here)
                        waiting_bit <= 1'b1;
                    else if (pick & oldest[slot])
                        waiting_bit <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (allocate_here) begin
                    flow <= beat_flow;
                    segment <= beat_offset[17:2];
                end

                if (finish_here) begin
                    eof <= end_eof;
                    last_position <= end_last_position;
                end else if (close_here) begin
                    eof <= 1'b0;
                    last_position <= {open_beat, 4'hF};
                end
            end

            assign used[slot] = used_bit;
            assign allocate_onehot[slot] = allocate_here;
            assign slot_flow[9 * slot +: 9] = flow;
            assign slot_segment[16 * slot +: 16] = segment;
            assign slot_eof[slot] = eof;
            assign slot_last_position[6 * slot +: 6] = last_position;

            // Flows that must not be restored now
            assign same_flow[0] = context_busy[0] & (context_flow[8:0] == flow);
            assign same_flow[1] = context_busy[1] & (context_flow[17:9] == flow);
            assign same_flow[2] = context_busy[2] & (context_flow[26:18] == flow);
            assign same_flow[3] = context_busy[3] & (context_flow[35:27] == flow);
            assign same_flow[4] = (save_valid & (save_flow == flow)) | (stage_busy & (stage_flow == flow));

            assign eligible[slot] = waiting_bit & ~(|same_flow);
        end
    endgenerate

    // Age matrix: earlier[16*p + q] is set when slot p was allocated before q
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : rows
            for (other = 0; other < 16; other = other + 1) begin : columns
                if (slot < other) begin : pair
                    reg first;

                    always @(posedge clk) begin
                        if (allocate_onehot[slot])
                            first <= 1'b0;
                        else if (allocate_onehot[other])
                            first <= 1'b1;
                    end

                    assign earlier[16 * slot + other] = first;
                    assign earlier[16 * other + slot] = ~first;
                end else if (slot == other) begin : self
                    assign earlier[16 * slot + other] = 1'b0;
                end
            end
        end
    endgenerate

    // Oldest eligible segment
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : ages
            wire [15:0] older;

            for (other = 0; other < 16; other = other + 1) begin : bits
                assign older[other] = eligible[other] & earlier[16 * other + slot];
            end

            assign oldest[slot] = eligible[slot] & ~(|older);
        end
    endgenerate

    // Pick register and the picked slot's fields
    always @(posedge clk) begin
        if (reset)
            pick_valid <= 1'b0;
        else if (pick)
            pick_valid <= |eligible;
        else if (pick_accept)
            pick_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (pick)
            pick_choice <= oldest;
    end

    always @* begin
        pick_slot = 4'd0;
        pick_flow = 9'd0;
        pick_segment = 16'd0;
        pick_eof = 1'b0;
        pick_last_position = 6'd0;
        for (index = 0; index < 16; index = index + 1) begin
            if (pick_choice[index]) begin
                pick_slot = pick_slot | index[3:0];
                pick_flow = pick_flow | slot_flow[9 * index +: 9];
                pick_segment = pick_segment | slot_segment[16 * index +: 16];
                pick_eof = pick_eof | slot_eof[index];
                pick_last_position = pick_last_position | slot_last_position[6 * index +: 6];
            end
        end
    end

    // Credit
    always @(posedge clk) begin
        if (reset)
            credit <= 1'b0;
        else
            credit <= free_valid;
    end

endmodule

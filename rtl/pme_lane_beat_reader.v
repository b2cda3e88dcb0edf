// Segment buffer read port: context loads and beat refills
//
// A staged segment goes to the context that ends its segment in this cycle,
// which is in F3, or else to the lowest idle context. Its first beat is read
// into the context's current beat, its second into the next beat. An idle
// context starts fetching once the first beat has landed. A context that
// takes the segment as it ends stays active and fetches it in its next F0,
// one cycle later, with the first byte taken from the read data as it lands
// (pme_lane_fetch), so no turn is lost between two segments. Refills take the
// cycles that loads leave free, lowest context first. The read of a
// segment's last beat frees its slot.
module pme_lane_beat_reader (
    input  wire        clk,
    input  wire        reset,

    input  wire        stage_full,
    input  wire [3:0]  stage_slot,
    input  wire [1:0]  stage_last_beat,
    output wire        stage_take,

    input  wire [3:0]  context_busy,
    input  wire [3:0]  context_step,
    input  wire        step_end,
    output wire [3:0]  load,
    output wire [3:0]  activate,

    input  wire [3:0]  refill_request,
    input  wire [23:0] refill_row,
    input  wire [3:0]  refill_last,
    output wire [3:0]  refill_grant,

    output wire        read_enable,
    output wire [5:0]  read_row,
    output wire [3:0]  current_write,
    output wire [3:0]  next_write,

    output wire        free_valid,
    output wire [3:0]  free_slot
);

    reg          loading;
    reg  [3:0]   load_context;
    reg  [3:0]   load_slot;
    reg          load_second;
    reg          second_last;
    reg          tag_valid;
    reg  [3:0]   tag_context;
    reg          tag_current;
    reg  [5:0]   granted_row;
    reg          granted_last;

    wire [3:0]   idle_contexts;
    wire [3:0]   first_idle;
    wire [3:0]   first_request;
    wire [3:0]   ending;
    wire [3:0]   target;
    wire         second_read;
    wire         port_free;
    wire         refill_read;

    integer index;

    assign idle_contexts = ~context_busy;
    assign first_idle[0] = idle_contexts[0];
    assign first_idle[1] = idle_contexts[1] & ~idle_contexts[0];
    assign first_idle[2] = idle_contexts[2] & ~(|idle_contexts[1:0]);
    assign first_idle[3] = idle_contexts[3] & ~(|idle_contexts[2:0]);

    // Load: first beat now, second beat next cycle. Only the context in F3
    // can end, so ending has at most one bit set.
    assign ending = context_step & {4{step_end}};
    assign target = (|ending) ? ending : first_idle;
    assign stage_take = stage_full & ~loading & ((|idle_contexts) | (|ending));
    assign load = stage_take ? target : 4'd0;
    assign activate = loading ? load_context : 4'd0;
    assign second_read = loading & load_second;

    always @(posedge clk) begin
        if (reset)
            loading <= 1'b0;
        else
            loading <= stage_take;
    end

    always @(posedge clk) begin
        if (stage_take) begin
            load_context <= target;
            load_slot <= stage_slot;
            load_second <= stage_last_beat != 2'd0;
            second_last <= stage_last_beat == 2'd1;
        end
    end

    // Refill
    assign port_free = ~stage_take & ~second_read;
    assign first_request[0] = refill_request[0];
    assign first_request[1] = refill_request[1] & ~refill_request[0];
    assign first_request[2] = refill_request[2] & ~(|refill_request[1:0]);
    assign first_request[3] = refill_request[3] & ~(|refill_request[2:0]);
    assign refill_grant = port_free ? first_request : 4'd0;
    assign refill_read = port_free & (|refill_request);

    always @* begin
        granted_row = 6'd0;
        granted_last = 1'b0;
        for (index = 0; index < 4; index = index + 1) begin
            if (first_request[index]) begin
                granted_row = granted_row | refill_row[6 * index +: 6];
                granted_last = granted_last | refill_last[index];
            end
        end
    end

    // Read port
    assign read_enable = stage_take | second_read | refill_read;
    assign read_row = stage_take ? {stage_slot, 2'd0} : (second_read ? {load_slot, 2'd1} : granted_row);
    assign free_valid = (stage_take & (stage_last_beat == 2'd0)) | (second_read & second_last) | (refill_read & granted_last);
    assign free_slot = read_row[5:2];

    // Read data lands one cycle later
    always @(posedge clk) begin
        if (reset)
            tag_valid <= 1'b0;
        else
            tag_valid <= read_enable;
    end

    always @(posedge clk) begin
        if (read_enable) begin
            tag_context <= stage_take ? target : (second_read ? load_context : first_request);
            tag_current <= stage_take;
        end
    end

    assign current_write = (tag_valid & tag_current) ? tag_context : 4'd0;
    assign next_write = (tag_valid & ~tag_current) ? tag_context : 4'd0;

endmodule

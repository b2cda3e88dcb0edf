// Node fetch pipeline: four contexts in strict rotation, one fetch a cycle
//
// The context in F0 drives its node address to the banks and its byte into
// the byte register. A context that took a new segment in its last F3 has
// its first beat landing in this cycle, so its first byte comes from the
// read data (load_write, load_byte). F1 loads the node word through the bank mux and looks up
// the byte class, F2 tests the bitmap bit and counts the set bits below it,
// and F3 forms the next node, decides the event and writes the context, which
// is back in F0 on the next cycle. The loop is therefore exactly four cycles,
// and nothing outside the contexts and two registered flags feeds it. A
// segment that ends on a transition is not fetched again: its last node's
// match flag is looked up in a copy of the flags in the cycle after F3.
module pme_lane_fetch (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [3:0]   context_active,
    input  wire [39:0]  context_node,
    input  wire [3:0]   context_transition,
    input  wire [3:0]   context_final,
    input  wire [3:0]   context_at_last,
    input  wire [3:0]   context_eof,
    input  wire [31:0]  context_byte,
    input  wire [35:0]  context_flow,
    input  wire [63:0]  context_segment,
    input  wire [27:0]  context_position,
    input  wire [3:0]   load_write,
    input  wire [7:0]   load_byte,

    input  wire         node_write,
    input  wire [9:0]   node_index,
    input  wire [127:0] node_data,
    input  wire         class_write,
    input  wire [5:0]   class_group,
    input  wire [23:0]  class_data,

    output wire [3:0]   step,
    output wire         step_consumed,
    output wire         step_hit,
    output wire [9:0]   step_node,
    output wire         step_final,
    output wire         step_end,

    output reg          save_valid,
    output reg  [8:0]   save_flow,
    output reg  [10:0]  save_pointer,

    input  wire         match_full,
    output wire         match_push,
    output wire [40:0]  match_data,

    output wire         count_byte,
    output wire         count_segment,
    output wire         count_match,
    output wire         count_hop,
    output wire         count_stall,

    output wire         end_busy
);

    genvar index;

    // Rotation
    reg  [1:0]   turn;
    wire [1:0]   f3_context;

    always @(posedge clk) begin
        if (reset)
            turn <= 2'd0;
        else
            turn <= turn + 2'd1;
    end

    assign f3_context = turn + 2'd1;

    // F0: address, bank select and byte
    wire [9:0]   f0_node;
    wire         f0_active;
    wire [3:0]   bank_select;
    wire [7:0]   bank_row;

    assign f0_node = context_node[10 * turn +: 10];
    assign f0_active = context_active[turn];
    assign bank_row = node_write ? node_index[7:0] : f0_node[7:0];

    // Node writes come only while every context is idle, so they simply win.
    generate
        for (index = 0; index < 4; index = index + 1) begin : banks
            localparam [1:0] BANK = index;

            assign bank_select[index] = node_write ? (node_index[9:8] == BANK) : (f0_active & (f0_node[9:8] == BANK));
        end
    endgenerate

    // Bits 127:103 of a node word are zero by definition and are not loaded.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [511:0] bank_data;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (index = 0; index < 4; index = index + 1) begin : node_banks
            pme_node_bank u_bank (
                .clk        (clk),
                .select     (bank_select[index]),
                .write      (node_write),
                .row        (bank_row),
                .write_data (node_data),
                .read_data  (bank_data[128 * index +: 128])
            );
        end
    endgenerate

    reg          f1_valid;
    reg  [1:0]   f1_bank;
    reg  [7:0]   f1_byte;
    reg          f1_transition;
    reg          f1_final;
    reg          f1_last;
    reg          f1_eof;
    reg          f1_root;

    always @(posedge clk) begin
        if (reset)
            f1_valid <= 1'b0;
        else
            f1_valid <= f0_active;
    end

    always @(posedge clk) begin
        f1_bank <= f0_node[9:8];
        f1_byte <= load_write[turn] ? load_byte : context_byte[8 * turn +: 8];
        f1_transition <= context_transition[turn];
        f1_final <= context_final[turn];
        f1_last <= context_at_last[turn];
        f1_eof <= context_eof[turn];
        f1_root <= f0_node == 10'd0;
    end

    // F1: bank mux and class lookup
    reg  [102:0] f1_word;
    wire [5:0]   f1_class;

    always @* begin
        case (f1_bank)
            2'd0:    f1_word = bank_data[102:0];
            2'd1:    f1_word = bank_data[230:128];
            2'd2:    f1_word = bank_data[358:256];
            default: f1_word = bank_data[486:384];
        endcase
    end

    pme_lane_class_table u_class_table (
        .clk         (clk),
        .scan_en     (scan_en),
        .write       (class_write),
        .write_group (class_group),
        .write_data  (class_data),
        .read_byte   (f1_byte),
        .read_class  (f1_class)
    );

    reg          f2_valid;
    reg  [102:0] f2_word;
    reg  [5:0]   f2_class;
    reg          f2_transition;
    reg          f2_final;
    reg          f2_last;
    reg          f2_eof;
    reg          f2_root;

    always @(posedge clk) begin
        if (reset)
            f2_valid <= 1'b0;
        else
            f2_valid <= f1_valid;
    end

    always @(posedge clk) begin
        f2_word <= f1_word;
        f2_class <= f1_class;
        f2_transition <= f1_transition;
        f2_final <= f1_final;
        f2_last <= f1_last;
        f2_eof <= f1_eof;
        f2_root <= f1_root;
    end

    // F2: bitmap test, masked popcount, prefix count
    wire [63:0]  bitmap;
    wire [9:0]   child_base;
    wire [9:0]   failure_link;
    wire         match_flag;
    wire [1:0]   class_group_index;
    wire [3:0]   class_bit;
    reg  [15:0]  group_bits;
    reg  [5:0]   prefix;
    wire [15:0]  below;
    wire [15:0]  counted;
    wire [15:0]  sum2;
    wire [11:0]  sum4;
    wire [7:0]   sum8;
    wire [3:0]   sum16;

    assign bitmap = f2_word[63:0];
    assign child_base = f2_word[73:64];
    assign failure_link = f2_word[83:74];
    assign match_flag = f2_word[84];
    assign class_group_index = f2_class[5:4];
    assign class_bit = f2_class[3:0];

    always @* begin
        case (class_group_index)
            2'd0:    group_bits = bitmap[15:0];
            2'd1:    group_bits = bitmap[31:16];
            2'd2:    group_bits = bitmap[47:32];
            default: group_bits = bitmap[63:48];
        endcase
    end

    always @* begin
        case (class_group_index)
            2'd0:    prefix = 6'd0;
            2'd1:    prefix = f2_word[90:85];
            2'd2:    prefix = f2_word[96:91];
            default: prefix = f2_word[102:97];
        endcase
    end

    generate
        for (index = 0; index < 15; index = index + 1) begin : masks
            localparam [3:0] BIT = index;

            assign below[index] = class_bit > BIT;
        end
    endgenerate

    assign below[15] = 1'b0;
    assign counted = group_bits & below;

    // Popcount tree; bit 15 is never below the class bit, so the sum fits 4 bits
    generate
        for (index = 0; index < 8; index = index + 1) begin : pairs
            assign sum2[2 * index +: 2] = {1'b0, counted[2 * index]} + {1'b0, counted[2 * index + 1]};
        end
        for (index = 0; index < 4; index = index + 1) begin : quads
            assign sum4[3 * index +: 3] = {1'b0, sum2[4 * index +: 2]} + {1'b0, sum2[4 * index + 2 +: 2]};
        end
        for (index = 0; index < 2; index = index + 1) begin : octets
            assign sum8[4 * index +: 4] = {1'b0, sum4[6 * index +: 3]} + {1'b0, sum4[6 * index + 3 +: 3]};
        end
    endgenerate

    assign sum16 = sum8[3:0] + sum8[7:4];

    // Match record of the context in F2; the consumed byte is one before its position
    wire [1:0]   f2_context;
    wire [15:0]  f2_segment;
    wire [6:0]   f2_position;
    wire [5:0]   f2_position_before;
    wire [15:0]  f2_segment_before;

    assign f2_context = turn + 2'd2;
    assign f2_segment = context_segment[16 * f2_context +: 16];
    assign f2_position = context_position[7 * f2_context +: 7];
    assign f2_position_before = f2_position[5:0] - 6'd1;
    assign f2_segment_before = f2_segment - 16'd1;

    // The base and prefix add runs beside the popcount, so F3 keeps one adder.
    reg          f3_valid;
    reg          f3_hit;
    reg  [3:0]   f3_count;
    reg  [9:0]   f3_base_prefix;
    reg  [9:0]   f3_fallback;
    reg          f3_match;
    reg          f3_final;
    reg          f3_last;
    reg          f3_eof;
    reg          f3_root;
    reg  [8:0]   f3_flow;
    reg  [21:0]  f3_offset;
    reg  [21:0]  f3_byte_offset;
    reg  [9:0]   f3_node;

    always @(posedge clk) begin
        if (reset)
            f3_valid <= 1'b0;
        else
            f3_valid <= f2_valid;
    end

    always @(posedge clk) begin
        f3_hit <= bitmap[f2_class];
        f3_count <= sum16;
        f3_base_prefix <= child_base + {4'd0, prefix};
        f3_fallback <= f2_root ? 10'd0 : failure_link;
        f3_match <= f2_valid & f2_transition & match_flag;
        f3_final <= f2_final;
        f3_last <= f2_last;
        f3_eof <= f2_eof;
        f3_root <= f2_root;
        f3_flow <= context_flow[9 * f2_context +: 9];
        f3_offset <= (f2_position == 7'd0) ? {f2_segment_before, 6'h3F} : {f2_segment, f2_position_before};
        f3_byte_offset <= {f2_segment, f2_position[5:0]};
        f3_node <= context_node[10 * f2_context +: 10];
    end

    // F3: child, next node, match and context write
    //
    // The FIFO takes one event a cycle and a held segment-end lookup goes
    // first, so F3 gives up its turn while one is held. A segment end that
    // would need the lookup register also waits while that one is blocked.
    wire         f3_stall;
    wire         f3_update;
    wire [9:0]   f3_child;
    wire         f3_last_byte;
    wire         f3_end_lookup;
    reg          end_valid;
    wire         end_blocked;

    assign f3_end_lookup = f3_last_byte & ~f3_eof & f3_hit;
    assign end_blocked = end_valid & match_full;
    assign f3_stall = (f3_match & (match_full | end_valid)) | (f3_end_lookup & end_blocked);
    assign f3_update = f3_valid & ~f3_stall;
    assign f3_child = f3_base_prefix + {6'd0, f3_count};

    assign step_consumed = ~f3_final & (f3_hit | f3_root);
    assign step_hit = f3_hit;
    assign step_node = f3_hit ? f3_child : f3_fallback;
    assign f3_last_byte = step_consumed & f3_last;
    assign step_final = f3_last_byte & f3_eof & f3_hit;
    assign step_end = f3_final | (f3_last_byte & ~(f3_eof & f3_hit));

    generate
        for (index = 0; index < 4; index = index + 1) begin : steps
            localparam [1:0] SLOT = index;

            assign step[index] = f3_update & (f3_context == SLOT);
        end
    endgenerate

    // Save at segment end; a flow's last segment leaves the root. The event
    // of the last step is decided by the lookup below, so the saved transition
    // flag is always clear.
    always @(posedge clk) begin
        if (reset)
            save_valid <= 1'b0;
        else
            save_valid <= f3_update & step_end;
    end

    always @(posedge clk) begin
        save_flow <= f3_flow;
        save_pointer <= f3_eof ? 11'd0 : {1'b0, step_node};
    end

    // Segment-end lookup
    reg  [8:0]   end_flow;
    reg  [21:0]  end_offset;
    reg  [9:0]   end_node;
    wire         end_flag;
    wire         end_match;
    wire         end_push;
    wire         f3_push;

    pme_lane_match_flags u_match_flags (
        .clk        (clk),
        .scan_en    (scan_en),
        .write      (node_write),
        .write_node (node_index),
        .write_flag (node_data[84]),
        .read_node  (end_node),
        .read_flag  (end_flag)
    );

    assign end_match = end_valid & end_flag;
    assign end_push = end_match & ~match_full;

    always @(posedge clk) begin
        if (reset)
            end_valid <= 1'b0;
        else if (f3_update & f3_end_lookup)
            end_valid <= 1'b1;
        else if (~(end_match & match_full))
            end_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (f3_update & f3_end_lookup) begin
            end_flow <= f3_flow;
            end_offset <= f3_byte_offset;
            end_node <= step_node;
        end
    end

    assign end_busy = end_valid;

    assign f3_push = f3_valid & f3_match & ~match_full & ~end_valid;
    assign match_push = end_push | f3_push;
    assign match_data = end_valid ? {end_flow, end_offset, end_node} : {f3_flow, f3_offset, f3_node};

    // Counter increments
    assign count_byte = f3_update & step_consumed;
    assign count_segment = f3_update & step_end;
    assign count_match = match_push;
    assign count_hop = f3_update & ~f3_final & ~f3_hit & ~f3_root;
    assign count_stall = f3_stall & f3_valid;

endmodule

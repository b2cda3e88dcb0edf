// Lane partition: four scan contexts over one node fetch pipeline
//
// Segment beats for this lane fill a 16-slot segment buffer, and the scheduler
// hands complete segments, with their flow's saved node, to idle contexts.
// The contexts share the node fetch pipeline in strict rotation and push
// matches into an eight-entry FIFO. Every lane takes node and class writes,
// and answers a counter read two cycles after its bus beat.
module pme_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [2:0]   lane_id,
    input  wire         enable,

    input  wire         bus_valid,
    input  wire [1:0]   bus_kind,
    input  wire [2:0]   bus_lane,
    input  wire [8:0]   bus_slot,
    input  wire [17:0]  bus_offset,
    input  wire         bus_last,
    input  wire         bus_eof,
    input  wire [3:0]   bus_bytes,
    input  wire [127:0] bus_data,
    output wire         credit,
    output wire         ready,
    output wire         idle,

    output wire         evt_valid,
    input  wire         evt_ready,
    output wire [8:0]   evt_slot,
    output wire [21:0]  evt_offset,
    output wire [9:0]   evt_node,

    output wire         rd_valid,
    output wire [31:0]  rd_data,

    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]   scan_out
);

    genvar index;

    // Reset and port registers
    reg          rst_n_q;
    reg          enable_q;
    reg          beat_valid_q;
    reg          node_write_q;
    reg          class_write_q;
    reg          counter_read_q;
    reg  [8:0]   bus_slot_q;
    reg  [17:0]  bus_offset_q;
    reg          bus_last_q;
    reg          bus_eof_q;
    reg  [3:0]   bus_bytes_q;
    reg  [127:0] bus_data_q;
    reg          idle_q;

    wire         reset;
    wire         lane_selected;

    always @(posedge clk)
        rst_n_q <= rst_n;

    assign reset = ~rst_n_q;
    assign lane_selected = bus_lane == lane_id;

    always @(posedge clk) begin
        if (reset) begin
            enable_q <= 1'b0;
            beat_valid_q <= 1'b0;
            node_write_q <= 1'b0;
            class_write_q <= 1'b0;
            counter_read_q <= 1'b0;
        end else begin
            enable_q <= enable;
            beat_valid_q <= bus_valid & (bus_kind == 2'd0) & lane_selected;
            node_write_q <= bus_valid & (bus_kind == 2'd1);
            class_write_q <= bus_valid & (bus_kind == 2'd2);
            counter_read_q <= bus_valid & (bus_kind == 2'd3) & lane_selected;
        end
    end

    always @(posedge clk) begin
        if (bus_valid) begin
            bus_slot_q <= bus_slot;
            bus_offset_q <= bus_offset;
            bus_last_q <= bus_last;
            bus_eof_q <= bus_eof;
            bus_bytes_q <= bus_bytes;
            bus_data_q <= bus_data;
        end
    end

    // Contexts
    wire [3:0]   context_busy;
    wire [3:0]   context_active;
    wire [39:0]  context_node;
    wire [3:0]   context_transition;
    wire [3:0]   context_final;
    wire [3:0]   context_at_last;
    wire [3:0]   context_eof;
    wire [35:0]  context_flow;
    wire [63:0]  context_segment;
    wire [27:0]  context_position;
    wire [31:0]  context_byte;
    wire [3:0]   refill_request;
    wire [23:0]  refill_row;
    wire [3:0]   refill_last;
    wire [3:0]   refill_grant;

    wire [3:0]   load;
    wire [3:0]   activate;
    wire [3:0]   current_write;
    wire [3:0]   next_write;
    wire [127:0] segment_read_data;

    wire [3:0]   step;
    wire         step_consumed;
    wire         step_hit;
    wire [9:0]   step_node;
    wire         step_final;
    wire         step_end;

    wire         stage_full;
    wire         stage_busy;
    wire         stage_take;
    wire [3:0]   stage_slot;
    wire [8:0]   stage_flow;
    wire [15:0]  stage_segment;
    wire         stage_eof;
    wire [5:0]   stage_last_position;
    wire [10:0]  stage_pointer;

    generate
        for (index = 0; index < 4; index = index + 1) begin : contexts
            pme_lane_context u_context (
                .clk                (clk),
                .reset              (reset),
                .load               (load[index]),
                .load_pointer       (stage_pointer),
                .load_flow          (stage_flow),
                .load_segment       (stage_segment),
                .load_slot          (stage_slot),
                .load_eof           (stage_eof),
                .load_last_position (stage_last_position),
                .activate           (activate[index]),
                .current_write      (current_write[index]),
                .next_write         (next_write[index]),
                .read_data          (segment_read_data),
                .step               (step[index]),
                .step_consumed      (step_consumed),
                .step_hit           (step_hit),
                .step_node          (step_node),
                .step_final         (step_final),
                .step_end           (step_end),
                .busy               (context_busy[index]),
                .active             (context_active[index]),
                .node               (context_node[10 * index +: 10]),
                .transition         (context_transition[index]),
                .final_fetch        (context_final[index]),
                .at_last            (context_at_last[index]),
                .eof                (context_eof[index]),
                .flow               (context_flow[9 * index +: 9]),
                .segment            (context_segment[16 * index +: 16]),
                .position           (context_position[7 * index +: 7]),
                .current_byte       (context_byte[8 * index +: 8]),
                .refill_request     (refill_request[index]),
                .refill_row         (refill_row[6 * index +: 6]),
                .refill_last        (refill_last[index]),
                .refill_grant       (refill_grant[index])
            );
        end
    endgenerate

    // Fetch pipeline
    wire         save_valid;
    wire [8:0]   save_flow;
    wire [10:0]  save_pointer;
    wire         match_full;
    wire         match_push;
    wire [40:0]  match_data;
    wire [4:0]   count_increment;
    wire         end_busy;

    pme_lane_fetch u_fetch (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .context_active     (context_active),
        .context_node       (context_node),
        .context_transition (context_transition),
        .context_final      (context_final),
        .context_at_last    (context_at_last),
        .context_eof        (context_eof),
        .context_byte       (context_byte),
        .context_flow       (context_flow),
        .context_segment    (context_segment),
        .context_position   (context_position),
        .load_write         (current_write),
        .load_byte          (segment_read_data[7:0]),
        .node_write         (node_write_q),
        .node_index         (bus_offset_q[9:0]),
        .node_data          (bus_data_q),
        .class_write        (class_write_q),
        .class_group        (bus_offset_q[5:0]),
        .class_data         (bus_data_q[23:0]),
        .step               (step),
        .step_consumed      (step_consumed),
        .step_hit           (step_hit),
        .step_node          (step_node),
        .step_final         (step_final),
        .step_end           (step_end),
        .save_valid         (save_valid),
        .save_flow          (save_flow),
        .save_pointer       (save_pointer),
        .match_full         (match_full),
        .match_push         (match_push),
        .match_data         (match_data),
        .count_byte         (count_increment[0]),
        .count_segment      (count_increment[1]),
        .count_match        (count_increment[2]),
        .count_hop          (count_increment[3]),
        .count_stall        (count_increment[4]),
        .end_busy           (end_busy)
    );

    // Segment slots, scheduler and segment buffer
    wire         segment_write;
    wire [5:0]   segment_write_row;
    wire         pick_enable;
    wire         pick_valid;
    wire         pick_accept;
    wire [3:0]   pick_slot;
    wire [8:0]   pick_flow;
    wire [15:0]  pick_segment;
    wire         pick_eof;
    wire [5:0]   pick_last_position;
    wire         free_valid;
    wire [3:0]   free_slot;
    wire         segment_read;
    wire [5:0]   segment_read_row;

    pme_lane_scheduler u_scheduler (
        .clk                (clk),
        .reset              (reset),
        .beat_valid         (beat_valid_q),
        .beat_flow          (bus_slot_q),
        .beat_offset        (bus_offset_q),
        .beat_last          (bus_last_q),
        .beat_eof           (bus_eof_q),
        .beat_bytes         (bus_bytes_q),
        .write_enable       (segment_write),
        .write_row          (segment_write_row),
        .context_busy       (context_busy),
        .context_flow       (context_flow),
        .save_valid         (save_valid),
        .save_flow          (save_flow),
        .stage_busy         (stage_busy),
        .stage_flow         (stage_flow),
        .pick_enable        (pick_enable),
        .pick_valid         (pick_valid),
        .pick_accept        (pick_accept),
        .pick_slot          (pick_slot),
        .pick_flow          (pick_flow),
        .pick_segment       (pick_segment),
        .pick_eof           (pick_eof),
        .pick_last_position (pick_last_position),
        .free_valid         (free_valid),
        .free_slot          (free_slot),
        .credit             (credit)
    );

    pme_lane_segment_buffer u_segment_buffer (
        .clk        (clk),
        .write      (segment_write),
        .write_row  (segment_write_row),
        .write_data (bus_data_q),
        .read       (segment_read),
        .read_row   (segment_read_row),
        .read_data  (segment_read_data)
    );

    pme_lane_beat_reader u_beat_reader (
        .clk             (clk),
        .reset           (reset),
        .stage_full      (stage_full),
        .stage_slot      (stage_slot),
        .stage_last_beat (stage_last_position[5:4]),
        .stage_take      (stage_take),
        .context_busy    (context_busy),
        .context_step    (step),
        .step_end        (step_end),
        .load            (load),
        .activate        (activate),
        .refill_request  (refill_request),
        .refill_row      (refill_row),
        .refill_last     (refill_last),
        .refill_grant    (refill_grant),
        .read_enable     (segment_read),
        .read_row        (segment_read_row),
        .current_write   (current_write),
        .next_write      (next_write),
        .free_valid      (free_valid),
        .free_slot       (free_slot)
    );

    // Flow memory
    wire         sweeping;

    pme_lane_flow_state u_flow_state (
        .clk                 (clk),
        .reset               (reset),
        .enable              (enable_q),
        .save_valid          (save_valid),
        .save_flow           (save_flow),
        .save_pointer        (save_pointer),
        .pick_enable         (pick_enable),
        .pick_valid          (pick_valid),
        .pick_accept         (pick_accept),
        .pick_slot           (pick_slot),
        .pick_flow           (pick_flow),
        .pick_segment        (pick_segment),
        .pick_eof            (pick_eof),
        .pick_last_position  (pick_last_position),
        .stage_busy          (stage_busy),
        .stage_full          (stage_full),
        .stage_take          (stage_take),
        .stage_slot          (stage_slot),
        .stage_flow          (stage_flow),
        .stage_segment       (stage_segment),
        .stage_eof           (stage_eof),
        .stage_last_position (stage_last_position),
        .stage_pointer       (stage_pointer),
        .sweeping            (sweeping),
        .ready               (ready)
    );

    // Match FIFO
    wire [40:0]  match_head;

    pme_lane_match_fifo u_match_fifo (
        .clk        (clk),
        .reset      (reset),
        .push       (match_push),
        .push_data  (match_data),
        .full       (match_full),
        .head_valid (evt_valid),
        .head_ready (evt_ready),
        .head_data  (match_head)
    );

    assign evt_slot = match_head[40:32];
    assign evt_offset = match_head[31:10];
    assign evt_node = match_head[9:0];

    // Counters
    pme_lane_counters u_counters (
        .clk        (clk),
        .reset      (reset),
        .increment  (count_increment),
        .read       (counter_read_q),
        .read_index (bus_offset_q[2:0]),
        .read_valid (rd_valid),
        .read_data  (rd_data)
    );

    // Idle, which also waits for every raised event to leave the lane
    always @(posedge clk) begin
        if (reset)
            idle_q <= 1'b0;
        else
            idle_q <= ~enable_q & ~(|context_busy) & ~stage_busy & ~pick_valid & ~save_valid & ~sweeping
                      & ~end_busy & ~evt_valid;
    end

    assign idle = idle_q;

    // Scan chains are stitched on the netlist.
    assign scan_out = 2'b00;

endmodule

// Flow memory: saved node pointers of 512 flows, the restore stage and the sweep
//
// A row holds the pointers of four flows, each {5'b0, transition, node}. A
// picked segment reads its flow's row into the stage, where it waits for a
// free context; a context that ends a segment writes the pointer back under
// the row's write mask. After reset and on every rising edge of enable, the
// sweep writes the root into all 128 rows before any segment is picked.
module pme_lane_flow_state (
    input  wire        clk,
    input  wire        reset,
    input  wire        enable,

    input  wire        save_valid,
    input  wire [8:0]  save_flow,
    input  wire [10:0] save_pointer,

    output wire        pick_enable,
    input  wire        pick_valid,
    output wire        pick_accept,
    input  wire [3:0]  pick_slot,
    input  wire [8:0]  pick_flow,
    input  wire [15:0] pick_segment,
    input  wire        pick_eof,
    input  wire [5:0]  pick_last_position,

    output wire        stage_busy,
    output reg         stage_full,
    input  wire        stage_take,
    output reg  [3:0]  stage_slot,
    output reg  [8:0]  stage_flow,
    output reg  [15:0] stage_segment,
    output reg         stage_eof,
    output reg  [5:0]  stage_last_position,
    output reg  [10:0] stage_pointer,

    output reg         sweeping,
    output reg         ready
);

    reg          enable_previous;
    reg          stage_reading;
    reg  [1:0]   stage_entry;
    reg  [6:0]   sweep_row;
    reg  [63:0]  write_mask;

    wire         enable_rise;
    wire         sweep_write;
    wire         write;
    wire [6:0]   write_row;
    wire [63:0]  write_data;
    wire [6:0]   read_row;
    wire         conflict;

    // The upper five bits of each pointer are written as zero and never used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0]  read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign enable_rise = enable & ~enable_previous;

    // Write port: a save goes first and holds the sweep for that cycle
    assign sweep_write = sweeping & ~save_valid;
    assign write = save_valid | sweeping;
    assign write_row = save_valid ? save_flow[8:2] : sweep_row;
    assign write_data = save_valid ? {4{5'd0, save_pointer}} : 64'd0;

    always @* begin
        if (!save_valid)
            write_mask = {64{1'b1}};
        else begin
            case (save_flow[1:0])
                2'd0:    write_mask = 64'h0000_0000_0000_FFFF;
                2'd1:    write_mask = 64'h0000_0000_FFFF_0000;
                2'd2:    write_mask = 64'h0000_FFFF_0000_0000;
                default: write_mask = 64'hFFFF_0000_0000_0000;
            endcase
        end
    end

    // Restore read; a row being written this cycle is read one cycle later
    assign read_row = pick_flow[8:2];
    assign conflict = write & (write_row == read_row);
    assign pick_accept = pick_valid & ~stage_busy & ~conflict;

    pme_flow_ram u_flow_ram (
        .clk        (clk),
        .read       (pick_accept),
        .read_row   (read_row),
        .read_data  (read_data),
        .write      (write),
        .write_row  (write_row),
        .write_data (write_data),
        .write_mask (write_mask)
    );

    // Picks wait for the sweep and for the stage to empty
    assign stage_busy = stage_reading | stage_full;
    assign pick_enable = enable & enable_previous & ~sweeping & ~stage_reading & (~stage_full | stage_take);

    // Stage
    always @(posedge clk) begin
        if (reset) begin
            stage_reading <= 1'b0;
            stage_full <= 1'b0;
        end else begin
            stage_reading <= pick_accept;
            if (stage_reading)
                stage_full <= 1'b1;
            else if (stage_take)
                stage_full <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (pick_accept) begin
            stage_slot <= pick_slot;
            stage_flow <= pick_flow;
            stage_segment <= pick_segment;
            stage_eof <= pick_eof;
            stage_last_position <= pick_last_position;
            stage_entry <= pick_flow[1:0];
        end

        if (stage_reading) begin
            case (stage_entry)
                2'd0:    stage_pointer <= read_data[10:0];
                2'd1:    stage_pointer <= read_data[26:16];
                2'd2:    stage_pointer <= read_data[42:32];
                default: stage_pointer <= read_data[58:48];
            endcase
        end
    end

    // Sweep
    always @(posedge clk) begin
        if (reset) begin
            enable_previous <= 1'b0;
            sweeping <= 1'b1;
            sweep_row <= 7'd0;
            ready <= 1'b0;
        end else begin
            enable_previous <= enable;
            if (enable_rise) begin
                sweeping <= 1'b1;
                sweep_row <= 7'd0;
            end else if (sweep_write) begin
                sweep_row <= sweep_row + 7'd1;
                if (sweep_row == 7'd127) begin
                    sweeping <= 1'b0;
                    ready <= 1'b1;
                end
            end
        end
    end

endmodule

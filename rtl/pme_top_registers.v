// Core side of the register crossing
//
// A request from the APB side is taken once the synchronised request has
// been seen low since the last one (or since reset), so a request left high
// across a core reset is never applied twice. The operation runs in the
// core domain, its read data and error are held, and then the acknowledge is
// raised. If the request falls before the operation ends, the APB side has
// been reset and has given up on it: we finish the operation but raise no
// acknowledge, because a late one could be taken for the next transfer.
// The address is decoded in a cycle of its own, so that the read-back mux
// starts from registered selects.
module pme_top_registers #(
    parameter LANES = 8
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         apb_reset_n,

    input  wire         request,
    input  wire [9:0]   request_address,
    input  wire         request_write,
    input  wire [31:0]  request_wdata,
    output reg          acknowledge,
    output reg  [31:0]  response_rdata,
    output reg          response_error,

    input  wire         lanes_idle,
    input  wire         lanes_sweep,
    input  wire         dropped_beat,
    input  wire         dropped_segment,

    input  wire         readback_valid,
    input  wire [31:0]  readback_data,

    output reg          enable,
    output reg          bus_request_valid,
    output reg  [1:0]   bus_request_kind,
    output reg  [2:0]   bus_request_lane,
    output reg  [9:0]   bus_request_offset,
    output reg  [127:0] bus_request_data
);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_EXECUTE = 3'd1;
    localparam [2:0] STATE_READ = 3'd2;
    localparam [2:0] STATE_FINISH = 3'd3;
    localparam [2:0] STATE_ACK = 3'd4;
    localparam [2:0] STATE_DECODE = 3'd5;

    localparam [1:0] KIND_NODE = 2'd1;
    localparam [1:0] KIND_CLASS = 2'd2;
    localparam [1:0] KIND_COUNTER = 2'd3;

    localparam [3:0] LANE_LIMIT = LANES[3:0];

    reg  [2:0]  state;
    reg         armed;
    reg  [9:0]  address;
    reg         write;
    reg  [31:0] wdata;
    reg  [31:0] node_word [0:3];
    reg  [3:0]  word_valid;
    reg  [31:0] dropped_beats;
    wire [31:0] dropped_segments_read;

    wire take;
    wire idle;
    wire commit_ready;
    reg  is_ctrl;
    reg  is_status;
    reg  is_word;
    reg  is_commit;
    reg  is_class;
    reg  is_dropped_beats;
    reg  is_counter;

    assign take = (state == STATE_IDLE) & request & armed;

    // decode, registered
    always @(posedge clk) begin
        is_ctrl <= address == 10'h001;
        is_status <= address == 10'h002;
        is_word <= address[9:2] == 8'h01;
        is_commit <= address == 10'h008;
        is_class <= address == 10'h009;
        is_dropped_beats <= address == 10'h010;
        is_counter <= (address[9:6] == 4'h1) & ({1'b0, address[5:3]} < LANE_LIMIT) & (address[2:0] < 3'd5);
    end

    // automaton writes need the core's enable at 0 and every lane idle
    assign idle = ~enable & lanes_idle;
    assign commit_ready = idle & (&word_valid);

    // request seen low
    always @(posedge clk) begin
        if (!reset_n)
            armed <= 1'b0;
        else if (!request)
            armed <= 1'b1;
        else if (take)
            armed <= 1'b0;
    end

    always @(posedge clk) begin
        if (take) begin
            address <= request_address;
            write <= request_write;
            wdata <= request_wdata;
        end
    end

    // sequence
    always @(posedge clk) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
            acknowledge <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (take)
                        state <= STATE_DECODE;
                end
                STATE_DECODE: begin
                    state <= STATE_EXECUTE;
                end
                STATE_EXECUTE: begin
                    if (!write & is_counter)
                        state <= STATE_READ;
                    else
                        state <= STATE_FINISH;
                end
                STATE_READ: begin
                    if (readback_valid)
                        state <= STATE_FINISH;
                end
                STATE_FINISH: begin
                    if (armed) begin
                        state <= STATE_IDLE;
                    end else begin
                        state <= STATE_ACK;
                        acknowledge <= 1'b1;
                    end
                end
                STATE_ACK: begin
                    if (!request) begin
                        state <= STATE_IDLE;
                        acknowledge <= 1'b0;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // response: loaded before the acknowledge rises and held until the next
    // transfer's execute step. A core reset leaves it as it is, because the
    // APB side, which sees that reset only through its own synchroniser, may
    // still take it on an acknowledge already on its way.
    always @(posedge clk) begin
        if (state == STATE_EXECUTE) begin
            response_error <= write & ((is_commit & ~commit_ready) | (is_class & ~idle));
            if (write)
                response_rdata <= 32'd0;
            else if (is_ctrl)
                response_rdata <= {31'd0, enable};
            else if (is_status)
                response_rdata <= {30'd0, lanes_sweep, idle};
            else if (is_dropped_beats)
                response_rdata <= dropped_beats;
            else
                response_rdata <= dropped_segments_read;
        end else if ((state == STATE_READ) & readback_valid) begin
            response_rdata <= readback_data;
        end
    end

    // CTRL
    always @(posedge clk) begin
        if (!reset_n)
            enable <= 1'b0;
        else if ((state == STATE_EXECUTE) & write & is_ctrl)
            enable <= wdata[0];
    end

    // node word staging
    always @(posedge clk) begin
        if ((state == STATE_EXECUTE) & write & is_word)
            node_word[address[1:0]] <= wdata;
    end

    always @(posedge clk) begin
        if (!reset_n | !apb_reset_n)
            word_valid <= 4'd0;
        else if ((state == STATE_EXECUTE) & write & is_commit)
            word_valid <= 4'd0;
        else if ((state == STATE_EXECUTE) & write & is_word)
            word_valid[address[1:0]] <= 1'b1;
    end

    // bus requests
    always @(posedge clk) begin
        if (!reset_n) begin
            bus_request_valid <= 1'b0;
        end else if (state == STATE_EXECUTE) begin
            bus_request_valid <= (write & is_commit & commit_ready) | (write & is_class & idle) | (!write & is_counter);
        end else begin
            bus_request_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (state == STATE_EXECUTE) begin
            if (is_commit) begin
                bus_request_kind <= KIND_NODE;
                bus_request_offset <= wdata[9:0];
                bus_request_data <= {node_word[3], node_word[2], node_word[1], node_word[0]};
            end else if (is_class) begin
                bus_request_kind <= KIND_CLASS;
                bus_request_offset <= {4'd0, wdata[29:24]};
                bus_request_data <= {104'd0, wdata[23:0]};
            end else begin
                bus_request_kind <= KIND_COUNTER;
                bus_request_offset <= {7'd0, address[2:0]};
            end
            bus_request_lane <= address[5:3];
        end
    end

    // dropped counts
    always @(posedge clk) begin
        if (!reset_n)
            dropped_beats <= 32'd0;
        else if (dropped_beat)
            dropped_beats <= dropped_beats + 32'd1;
    end

    // With eight lanes no segment is ever dropped, so DROPPED_SEGMENTS has no
    // counter and reads 0. The read value is 0 at any other address, which
    // lets it stand last in the response mux.
    generate
        if (LANES == 8) begin : g_all_supported
            wire unused_dropped_segment;

            assign unused_dropped_segment = dropped_segment;
            assign dropped_segments_read = 32'd0;
        end else begin : g_some_unsupported
            reg        is_dropped_segments;
            reg [31:0] dropped_segments;

            always @(posedge clk) begin
                is_dropped_segments <= address == 10'h011;
            end

            always @(posedge clk) begin
                if (!reset_n)
                    dropped_segments <= 32'd0;
                else if (dropped_segment)
                    dropped_segments <= dropped_segments + 32'd1;
            end

            assign dropped_segments_read = is_dropped_segments ? dropped_segments : 32'd0;
        end
    endgenerate

endmodule

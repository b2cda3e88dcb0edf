// Dunnage-PME top: segment ingress and steering at the north centre, the
// broadcast bus along the north band to the lanes, and the event merge tree
// and counter read-back along the south band. The APB registers sit at the
// west end in the pclk domain and reach the core through one request and
// acknowledge crossing.
module pme_top #(
    parameter LANES = 8,
    parameter SCAN_CHAINS = 2 * LANES + 2
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   pclk,
    input  wire                   presetn,

    input  wire                   seg_valid,
    output wire                   seg_ready,
    input  wire [127:0]           seg_data,
    input  wire [11:0]            seg_flow,
    input  wire [17:0]            seg_offset,
    input  wire                   seg_last,
    input  wire                   seg_eof,
    input  wire [3:0]             seg_bytes,

    output wire                   evt_valid,
    input  wire                   evt_ready,
    output wire [11:0]            evt_flow,
    output wire [21:0]            evt_offset,
    output wire [9:0]             evt_node,

    input  wire [11:0]            apb_paddr,
    input  wire                   apb_psel,
    input  wire                   apb_penable,
    input  wire                   apb_pwrite,
    input  wire [31:0]            apb_pwdata,
    output wire [31:0]            apb_prdata,
    output wire                   apb_pready,
    output wire                   apb_pslverr,

    input  wire                   scan_en,
    input  wire                   scan_mode,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out
);

    localparam OUTER_LANES = (LANES == 8) ? 2 : 1;
    localparam EAST_FIRST = LANES - OUTER_LANES;
    localparam PAIRS = LANES / 2;
    localparam BUS_WIDTH = 166;
    localparam EVENT_WIDTH = 44;
    localparam REQUEST_WIDTH = 145;
    localparam STATUS_WIDTH = (LANES == 8) ? 3 : 4;

    // resets
    //
    // Every copy lasts at least ten cycles of its clock (pme_reset_sync). The
    // lanes see the core reset three cycles after the top does, and the top's
    // logic that takes lane outputs must stay in reset until every lane has
    // entered it.
    wire core_reset_n;
    wire apb_reset_n;
    wire core_reset_pclk_n;
    wire apb_reset_clk_n;

    pme_reset_sync u_core_reset (
        .clk          (clk),
        .reset_n      (rst_n),
        .scan_mode    (scan_mode),
        .sync_reset_n (core_reset_n)
    );

    pme_reset_sync u_apb_reset (
        .clk          (pclk),
        .reset_n      (presetn),
        .scan_mode    (scan_mode),
        .sync_reset_n (apb_reset_n)
    );

    pme_reset_sync u_core_reset_pclk (
        .clk          (pclk),
        .reset_n      (rst_n),
        .scan_mode    (scan_mode),
        .sync_reset_n (core_reset_pclk_n)
    );

    pme_reset_sync u_apb_reset_clk (
        .clk          (clk),
        .reset_n      (presetn),
        .scan_mode    (scan_mode),
        .sync_reset_n (apb_reset_clk_n)
    );

    // Port copies of the core reset synchroniser. seg_ready and evt_valid
    // sit at opposite ends of the strip and fall on the edge that resets the
    // logic behind them, so each is gated by a synchroniser of its own beside
    // it rather than by the core reset tree. A copy may assert or release a
    // cycle apart from the core one. That is harmless, because the gate acts
    // on both sides of the port's handshake and both ports stay idle until
    // the lanes' sweep ends. keep_hierarchy stops synthesis from merging the
    // copies into one.
    wire seg_port_reset_n;
    wire evt_port_reset_n;

    (* keep_hierarchy *)
    pme_reset_sync u_seg_port_reset (
        .clk          (clk),
        .reset_n      (rst_n),
        .scan_mode    (scan_mode),
        .sync_reset_n (seg_port_reset_n)
    );

    (* keep_hierarchy *)
    pme_reset_sync u_evt_port_reset (
        .clk          (clk),
        .reset_n      (rst_n),
        .scan_mode    (scan_mode),
        .sync_reset_n (evt_port_reset_n)
    );

    // segment ingress
    wire         lanes_ready;
    wire         head_valid;
    wire [127:0] head_data;
    wire [2:0]   head_lane;
    wire [8:0]   head_slot;
    wire         head_supported;
    wire [17:0]  head_offset;
    wire         head_last;
    wire         head_eof;
    wire [3:0]   head_bytes;
    wire         head_pop;

    pme_top_ingress #(
        .LANES (LANES)
    ) u_ingress (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .seg_valid      (seg_valid),
        .seg_data       (seg_data),
        .seg_flow       (seg_flow),
        .seg_offset     (seg_offset),
        .seg_last       (seg_last),
        .seg_eof        (seg_eof),
        .seg_bytes      (seg_bytes),
        .port_reset_n   (seg_port_reset_n),
        .ready          (seg_ready),
        .lanes_ready    (lanes_ready),
        .head_valid     (head_valid),
        .head_data      (head_data),
        .head_lane      (head_lane),
        .head_slot      (head_slot),
        .head_supported (head_supported),
        .head_offset    (head_offset),
        .head_last      (head_last),
        .head_eof       (head_eof),
        .head_bytes     (head_bytes),
        .head_pop       (head_pop)
    );

    // core-side requests, registered on the way to the steering stage
    wire                     core_enable;
    wire                     core_request_valid;
    wire [1:0]               core_request_kind;
    wire [2:0]               core_request_lane;
    wire [9:0]               core_request_offset;
    wire [127:0]             core_request_data;
    wire [REQUEST_WIDTH-1:0] request_staged;
    wire                     steer_enable;
    wire                     steer_request_valid;
    wire [1:0]               steer_request_kind;
    wire [2:0]               steer_request_lane;
    wire [9:0]               steer_request_offset;
    wire [127:0]             steer_request_data;

    pme_top_pipe #(
        .WIDTH       (REQUEST_WIDTH),
        .RESET_WIDTH (2)
    ) u_request_stage (
        .clk     (clk),
        .reset_n (core_reset_n),
        .d       ({core_request_data, core_request_offset, core_request_lane, core_request_kind, core_request_valid, core_enable}),
        .q       (request_staged)
    );

    assign steer_enable = request_staged[0];
    assign steer_request_valid = request_staged[1];
    assign steer_request_kind = request_staged[3:2];
    assign steer_request_lane = request_staged[6:4];
    assign steer_request_offset = request_staged[16:7];
    assign steer_request_data = request_staged[144:17];

    // steering
    wire                 next_bus_valid;
    wire [1:0]           next_bus_kind;
    wire [2:0]           next_bus_lane;
    wire [8:0]           next_bus_slot;
    wire [17:0]          next_bus_offset;
    wire                 next_bus_last;
    wire                 next_bus_eof;
    wire [3:0]           next_bus_bytes;
    wire [127:0]         next_bus_data;
    wire [LANES-1:0]     centre_credit;
    wire [LANES-1:0]     centre_ready;
    wire [LANES-1:0]     centre_idle;
    wire                 steer_idle;
    wire                 steer_sweep;
    wire                 steer_dropped_beat;
    wire                 steer_dropped_segment;

    pme_top_steer #(
        .LANES (LANES)
    ) u_steer (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .head_valid      (head_valid),
        .head_data       (head_data),
        .head_lane       (head_lane),
        .head_slot       (head_slot),
        .head_supported  (head_supported),
        .head_offset     (head_offset),
        .head_last       (head_last),
        .head_eof        (head_eof),
        .head_bytes      (head_bytes),
        .head_pop        (head_pop),
        .lanes_ready     (lanes_ready),
        .request_valid   (steer_request_valid),
        .request_kind    (steer_request_kind),
        .request_lane    (steer_request_lane),
        .request_offset  (steer_request_offset),
        .request_data    (steer_request_data),
        .bus_valid       (next_bus_valid),
        .bus_kind        (next_bus_kind),
        .bus_lane        (next_bus_lane),
        .bus_slot        (next_bus_slot),
        .bus_offset      (next_bus_offset),
        .bus_last        (next_bus_last),
        .bus_eof         (next_bus_eof),
        .bus_bytes       (next_bus_bytes),
        .bus_data        (next_bus_data),
        .lane_credit     (centre_credit),
        .lane_ready      (centre_ready),
        .lane_idle       (centre_idle),
        .status_idle     (steer_idle),
        .status_sweep    (steer_sweep),
        .dropped_beat    (steer_dropped_beat),
        .dropped_segment (steer_dropped_segment)
    );

    // broadcast bus: centre stage and one repeater on each side
    wire                 centre_lane_reset_n;
    wire                 centre_enable;
    wire                 centre_bus_valid;
    wire [BUS_WIDTH-1:0] centre_bus;
    wire                 west_lane_reset_n;
    wire                 west_enable;
    wire                 west_bus_valid;
    wire [BUS_WIDTH-1:0] west_bus;
    wire                 east_lane_reset_n;
    wire                 east_enable;
    wire                 east_bus_valid;
    wire [BUS_WIDTH-1:0] east_bus;

    wire [LANES-1:0]       lane_credit;
    wire [LANES-1:0]       lane_ready;
    wire [LANES-1:0]       lane_idle;
    wire [OUTER_LANES-1:0] west_credit;
    wire [OUTER_LANES-1:0] west_ready;
    wire [OUTER_LANES-1:0] west_idle;
    wire [OUTER_LANES-1:0] east_credit;
    wire [OUTER_LANES-1:0] east_ready;
    wire [OUTER_LANES-1:0] east_idle;

    pme_top_bus_stage #(
        .BUS_WIDTH    (BUS_WIDTH),
        .RETURN_LANES (LANES)
    ) u_bus_centre (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .lane_reset_in_n  (core_reset_n),
        .lane_reset_out_n (centre_lane_reset_n),
        .enable_in        (steer_enable),
        .enable_out       (centre_enable),
        .bus_valid_in     (next_bus_valid),
        .bus_in           ({next_bus_kind, next_bus_lane, next_bus_slot, next_bus_offset, next_bus_last, next_bus_eof, next_bus_bytes, next_bus_data}),
        .bus_valid_out    (centre_bus_valid),
        .bus_out          (centre_bus),
        .credit_in        ({east_credit, lane_credit[EAST_FIRST-1:OUTER_LANES], west_credit}),
        .ready_in         ({east_ready, lane_ready[EAST_FIRST-1:OUTER_LANES], west_ready}),
        .idle_in          ({east_idle, lane_idle[EAST_FIRST-1:OUTER_LANES], west_idle}),
        .credit_out       (centre_credit),
        .ready_out        (centre_ready),
        .idle_out         (centre_idle)
    );

    // Both repeaters register the same bus; keep_hierarchy keeps synthesis
    // from merging them, so each band stretch carries its own copy.
    (* keep_hierarchy *)
    pme_top_bus_stage #(
        .BUS_WIDTH    (BUS_WIDTH),
        .RETURN_LANES (OUTER_LANES)
    ) u_bus_west (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .lane_reset_in_n  (centre_lane_reset_n),
        .lane_reset_out_n (west_lane_reset_n),
        .enable_in        (centre_enable),
        .enable_out       (west_enable),
        .bus_valid_in     (centre_bus_valid),
        .bus_in           (centre_bus),
        .bus_valid_out    (west_bus_valid),
        .bus_out          (west_bus),
        .credit_in        (lane_credit[OUTER_LANES-1:0]),
        .ready_in         (lane_ready[OUTER_LANES-1:0]),
        .idle_in          (lane_idle[OUTER_LANES-1:0]),
        .credit_out       (west_credit),
        .ready_out        (west_ready),
        .idle_out         (west_idle)
    );

    (* keep_hierarchy *)
    pme_top_bus_stage #(
        .BUS_WIDTH    (BUS_WIDTH),
        .RETURN_LANES (OUTER_LANES)
    ) u_bus_east (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .lane_reset_in_n  (centre_lane_reset_n),
        .lane_reset_out_n (east_lane_reset_n),
        .enable_in        (centre_enable),
        .enable_out       (east_enable),
        .bus_valid_in     (centre_bus_valid),
        .bus_in           (centre_bus),
        .bus_valid_out    (east_bus_valid),
        .bus_out          (east_bus),
        .credit_in        (lane_credit[LANES-1:EAST_FIRST]),
        .ready_in         (lane_ready[LANES-1:EAST_FIRST]),
        .idle_in          (lane_idle[LANES-1:EAST_FIRST]),
        .credit_out       (east_credit),
        .ready_out        (east_ready),
        .idle_out         (east_idle)
    );

    // Event widths in the merge tree
    //
    // With eight lanes the low three bits of an event's flow are its lane, and
    // the tree forms them itself: every node adds the input that it took as a
    // new top bit. A lane's events then enter the tree without their lane, and
    // no tree register holds a bit that is constant where it sits.
    localparam TREE_SOURCE = (LANES == 8) ? 1 : 0;
    localparam LANE_EVENT_WIDTH = EVENT_WIDTH - 3 * TREE_SOURCE;
    localparam LEAF_WIDTH = LANE_EVENT_WIDTH + TREE_SOURCE;
    localparam SIDE_WIDTH = LEAF_WIDTH + TREE_SOURCE;

    // lanes
    wire [LANES-1:0]                  lane_evt_valid;
    wire [LANES-1:0]                  lane_evt_ready;
    wire [LANES*LANE_EVENT_WIDTH-1:0] lane_event;
    wire [LANES-1:0]                  lane_rd_valid;
    wire [LANES*32-1:0]               lane_rd_data;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam [2:0] INDEX = lane;
            localparam [11:0] FLOW_INDEX = lane;
            localparam [11:0] LANE_COUNT = LANES[11:0];

            wire                 lane_reset_n;
            wire                 enable;
            wire                 bus_valid;
            wire [BUS_WIDTH-1:0] bus;
            wire [8:0]           event_slot;
            wire [21:0]          event_offset;
            wire [9:0]           event_node;

            if (lane < OUTER_LANES) begin : g_west
                assign lane_reset_n = west_lane_reset_n;
                assign enable = west_enable;
                assign bus_valid = west_bus_valid;
                assign bus = west_bus;
            end else if (lane >= EAST_FIRST) begin : g_east
                assign lane_reset_n = east_lane_reset_n;
                assign enable = east_enable;
                assign bus_valid = east_bus_valid;
                assign bus = east_bus;
            end else begin : g_centre
                assign lane_reset_n = centre_lane_reset_n;
                assign enable = centre_enable;
                assign bus_valid = centre_bus_valid;
                assign bus = centre_bus;
            end

            pme_lane u_lane (
                .clk        (clk),
                .rst_n      (lane_reset_n),
                .lane_id    (INDEX),
                .enable     (enable),
                .bus_valid  (bus_valid),
                .bus_kind   (bus[165:164]),
                .bus_lane   (bus[163:161]),
                .bus_slot   (bus[160:152]),
                .bus_offset (bus[151:134]),
                .bus_last   (bus[133]),
                .bus_eof    (bus[132]),
                .bus_bytes  (bus[131:128]),
                .bus_data   (bus[127:0]),
                .credit     (lane_credit[lane]),
                .ready      (lane_ready[lane]),
                .idle       (lane_idle[lane]),
                .evt_valid  (lane_evt_valid[lane]),
                .evt_ready  (lane_evt_ready[lane]),
                .evt_slot   (event_slot),
                .evt_offset (event_offset),
                .evt_node   (event_node),
                .rd_valid   (lane_rd_valid[lane]),
                .rd_data    (lane_rd_data[32*lane+31:32*lane]),
                .scan_en    (scan_en),
                .scan_in    (scan_in[2*lane+1:2*lane]),
                .scan_out   (scan_out[2*lane+1:2*lane])
            );

            // event into the tree
            if (LANES == 8) begin : g_flow_slices
                assign lane_event[LANE_EVENT_WIDTH*lane+LANE_EVENT_WIDTH-1:LANE_EVENT_WIDTH*lane] = {event_slot, event_offset, event_node};
            end else begin : g_flow_multiply
                wire [11:0] event_flow;

                assign event_flow = {3'd0, event_slot} * LANE_COUNT + FLOW_INDEX;
                assign lane_event[LANE_EVENT_WIDTH*lane+LANE_EVENT_WIDTH-1:LANE_EVENT_WIDTH*lane] = {event_flow, event_offset, event_node};
            end
        end
    endgenerate

    // The top's own chains are stitched by the flow, so their outputs are
    // tied off here and their inputs left for it.
    wire unused_top_scan_in;

    assign unused_top_scan_in = |scan_in[SCAN_CHAINS-1:2*LANES];
    assign scan_out[SCAN_CHAINS-1:2*LANES] = {(SCAN_CHAINS-2*LANES){1'b0}};

    // merge tree leaves, one per lane pair
    wire [PAIRS-1:0]            leaf_valid;
    wire [PAIRS-1:0]            leaf_ready;
    wire [PAIRS*LEAF_WIDTH-1:0] leaf_event;

    genvar pair;
    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_leaf
            pme_top_merge_node #(
                .WIDTH      (LANE_EVENT_WIDTH),
                .SOURCE_BIT (TREE_SOURCE)
            ) u_merge_leaf (
                .clk       (clk),
                .reset_n   (core_reset_n),
                .a_valid   (lane_evt_valid[2*pair]),
                .a_data    (lane_event[LANE_EVENT_WIDTH*(2*pair)+LANE_EVENT_WIDTH-1:LANE_EVENT_WIDTH*(2*pair)]),
                .a_ready   (lane_evt_ready[2*pair]),
                .b_valid   (lane_evt_valid[2*pair+1]),
                .b_data    (lane_event[LANE_EVENT_WIDTH*(2*pair+1)+LANE_EVENT_WIDTH-1:LANE_EVENT_WIDTH*(2*pair+1)]),
                .b_ready   (lane_evt_ready[2*pair+1]),
                .out_valid (leaf_valid[pair]),
                .out_data  (leaf_event[LEAF_WIDTH*pair+LEAF_WIDTH-1:LEAF_WIDTH*pair]),
                .out_ready (leaf_ready[pair])
            );
        end
    endgenerate

    // west and east nodes, root at the south centre
    wire                   merge_west_valid;
    wire                   merge_west_ready;
    wire [SIDE_WIDTH-1:0]  merge_west_event;
    wire                   merge_east_valid;
    wire                   merge_east_ready;
    wire [SIDE_WIDTH-1:0]  merge_east_event;
    wire                   root_valid;
    wire                   root_ready;
    wire [EVENT_WIDTH-1:0] root_tree_event;
    wire [EVENT_WIDTH-1:0] root_event;

    pme_top_merge_node #(
        .WIDTH      (LEAF_WIDTH),
        .SOURCE_BIT (TREE_SOURCE)
    ) u_merge_west (
        .clk       (clk),
        .reset_n   (core_reset_n),
        .a_valid   (leaf_valid[0]),
        .a_data    (leaf_event[LEAF_WIDTH-1:0]),
        .a_ready   (leaf_ready[0]),
        .b_valid   (leaf_valid[1]),
        .b_data    (leaf_event[2*LEAF_WIDTH-1:LEAF_WIDTH]),
        .b_ready   (leaf_ready[1]),
        .out_valid (merge_west_valid),
        .out_data  (merge_west_event),
        .out_ready (merge_west_ready)
    );

    generate
        if (PAIRS == 4) begin : g_merge_east
            pme_top_merge_node #(
                .WIDTH      (LEAF_WIDTH),
                .SOURCE_BIT (TREE_SOURCE)
            ) u_merge_east (
                .clk       (clk),
                .reset_n   (core_reset_n),
                .a_valid   (leaf_valid[2]),
                .a_data    (leaf_event[3*LEAF_WIDTH-1:2*LEAF_WIDTH]),
                .a_ready   (leaf_ready[2]),
                .b_valid   (leaf_valid[3]),
                .b_data    (leaf_event[4*LEAF_WIDTH-1:3*LEAF_WIDTH]),
                .b_ready   (leaf_ready[3]),
                .out_valid (merge_east_valid),
                .out_data  (merge_east_event),
                .out_ready (merge_east_ready)
            );
        end else begin : g_merge_east_leaf
            // With six lanes the east leaf feeds the root itself.
            assign merge_east_valid = leaf_valid[2];
            assign merge_east_event = leaf_event[3*LEAF_WIDTH-1:2*LEAF_WIDTH];
            assign leaf_ready[2] = merge_east_ready;
        end
    endgenerate

    pme_top_merge_node #(
        .WIDTH      (SIDE_WIDTH),
        .SOURCE_BIT (TREE_SOURCE)
    ) u_merge_root (
        .clk       (clk),
        .reset_n   (core_reset_n),
        .a_valid   (merge_west_valid),
        .a_data    (merge_west_event),
        .a_ready   (merge_west_ready),
        .b_valid   (merge_east_valid),
        .b_data    (merge_east_event),
        .b_ready   (merge_east_ready),
        .out_valid (root_valid),
        .out_data  (root_tree_event),
        .out_ready (root_ready)
    );

    // With eight lanes the root's three top bits are the lane, and they move
    // back under the slot to form the flow ID.
    generate
        if (TREE_SOURCE == 1) begin : g_root_lane
            assign root_event = {root_tree_event[40:32], root_tree_event[43:41], root_tree_event[31:0]};
        end else begin : g_root_flow
            assign root_event = root_tree_event;
        end
    endgenerate

    // The east stage is about 500 um away, so the root's pick is registered
    // here and both ends of that wire are flops.
    wire                   root_out_valid;
    wire [EVENT_WIDTH-1:0] root_out_event;
    wire                   root_out_ready;

    pme_top_skid #(
        .WIDTH (EVENT_WIDTH)
    ) u_merge_root_out (
        .clk       (clk),
        .reset_n   (core_reset_n),
        .in_valid  (root_valid),
        .in_data   (root_event),
        .in_ready  (root_ready),
        .out_valid (root_out_valid),
        .out_data  (root_out_event),
        .out_ready (root_out_ready)
    );

    // event port stage at the east end
    wire                   port_valid;
    wire [EVENT_WIDTH-1:0] port_event;

    pme_top_skid #(
        .WIDTH (EVENT_WIDTH)
    ) u_event_east (
        .clk       (clk),
        .reset_n   (core_reset_n),
        .in_valid  (root_out_valid),
        .in_data   (root_out_event),
        .in_ready  (root_out_ready),
        .out_valid (port_valid),
        .out_data  (port_event),
        .out_ready (evt_ready & evt_port_reset_n)
    );

    // Valid falls on the edge that resets the port stage.
    assign evt_valid = port_valid & evt_port_reset_n;
    assign evt_flow = port_event[43:32];
    assign evt_offset = port_event[31:10];
    assign evt_node = port_event[9:0];

    // counter read-back, east to west along the south band
    wire [PAIRS:0]      readback_valid;
    wire [32*PAIRS+31:0] readback_data;

    assign readback_valid[PAIRS] = 1'b0;
    assign readback_data[32*PAIRS+31:32*PAIRS] = 32'd0;

    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_readback
            pme_top_readback_stage u_readback (
                .clk            (clk),
                .reset_n        (core_reset_n),
                .upstream_valid (readback_valid[pair+1]),
                .upstream_data  (readback_data[32*pair+63:32*pair+32]),
                .low_valid      (lane_rd_valid[2*pair]),
                .low_data       (lane_rd_data[64*pair+31:64*pair]),
                .high_valid     (lane_rd_valid[2*pair+1]),
                .high_data      (lane_rd_data[64*pair+63:64*pair+32]),
                .valid          (readback_valid[pair]),
                .data           (readback_data[32*pair+31:32*pair])
            );
        end
    endgenerate

    // register crossing, APB side
    wire        apb_pready_reg;
    wire        cross_request;
    wire [9:0]  cross_address;
    wire        cross_write;
    wire [31:0] cross_wdata;
    wire        cross_acknowledge;
    wire [31:0] cross_rdata;
    wire        cross_error;
    wire        request_sync;
    wire        acknowledge_sync;

    pme_top_apb #(
        .LANES (LANES)
    ) u_apb (
        .pclk            (pclk),
        .reset_n         (apb_reset_n),
        .core_reset_n    (core_reset_pclk_n),
        .paddr           (apb_paddr),
        .psel            (apb_psel),
        .penable         (apb_penable),
        .pwrite          (apb_pwrite),
        .pwdata          (apb_pwdata),
        .prdata          (apb_prdata),
        .pready          (apb_pready_reg),
        .pslverr         (apb_pslverr),
        .request         (cross_request),
        .request_address (cross_address),
        .request_write   (cross_write),
        .request_wdata   (cross_wdata),
        .acknowledge     (acknowledge_sync),
        .response_rdata  (cross_rdata),
        .response_error  (cross_error)
    );

    assign apb_pready = apb_pready_reg & apb_reset_n;

    pme_sync u_request_sync (
        .clk (clk),
        .d   (cross_request),
        .q   (request_sync)
    );

    pme_sync u_acknowledge_sync (
        .clk (pclk),
        .d   (cross_acknowledge),
        .q   (acknowledge_sync)
    );

    // Events in flight
    //
    // STATUS.idle also waits until every raised event has left the block, so
    // that no event of the old automaton leaves after a reload. A lane's idle
    // already covers its own event FIFO and reaches the steering stage at
    // least two edges late, so the path below the lanes is sampled later than
    // the lanes and an event can't pass between the two samples unseen.
    reg events_empty;

    always @(posedge clk) begin
        if (!core_reset_n)
            events_empty <= 1'b0;
        else
            events_empty <= ~(|leaf_valid) & ~merge_west_valid & ~merge_east_valid & ~root_valid
                            & ~root_out_valid & ~port_valid;
    end

    // register crossing, core side
    //
    // With eight lanes the dropped-segment strobe is a constant 0, so the
    // status stage has no bit for it.
    wire [STATUS_WIDTH-1:0] status_next;
    wire [STATUS_WIDTH-1:0] status_staged;
    wire                    dropped_segment_staged;

    generate
        if (LANES == 8) begin : g_status_all_supported
            wire unused_dropped_segment;

            assign unused_dropped_segment = steer_dropped_segment;
            assign status_next = {steer_dropped_beat, steer_sweep, steer_idle & events_empty};
            assign dropped_segment_staged = 1'b0;
        end else begin : g_status_some_unsupported
            assign status_next = {steer_dropped_segment, steer_dropped_beat, steer_sweep, steer_idle & events_empty};
            assign dropped_segment_staged = status_staged[3];
        end
    endgenerate

    pme_top_pipe #(
        .WIDTH       (STATUS_WIDTH),
        .RESET_WIDTH (STATUS_WIDTH)
    ) u_status_stage (
        .clk     (clk),
        .reset_n (core_reset_n),
        .d       (status_next),
        .q       (status_staged)
    );

    pme_top_registers #(
        .LANES (LANES)
    ) u_registers (
        .clk                (clk),
        .reset_n            (core_reset_n),
        .apb_reset_n        (apb_reset_clk_n),
        .request            (request_sync),
        .request_address    (cross_address),
        .request_write      (cross_write),
        .request_wdata      (cross_wdata),
        .acknowledge        (cross_acknowledge),
        .response_rdata     (cross_rdata),
        .response_error     (cross_error),
        .lanes_idle         (status_staged[0]),
        .lanes_sweep        (status_staged[1]),
        .dropped_beat       (status_staged[2]),
        .dropped_segment    (dropped_segment_staged),
        .readback_valid     (readback_valid[0]),
        .readback_data      (readback_data[31:0]),
        .enable             (core_enable),
        .bus_request_valid  (core_request_valid),
        .bus_request_kind   (core_request_kind),
        .bus_request_lane   (core_request_lane),
        .bus_request_offset (core_request_offset),
        .bus_request_data   (core_request_data)
    );

endmodule

// Four-state reset bench: no control output is unknown after each reset, and
// the top's control outputs move only on an edge of their own clock
`timescale 1ns / 1ps

module xreset_tb;

    parameter LANE = 0;
    parameter SETTLE_NS = 1000;

    localparam LANES = 8;
    localparam SCAN_CHAINS = 2 * LANES + 2;

    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b1;
    reg presetn = 1'b1;

    always #0.5 clk = ~clk;
    always #5 pclk = ~pclk;

    integer errors = 0;

    // Outputs are X until a reset has acted, because nothing is initialised.
    // A domain's outputs are judged from its first release onwards.
    reg core_judged = 1'b0;
    reg apb_judged = 1'b0;

    task expect_known(input [8*16-1:0] name, input value);
        if (value !== 1'b0 && value !== 1'b1) begin
            if (errors < 10)
                $display("ERROR %0.1f ns: %0s is %b", $realtime, name, value);
            errors = errors + 1;
        end
    endtask

    task expect_low(input [8*16-1:0] name, input value);
        if (value !== 1'b0) begin
            if (errors < 10)
                $display("ERROR %0.1f ns: %0s is %b during reset, not 0", $realtime, name, value);
            errors = errors + 1;
        end
    endtask

    generate
        if (LANE) begin : bench
            wire        credit;
            wire        ready;
            wire        idle;
            wire        evt_valid;
            wire [8:0]  evt_slot;
            wire [21:0] evt_offset;
            wire [9:0]  evt_node;
            wire        rd_valid;
            wire [31:0] rd_data;
            wire [1:0]  scan_out;
            wire [4:0]  control = {credit, ready, idle, evt_valid, rd_valid};

            pme_lane dut (
                .clk        (clk),
                .rst_n      (rst_n),
                .lane_id    (3'd0),
                .enable     (1'b0),
                .bus_valid  (1'b0),
                .bus_kind   (2'd0),
                .bus_lane   (3'd0),
                .bus_slot   (9'd0),
                .bus_offset (18'd0),
                .bus_last   (1'b0),
                .bus_eof    (1'b0),
                .bus_bytes  (4'd0),
                .bus_data   (128'd0),
                .credit     (credit),
                .ready      (ready),
                .idle       (idle),
                .evt_valid  (evt_valid),
                .evt_ready  (1'b1),
                .evt_slot   (evt_slot),
                .evt_offset (evt_offset),
                .evt_node   (evt_node),
                .rd_valid   (rd_valid),
                .rd_data    (rd_data),
                .scan_en    (1'b0),
                .scan_in    (2'd0),
                .scan_out   (scan_out)
            );

            task check_core;
                begin
                    expect_known("credit", credit);
                    expect_known("ready", ready);
                    expect_known("idle", idle);
                    expect_known("evt_valid", evt_valid);
                    expect_known("rd_valid", rd_valid);
                end
            endtask

            task check_core_low;
            endtask

            task check_apb;
            endtask

            task check_apb_low;
            endtask
        end else begin : bench
            wire        seg_ready;
            wire        evt_valid;
            wire [11:0] evt_flow;
            wire [21:0] evt_offset;
            wire [9:0]  evt_node;
            wire [31:0] apb_prdata;
            wire        apb_pready;
            wire        apb_pslverr;
            wire [SCAN_CHAINS-1:0] scan_out;
            wire [3:0]  control = {seg_ready, evt_valid, apb_pready, apb_pslverr};

            pme_top dut (
                .clk         (clk),
                .rst_n       (rst_n),
                .pclk        (pclk),
                .presetn     (presetn),
                .seg_valid   (1'b0),
                .seg_ready   (seg_ready),
                .seg_data    (128'd0),
                .seg_flow    (12'd0),
                .seg_offset  (18'd0),
                .seg_last    (1'b0),
                .seg_eof     (1'b0),
                .seg_bytes   (4'd0),
                .evt_valid   (evt_valid),
                .evt_ready   (1'b1),
                .evt_flow    (evt_flow),
                .evt_offset  (evt_offset),
                .evt_node    (evt_node),
                .apb_paddr   (12'd0),
                .apb_psel    (1'b0),
                .apb_penable (1'b0),
                .apb_pwrite  (1'b0),
                .apb_pwdata  (32'd0),
                .apb_prdata  (apb_prdata),
                .apb_pready  (apb_pready),
                .apb_pslverr (apb_pslverr),
                .scan_en     (1'b0),
                .scan_mode   (1'b0),
                .scan_in     ({SCAN_CHAINS{1'b0}}),
                .scan_out    (scan_out)
            );

            task check_core;
                begin
                    expect_known("seg_ready", seg_ready);
                    expect_known("evt_valid", evt_valid);
                end
            endtask

            task check_core_low;
                begin
                    expect_low("seg_ready", seg_ready);
                    expect_low("evt_valid", evt_valid);
                end
            endtask

            task check_apb;
                begin
                    expect_known("apb_pready", apb_pready);
                    expect_known("apb_pslverr", apb_pslverr);
                end
            endtask

            task check_apb_low;
                expect_low("apb_pready", apb_pready);
            endtask
        end
    endgenerate

    // Once judged, an output must stay known at every edge
    always @(posedge clk)
        if (core_judged)
            bench.check_core;

    always @(posedge pclk)
        if (apb_judged)
            bench.check_apb;

    // Edge alignment of the top's control outputs. A reset that reached them
    // between edges would reach the logic behind them between edges too.
    realtime clk_edge = -1.0;
    realtime pclk_edge = -1.0;
    reg      edges_judged = 1'b0;

    always @(posedge clk)
        clk_edge = $realtime;

    always @(posedge pclk)
        pclk_edge = $realtime;

    task expect_edge(input [8*16-1:0] name, input realtime last_edge);
        if (edges_judged && $realtime != last_edge) begin
            if (errors < 10)
                $display("ERROR %0.1f ns: %0s changed between edges of its clock", $realtime, name);
            errors = errors + 1;
        end
    endtask

    generate
        if (!LANE) begin : edges
            always @(bench.seg_ready)
                expect_edge("seg_ready", clk_edge);

            always @(bench.evt_valid)
                expect_edge("evt_valid", clk_edge);

            always @(bench.apb_pready)
                expect_edge("apb_pready", pclk_edge);

            always @(bench.apb_pslverr)
                expect_edge("apb_pslverr", pclk_edge);
        end
    endgenerate

    // Assert between edges, check after the second edge of each clock, hold,
    // release
    task apply_reset(input core, input apb);
        begin
            @(posedge pclk);
            #0.2;
            if (core)
                rst_n = 1'b0;
            if (apb)
                presetn = 1'b0;
            repeat (2) @(posedge clk);
            #0.1;
            if (core)
                bench.check_core_low;
            repeat (2) @(posedge pclk);
            #0.1;
            if (apb)
                bench.check_apb_low;

            repeat (20) @(posedge pclk);
            #0.2;
            if (core)
                bench.check_core_low;
            if (apb)
                bench.check_apb_low;
            rst_n = 1'b1;
            presetn = 1'b1;

            #(SETTLE_NS);
            if (core || LANE) begin
                bench.check_core;
                core_judged = 1'b1;
            end
            if (apb) begin
                bench.check_apb;
                apb_judged = 1'b1;
            end
            $display("%0.1f ns: %0s released, control outputs %b, %0d errors so far",
                     $realtime, core && apb ? "rst_n and presetn" : core ? "rst_n" : "presetn", bench.control, errors);
        end
    endtask

    initial begin
        #50;
        $display("%0.1f ns: before any reset, control outputs %b", $realtime, bench.control);
        edges_judged = 1'b1;
        // Power-up asserts both resets. Applied alone from unknown state,
        // rst_n lets the never-reset pclk side's request into the core.
        if (LANE) begin
            apply_reset(1, 0);
            apply_reset(1, 0);
        end else begin
            apply_reset(1, 1);
            apply_reset(1, 0);
            apply_reset(0, 1);
            apply_reset(1, 1);
        end

        if (errors == 0)
            $display("XRESET PASS");
        else
            $display("XRESET FAIL %0d errors", errors);
        $finish;
    end

endmodule

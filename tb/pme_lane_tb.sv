// Lane testbench: the lane's own reset, met by bus beats on both sides
`timescale 1ns/1ps

module pme_lane_tb;

    localparam [2:0] LANE         = 3'd6;
    localparam [1:0] SEGMENT_BEAT = 2'd0;
    localparam [1:0] NODE_WRITE   = 2'd1;
    localparam [1:0] COUNTER_READ = 2'd3;
    localparam [2:0] BYTES        = 3'd0;
    localparam [2:0] SEGMENTS     = 3'd1;

    real  period_ns = 1.0;
    logic clk       = 1'b0;
    logic rst_n     = 1'b0;
    logic enable    = 1'b0;

    logic         bus_valid  = 1'b0;
    logic [1:0]   bus_kind   = 2'd0;
    logic [2:0]   bus_lane   = 3'd0;
    logic [8:0]   bus_slot   = 9'd0;
    logic [17:0]  bus_offset = 18'd0;
    logic         bus_last   = 1'b0;
    logic         bus_eof    = 1'b0;
    logic [3:0]   bus_bytes  = 4'd0;
    logic [127:0] bus_data   = 128'd0;

    wire          credit;
    wire          ready;
    wire          idle;
    wire          evt_valid;
    wire [8:0]    evt_slot;
    wire [21:0]   evt_offset;
    wire [9:0]    evt_node;
    wire          rd_valid;
    wire [31:0]   rd_data;
    wire [1:0]    scan_out;

    pme_lane dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .lane_id    (LANE),
        .enable     (enable),
        .bus_valid  (bus_valid),
        .bus_kind   (bus_kind),
        .bus_lane   (bus_lane),
        .bus_slot   (bus_slot),
        .bus_offset (bus_offset),
        .bus_last   (bus_last),
        .bus_eof    (bus_eof),
        .bus_bytes  (bus_bytes),
        .bus_data   (bus_data),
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
        .scan_in    (2'b00),
        .scan_out   (scan_out)
    );

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    logic failed = 1'b0;

    function void fail(input string reason);
        if (!failed)
            $display("BENCH FAIL lane: %s (at %0.3f ns)", reason, $realtime);
        failed = 1'b1;
        $finish;
    endfunction

    initial begin : watchdog
        #(100000.0 * period_ns);
        fail("watchdog: the run did not end");
    end

    // Expected answers
    //
    // A beat is ignored when rst_n is low at the edge that takes it or at
    // the edge before, so a counter read is answered at the next edge only
    // when rst_n was high at both. The answer carries the count after the
    // edge that took the read, which the bench keeps for the byte counter
    // while check_values is set.
    logic        rst_previous = 1'b0;
    logic        read_taken   = 1'b0;
    logic        answer_due   = 1'b0;
    logic [31:0] read_value   = 32'd0;
    logic [31:0] answer_value = 32'd0;
    logic [31:0] bytes_model  = 32'd0;
    logic        check_values = 1'b0;
    logic        judge        = 1'b0;
    integer      answers      = 0;

    always @(posedge clk) begin
        answer_due = read_taken;
        answer_value = read_value;
        if (!rst_previous)
            bytes_model = 32'd0;
        read_taken = bus_valid && bus_kind == COUNTER_READ && bus_lane == LANE && rst_n && rst_previous;
        read_value = bytes_model;
        rst_previous = rst_n;
    end

    always @(negedge clk) if (judge) begin
        if (rd_valid !== answer_due)
            fail($sformatf("rd_valid is %b, expected %b", rd_valid, answer_due));
        if (!rd_valid && rd_data !== 32'd0)
            fail($sformatf("rd_data is 0x%08h while rd_valid is low", rd_data));
        if (rd_valid && check_values && rd_data !== answer_value)
            fail($sformatf("counter read answered %0d, expected %0d", rd_data, answer_value));
        if (rd_valid)
            answers = answers + 1;
        if (evt_valid !== 1'b0)
            fail("an event from an automaton that has none");
    end

    // Bus beats, each driven at a falling edge and taken at the next rising one
    task automatic put_idle();
        bus_valid = 1'b0;
        bus_kind = 2'd0;
        bus_data = {$urandom, $urandom, $urandom, $urandom};
    endtask

    task automatic node_write(input [9:0] index, input [127:0] word);
        bus_valid = 1'b1;
        bus_kind = NODE_WRITE;
        bus_offset = {8'd0, index};
        bus_data = word;
        @(negedge clk);
        put_idle();
    endtask

    task automatic send_beats(input [2:0] lane, input [8:0] slot, input integer beats, input logic last);
        integer k;
        for (k = 0; k < beats; k = k + 1) begin
            bus_valid = 1'b1;
            bus_kind = SEGMENT_BEAT;
            bus_lane = lane;
            bus_slot = slot;
            bus_offset = k[17:0];
            bus_last = last && k == beats - 1;
            bus_eof = 1'b0;
            bus_bytes = 4'hF;
            bus_data = {$urandom, $urandom, $urandom, $urandom};
            @(negedge clk);
        end
        put_idle();
    endtask

    task automatic read_counter(input [2:0] index, output logic [31:0] value);
        bus_valid = 1'b1;
        bus_kind = COUNTER_READ;
        bus_lane = LANE;
        bus_offset = {15'd0, index};
        @(negedge clk);
        put_idle();
        @(negedge clk);
        if (rd_valid !== 1'b1)
            fail($sformatf("counter %0d read not answered", index));
        value = rd_data;
    endtask

    task automatic wait_ready(input string what);
        integer n;
        if (ready !== 1'b0)
            fail({"ready is not low after a reset: ", what});
        n = 0;
        while (ready !== 1'b1) begin
            @(negedge clk);
            n = n + 1;
            if (n > 400)
                fail({"ready did not rise: ", what});
        end
    endtask

    task automatic expect_counts(input [31:0] segments, input [31:0] bytes, input string what);
        logic [31:0] value;
        integer polls;
        polls = 0;
        read_counter(SEGMENTS, value);
        while (value != segments) begin
            if (value > segments || polls > 100)
                fail($sformatf("%s: %0d segments finished, expected %0d", what, value, segments));
            repeat (10) @(negedge clk);
            polls = polls + 1;
            read_counter(SEGMENTS, value);
        end
        read_counter(BYTES, value);
        if (value != bytes)
            fail($sformatf("%s: %0d bytes consumed, expected %0d", what, value, bytes));
    endtask

    initial begin : main
        integer earlier;

        // reset, then a root without transitions, so every byte stays at the root
        repeat (8) @(negedge clk);
        judge = 1'b1;
        rst_n = 1'b1;
        wait_ready("first reset");
        node_write(10'd0, 128'd0);
        enable = 1'b1;
        repeat (200) @(negedge clk);

        // one segment of this lane, one of another
        send_beats(LANE, 9'd5, 4, 1'b1);
        expect_counts(32'd1, 32'd64, "first segment");
        send_beats(LANE ^ 3'd1, 9'd6, 4, 1'b1);
        repeat (400) @(negedge clk);
        expect_counts(32'd1, 32'd64, "segment of another lane");

        // Reset two beats into a segment, with a counter read offered at
        // every edge from four before rst_n falls to six after it rises.
        // The four reads before rst_n falls and the last five are answered.
        send_beats(LANE, 9'd9, 2, 1'b0);
        bytes_model = 32'd64;
        check_values = 1'b1;
        earlier = answers;
        bus_valid = 1'b1;
        bus_kind = COUNTER_READ;
        bus_lane = LANE;
        bus_offset = {15'd0, BYTES};
        repeat (4) @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (6) @(negedge clk);
        put_idle();
        repeat (3) @(negedge clk);
        check_values = 1'b0;
        if (answers - earlier != 9)
            fail($sformatf("%0d counter reads answered around the reset, expected 9", answers - earlier));

        // a segment at the first edge after ready rises, counted from zero
        wait_ready("reset in mid-segment");
        send_beats(LANE, 9'd12, 4, 1'b1);
        expect_counts(32'd1, 32'd64, "first segment after the reset");

        $display("lane reset: %0d counter reads answered", answers);
        $display("BENCH PASS");
        $finish;
    end

endmodule

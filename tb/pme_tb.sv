// Dunnage-PME top-level testbench
`timescale 1ns/1ps

module pme_tb;

    localparam integer LANES       = 8;
    localparam integer SCAN_CHAINS = 2 * LANES + 2;
    localparam integer FLOWS       = 4096;
    localparam integer SLOT_BEATS  = 65536;
    localparam integer SLOT_EVENTS = 65536;
    localparam integer LANE_LOG    = 1024;

    // register map
    localparam [11:0] ID_ADDR               = 12'h000;
    localparam [11:0] CTRL_ADDR             = 12'h004;
    localparam [11:0] STATUS_ADDR           = 12'h008;
    localparam [11:0] NODE_WORD_ADDR        = 12'h010;
    localparam [11:0] NODE_COMMIT_ADDR      = 12'h020;
    localparam [11:0] CLASS_ADDR            = 12'h024;
    localparam [11:0] DROPPED_BEATS_ADDR    = 12'h040;
    localparam [11:0] DROPPED_SEGMENTS_ADDR = 12'h044;
    localparam [11:0] COUNTER_ADDR          = 12'h100;
    localparam [31:0] ID_VALUE              = 32'h504D_0108;

    // counter indices
    localparam integer BYTES    = 0;
    localparam integer SEGMENTS = 1;
    localparam integer STALLS   = 4;

    // APB outcomes and expectations
    localparam integer OKAY    = 0;
    localparam integer SLVERR  = 1;
    localparam integer ABORTED = 2;
    localparam integer EITHER  = 3;

    // evt_ready patterns
    localparam integer READY_HIGH    = 0;
    localparam integer READY_LOW     = 1;
    localparam integer READY_RANDOM  = 2;
    localparam integer READY_STRETCH = 3;

    // where a core reset cuts the stream
    localparam integer CUT_SEGMENT_START = 0;
    localparam integer CUT_MID_SEGMENT   = 1;
    localparam integer CUT_NODE_LOAD     = 2;

    // clocks and resets
    real  period_ns = 1.0;
    logic clk       = 1'b0;
    logic pclk      = 1'b0;
    logic rst_n     = 1'b1;
    logic presetn   = 1'b1;

    // segment stream
    logic         seg_valid  = 1'b0;
    wire          seg_ready;
    logic [127:0] seg_data   = 128'd0;
    logic [11:0]  seg_flow   = 12'd0;
    logic [17:0]  seg_offset = 18'd0;
    logic         seg_last   = 1'b0;
    logic         seg_eof    = 1'b0;
    logic [3:0]   seg_bytes  = 4'd0;

    // events
    wire          evt_valid;
    logic         evt_ready = 1'b0;
    wire [11:0]   evt_flow;
    wire [21:0]   evt_offset;
    wire [9:0]    evt_node;

    // APB
    logic [11:0]  apb_paddr   = 12'd0;
    logic         apb_psel    = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite  = 1'b0;
    logic [31:0]  apb_pwdata  = 32'd0;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;

    // test
    logic                   scan_en   = 1'b0;
    logic                   scan_mode = 1'b0;
    logic [SCAN_CHAINS-1:0] scan_in   = {SCAN_CHAINS{1'b0}};
    wire  [SCAN_CHAINS-1:0] scan_out;

    pme_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .seg_valid   (seg_valid),
        .seg_ready   (seg_ready),
        .seg_data    (seg_data),
        .seg_flow    (seg_flow),
        .seg_offset  (seg_offset),
        .seg_last    (seg_last),
        .seg_eof     (seg_eof),
        .seg_bytes   (seg_bytes),
        .evt_valid   (evt_valid),
        .evt_ready   (evt_ready),
        .evt_flow    (evt_flow),
        .evt_offset  (evt_offset),
        .evt_node    (evt_node),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // core clock from +period_ns, APB clock at 10 ns
    //
    // clk_stopped holds clk low from its next falling edge, keeping the
    // phase of the edges that follow.
    real  clk_half_ns = 0.5;
    logic clk_stopped = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        clk_half_ns = period_ns / 2.0;
        forever begin
            #(clk_half_ns);
            if (clk || !clk_stopped)
                clk = ~clk;
        end
    end

    // The odd start keeps pclk edges off the clk edges. APB outputs are
    // sampled at pclk_sample, 1 ns before each rising edge, because pready
    // may follow penable without a clock edge.
    event pclk_sample;

    initial begin
        #3.3;
        forever begin
            #4.0;
            -> pclk_sample;
            #1.0;
            pclk = 1'b1;
            #5.0;
            pclk = 1'b0;
        end
    end

    // run state
    string  test_name  = "";
    string  cases_dir  = "tests/cases";
    logic   judge      = 1'b0;
    // At power-up the port stages hold whatever state they woke in until the
    // core first enters reset, on the second clk edge after rst_n falls; a
    // transfer on an earlier edge is taken by logic that is not yet in reset
    // (interface description, Resets), so no event is judged before then.
    // The ECO's synthesised netlist, started from random flop values, offered
    // a random event on the first edge.
    logic   core_defined = 1'b0;
    logic   failed     = 1'b0;
    integer seed       = 1;
    integer lanes_seen = 0;

    function automatic [31:0] xorshift(input [31:0] x);
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        xorshift = x;
    endfunction

    function void fail(input string reason);
        if (!failed)
            $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, reason, $realtime);
        failed = 1'b1;
        $finish;
    endfunction

    function void note(input string text);
        $display("note: %s: %s", test_name, text);
    endfunction

    // ------------------------------------------------------------------
    // Test data
    // ------------------------------------------------------------------

    logic [127:0] node_word   [0:1023];
    logic [5:0]   byte_class  [0:255];
    logic [167:0] beat_mem    [0:2*SLOT_BEATS-1];
    logic [43:0]  event_mem   [0:2*SLOT_EVENTS-1];
    logic [31:0]  counter_mem [0:5*LANES-1];
    logic         has_counters = 1'b0;

    integer set_beats      [0:1];
    integer set_events     [0:1];
    integer set_bytes      [0:1];
    integer set_dropped    [0:1];
    integer set_segments   [0:1];
    integer lane_bytes     [0:2*LANES-1];
    integer lane_segments  [0:2*LANES-1];
    integer flow_map       [0:FLOWS-1];

    function automatic integer open_file(input string path);
        integer fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            fail({"cannot open ", path});
        open_file = fd;
    endfunction

    function automatic logic file_exists(input string path);
        integer fd;
        fd = $fopen(path, "r");
        if (fd != 0)
            $fclose(fd);
        file_exists = (fd != 0);
    endfunction

    logic [31:0] meta [0:7];

    task automatic read_meta(input string dir);
        integer fd;
        integer code;
        integer n;
        logic [31:0] value;
        fd = open_file({dir, "/meta.hex"});
        for (n = 0; n < 8; n = n + 1) begin
            code = $fscanf(fd, "%h", value);
            if (code != 1)
                fail({dir, "/meta.hex: fewer than eight lines"});
            meta[n] = value;
        end
        $fclose(fd);
    endtask

    task automatic read_automaton(input string dir);
        integer fd;
        integer code;
        integer n;
        logic [127:0] word;
        logic [7:0] value;
        fd = open_file({dir, "/nodes.hex"});
        n = 0;
        code = $fscanf(fd, "%h", word);
        while (code == 1) begin
            if (n >= 1024)
                fail({dir, "/nodes.hex: more than 1,024 lines"});
            node_word[n] = word;
            n = n + 1;
            code = $fscanf(fd, "%h", word);
        end
        if (!$feof(fd) || n != 1024)
            fail($sformatf("%s/nodes.hex: %0d nodes read, 1,024 expected", dir, n));
        $fclose(fd);

        fd = open_file({dir, "/classes.hex"});
        n = 0;
        code = $fscanf(fd, "%h", value);
        while (code == 1) begin
            if (n >= 256 || value > 8'd63)
                fail($sformatf("%s/classes.hex: bad line %0d", dir, n + 1));
            byte_class[n] = value[5:0];
            n = n + 1;
            code = $fscanf(fd, "%h", value);
        end
        if (!$feof(fd) || n != 256)
            fail($sformatf("%s/classes.hex: %0d classes read, 256 expected", dir, n));
        $fclose(fd);
        check_automaton();
    endtask

    task automatic read_counters(input string dir);
        integer fd;
        integer code;
        integer n;
        logic [31:0] value;
        has_counters = file_exists({dir, "/counters.hex"});
        if (has_counters) begin
            fd = open_file({dir, "/counters.hex"});
            for (n = 0; n < 5 * LANES; n = n + 1) begin
                code = $fscanf(fd, "%h", value);
                if (code != 1)
                    fail({dir, "/counters.hex: fewer than 40 lines"});
                counter_mem[n] = value;
            end
            $fclose(fd);
        end
    endtask

    // Segments, bytes and dropped beats of a slot's stream as the steering
    // stage sees them. A start beat inside an open segment ends that segment
    // and begins another in the same lane and flow.
    task automatic tally_stream(input integer slot);
        integer i;
        integer lane;
        integer length;
        logic in_segment;
        logic ends;
        logic [167:0] beat;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            lane_bytes[slot * LANES + lane] = 0;
            lane_segments[slot * LANES + lane] = 0;
        end
        set_bytes[slot] = 0;
        set_dropped[slot] = 0;
        set_segments[slot] = 0;
        in_segment = 1'b0;
        lane = 0;
        for (i = slot * SLOT_BEATS; i < slot * SLOT_BEATS + set_beats[slot]; i = i + 1) begin
            beat = beat_mem[i];
            ends = beat[133] || beat[137:136] == 2'b11;
            if (!in_segment && beat[137:136] != 2'b00) begin
                set_dropped[slot] = set_dropped[slot] + 1;
            end else begin
                if (!in_segment) begin
                    lane = beat[156 +: 3];
                end else if (beat[137:136] == 2'b00) begin
                    set_segments[slot] = set_segments[slot] + 1;
                    lane_segments[slot * LANES + lane] = lane_segments[slot * LANES + lane] + 1;
                end
                in_segment = !ends;
                length = (ends && beat[132]) ? beat[131:128] + 1 : 16;
                set_bytes[slot] = set_bytes[slot] + length;
                lane_bytes[slot * LANES + lane] = lane_bytes[slot * LANES + lane] + length;
                if (ends) begin
                    set_segments[slot] = set_segments[slot] + 1;
                    lane_segments[slot * LANES + lane] = lane_segments[slot * LANES + lane] + 1;
                end
            end
        end
    endtask

    // Reads a stream into slot 0 or 1 and works out what the top must see.
    task automatic read_stream(input integer slot, input string dir);
        integer fd;
        integer code;
        integer n;
        integer i;
        integer base;
        logic [167:0] beat;
        logic [43:0] event_word;
        logic [11:0] previous_flow;

        read_meta(dir);
        base = slot * SLOT_BEATS;

        fd = open_file({dir, "/beats.hex"});
        n = 0;
        code = $fscanf(fd, "%h", beat);
        while (code == 1) begin
            if (n >= SLOT_BEATS)
                fail($sformatf("%s/beats.hex: more than %0d beats", dir, SLOT_BEATS));
            beat[167:156] = flow_map[beat[167:156]];
            beat_mem[base + n] = beat;
            n = n + 1;
            code = $fscanf(fd, "%h", beat);
        end
        if (!$feof(fd) || n != meta[0])
            fail($sformatf("%s/beats.hex: %0d beats read, meta gives %0d", dir, n, meta[0]));
        $fclose(fd);
        set_beats[slot] = n;

        base = slot * SLOT_EVENTS;
        fd = open_file({dir, "/events.hex"});
        n = 0;
        code = $fscanf(fd, "%h", event_word);
        while (code == 1) begin
            if (n >= SLOT_EVENTS)
                fail($sformatf("%s/events.hex: more than %0d events", dir, SLOT_EVENTS));
            if (n > 0 && event_word[43:32] < previous_flow)
                fail($sformatf("%s/events.hex: line %0d is out of flow order", dir, n + 1));
            previous_flow = event_word[43:32];
            event_word[43:32] = flow_map[event_word[43:32]];
            event_mem[base + n] = event_word;
            n = n + 1;
            code = $fscanf(fd, "%h", event_word);
        end
        if (!$feof(fd) || n != meta[1])
            fail($sformatf("%s/events.hex: %0d events read, meta gives %0d", dir, n, meta[1]));
        $fclose(fd);
        set_events[slot] = n;

        base = slot * SLOT_BEATS;
        for (i = 0; i < set_beats[slot]; i = i + 1) begin
            beat = beat_mem[base + i];
            if (beat[155:154] != 2'b00 || beat[135:134] != 2'b00)
                fail($sformatf("%s/beats.hex: line %0d has bits set outside its fields", dir, i + 1));
        end
        tally_stream(slot);
        if (set_bytes[slot] != meta[2])
            fail($sformatf("%s: beats carry %0d payload bytes, meta gives %0d", dir, set_bytes[slot], meta[2]));
        if (set_segments[slot] != meta[5])
            fail($sformatf("%s: beats carry %0d segments, meta gives %0d", dir, set_segments[slot], meta[5]));
    endtask

    // ------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------

    integer apb_timeout   = 100;
    integer apb_transfers = 0;

    function automatic string status_name(input integer status);
        case (status)
            OKAY:    status_name = "OKAY";
            SLVERR:  status_name = "SLVERR";
            ABORTED: status_name = "aborted by reset";
            default: status_name = "OKAY or SLVERR";
        endcase
    endfunction

    // Drives the setup phase at once and returns 1 ns after the edge that
    // ends the transfer, so calls in a row give back-to-back transfers. An
    // APB reset ends the transfer with no response.
    task automatic apb_access(input logic write, input [11:0] address, input [31:0] data,
                              output logic [31:0] read_data, output integer status);
        integer waited;
        read_data = 32'd0;
        status = ABORTED;
        apb_paddr   = address;
        apb_pwrite  = write;
        apb_pwdata  = write ? data : xorshift(apb_transfers + 32'h1357);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        @(posedge pclk);
        #1.0;
        if (presetn) begin
            apb_penable = 1'b1;
            waited = 0;
            forever begin
                @(pclk_sample);
                if (!presetn)
                    break;
                if (apb_pready === 1'b1) begin
                    read_data = apb_prdata;
                    status = (apb_pslverr === 1'b1) ? SLVERR : OKAY;
                    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
                        fail($sformatf("apb_pslverr unknown at the end of a transfer to 0x%03h", address));
                    break;
                end
                waited = waited + 1;
                if (waited > apb_timeout)
                    fail($sformatf("APB transfer to 0x%03h did not end in %0d pclk cycles", address, apb_timeout));
            end
            @(posedge pclk);
            #1.0;
        end
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_transfers = apb_transfers + 1;
    endtask

    task automatic apb_write(input [11:0] address, input [31:0] data, input integer expected);
        logic [31:0] unused;
        integer status;
        apb_access(1'b1, address, data, unused, status);
        if (expected != EITHER && status != expected)
            fail($sformatf("write 0x%08h to 0x%03h ended %s, expected %s", data, address,
                           status_name(status), status_name(expected)));
        if (expected == EITHER && status == ABORTED)
            fail($sformatf("write to 0x%03h was cut by an APB reset", address));
    endtask

    task automatic apb_read(input [11:0] address, output logic [31:0] data, input integer expected);
        integer status;
        apb_access(1'b0, address, 32'd0, data, status);
        if (expected != EITHER && status != expected)
            fail($sformatf("read of 0x%03h ended %s, expected %s", address,
                           status_name(status), status_name(expected)));
        if (expected == EITHER && status == ABORTED)
            fail($sformatf("read of 0x%03h was cut by an APB reset", address));
        if (status == OKAY && ^data === 1'bx)
            fail($sformatf("read of 0x%03h returned unknown bits", address));
    endtask

    task automatic apb_expect(input [11:0] address, input [31:0] expected_data, input string what);
        logic [31:0] data;
        apb_read(address, data, OKAY);
        if (data !== expected_data)
            fail($sformatf("%s (0x%03h) read 0x%08h, expected 0x%08h", what, address, data, expected_data));
    endtask

    task automatic read_counter(input integer lane, input integer index, output logic [31:0] value);
        apb_read(COUNTER_ADDR + 32 * lane + 4 * index, value, OKAY);
    endtask

    task automatic read_status(output logic [31:0] status);
        apb_read(STATUS_ADDR, status, OKAY);
        if (status[31:2] != 30'd0)
            fail($sformatf("STATUS reads 0x%08h: bits above 1 set", status));
    endtask

    task automatic wait_idle(input string what);
        logic [31:0] status;
        integer polls;
        polls = 0;
        read_status(status);
        while (!status[0]) begin
            polls = polls + 1;
            if (polls > 400)
                fail({"STATUS.idle never rose: ", what});
            read_status(status);
        end
    endtask

    task automatic set_enable(input logic enable);
        apb_write(CTRL_ADDR, {31'd0, enable}, OKAY);
    endtask

    // Nodes that the run's streams fetch, found by stepping the node words
    // over each slot's payload as a lane does. The loader skips the rest,
    // which are never fetched.
    logic   reached [0:1023];
    integer walk_node [0:FLOWS-1];

    task automatic check_automaton();
        integer n;
        logic [127:0] word;
        for (n = 0; n < 1024; n = n + 1) begin
            word = node_word[n];
            if (word[127:103] != 25'd0)
                fail($sformatf("nodes.hex: node %0d sets bits above 102", n));
            if (word[90:85] != popcount16(word[15:0])
                    || word[96:91] != popcount16(word[15:0]) + popcount16(word[31:16])
                    || word[102:97] != popcount16(word[15:0]) + popcount16(word[31:16]) + popcount16(word[47:32]))
                fail($sformatf("nodes.hex: node %0d prefix counts disagree with its bitmap", n));
            if (word[73:64] + word[102:97] + popcount16(word[63:48]) > 1024)
                fail($sformatf("nodes.hex: node %0d has children past 1,023", n));
            reached[n] = 1'b0;
        end
        reached[0] = 1'b1;
    endtask

    task automatic mark_reached(input integer slot);
        integer i;
        integer b;
        integer length;
        integer flow;
        integer node;
        integer group;
        integer steps;
        logic [5:0] class_index;
        logic [127:0] word;
        logic [167:0] beat;
        logic in_segment;
        logic ends;
        for (flow = 0; flow < FLOWS; flow = flow + 1)
            walk_node[flow] = 0;
        in_segment = 1'b0;
        for (i = slot * SLOT_BEATS; i < slot * SLOT_BEATS + set_beats[slot]; i = i + 1) begin
            beat = beat_mem[i];
            if (in_segment || beat[137:136] == 2'b00) begin
                if (!in_segment)
                    flow = beat[167:156];
                ends = beat[133] || beat[137:136] == 2'b11;
                in_segment = !ends;
                length = (ends && beat[132]) ? beat[131:128] + 1 : 16;
                node = walk_node[flow];
                for (b = 0; b < length; b = b + 1) begin
                    class_index = byte_class[beat[8 * b +: 8]];
                    steps = 0;
                    forever begin
                        reached[node] = 1'b1;
                        word = node_word[node];
                        steps = steps + 1;
                        if (word[class_index]) begin
                            group = class_index[5:4];
                            node = word[73:64] + popcount16(word[16 * group +: 16] & ((16'd1 << class_index[3:0]) - 16'd1));
                            if (group == 1)
                                node = node + word[90:85];
                            else if (group == 2)
                                node = node + word[96:91];
                            else if (group == 3)
                                node = node + word[102:97];
                            break;
                        end else if (node == 0 || steps > 1024) begin
                            break;
                        end else begin
                            node = word[83:74];
                        end
                    end
                    reached[node] = 1'b1;
                end
                walk_node[flow] = (ends && beat[132]) ? 0 : node;
            end
        end
    endtask

    // The core clock slows to the APB rate while the automaton loads. Each
    // write costs about 70 core cycles at 1 GHz, and loading would otherwise
    // take most of the bench's time. Every stream runs at period_ns.
    // +steady_clock keeps period_ns throughout, for the power workload.
    // A reload may write only the reached nodes or only the class table.
    task automatic program_tables(input logic write_nodes, input logic write_classes);
        integer n;
        integer k;
        integer group;
        integer nodes;
        @(negedge clk);
        if (!$test$plusargs("steady_clock"))
            clk_half_ns = (period_ns > 10.0) ? period_ns / 2.0 : 5.0;
        nodes = 0;
        for (n = 0; n < 1024 && write_nodes; n = n + 1) begin
            if (reached[n]) begin
                for (k = 0; k < 4; k = k + 1)
                    apb_write(NODE_WORD_ADDR + 4 * k, node_word[n][32 * k +: 32], OKAY);
                apb_write(NODE_COMMIT_ADDR, n, OKAY);
                nodes = nodes + 1;
            end
        end
        for (group = 0; group < 64 && write_classes; group = group + 1)
            apb_write(CLASS_ADDR, class_word(group, 1'b0), OKAY);
        @(negedge clk);
        clk_half_ns = period_ns / 2.0;
        if (write_nodes)
            $display("automaton: %0d nodes written at %0.1f ns", nodes, $realtime);
        else
            $display("automaton: class table written at %0.1f ns", $realtime);
    endtask

    task automatic program_automaton();
        program_tables(1'b1, 1'b1);
    endtask

    function automatic [5:0] popcount16(input [15:0] bits);
        integer i;
        popcount16 = 6'd0;
        for (i = 0; i < 16; i = i + 1)
            popcount16 = popcount16 + bits[i];
    endfunction

    function automatic [31:0] class_word(input integer group, input logic spoil);
        logic [23:0] classes;
        classes = {byte_class[4 * group + 3], byte_class[4 * group + 2],
                   byte_class[4 * group + 1], byte_class[4 * group]};
        if (spoil)
            classes = ~classes;
        class_word = {2'b00, group[5:0], classes};
    endfunction

    // Automaton writes that the top must refuse: a wrong root and a wrong
    // class group. The stream that follows shows whether either landed.
    task automatic refused_writes(input string when);
        integer k;
        for (k = 0; k < 4; k = k + 1)
            apb_write(NODE_WORD_ADDR + 4 * k, ~node_word[0][32 * k +: 32], OKAY);
        apb_access_expect(NODE_COMMIT_ADDR, 32'd0, SLVERR, {"NODE_COMMIT ", when});
        apb_access_expect(CLASS_ADDR, class_word(busiest_group(), 1'b1), SLVERR, {"CLASS ", when});
    endtask

    task automatic apb_access_expect(input [11:0] address, input [31:0] data, input integer expected,
                                     input string what);
        logic [31:0] unused;
        integer status;
        apb_access(1'b1, address, data, unused, status);
        if (status != expected)
            fail($sformatf("%s ended %s, expected %s", what, status_name(status), status_name(expected)));
    endtask

    // class group of the most common byte in slot 0's payload
    function automatic integer busiest_group();
        integer hits [0:63];
        integer i;
        integer b;
        integer best;
        for (i = 0; i < 64; i = i + 1)
            hits[i] = 0;
        for (i = 0; i < set_beats[0] && i < 4096; i = i + 1)
            for (b = 0; b < 16; b = b + 1)
                hits[beat_mem[i][8 * b + 2 +: 6]] = hits[beat_mem[i][8 * b + 2 +: 6]] + 1;
        best = 0;
        for (i = 0; i < 64; i = i + 1)
            if (hits[i] > hits[best])
                best = i;
        busiest_group = best;
    endfunction

    // ------------------------------------------------------------------
    // Segment stream driver
    // ------------------------------------------------------------------

    integer drv_busy       = 0;
    integer drv_stop       = 0;
    integer drv_stop_end   = 0;
    integer drv_wrap       = 0;
    integer drv_wrapped    = 0;
    integer drv_hold       = 0;
    integer drv_valid_pct  = 100;
    integer drv_stray_gap  = 0;
    integer drv_accepted   = 0;
    integer drv_strays     = 0;
    integer drv_position   = 0;
    integer drv_slot       = 0;
    integer drv_next       = 0;
    real    drv_first_ns   = 0.0;
    integer drv_lane_segments [0:LANES-1];
    integer drv_lane_flows    [0:LANES-1];
    integer drv_lane_flow     [0:LANES*LANE_LOG-1];
    logic   drv_flow_seen     [0:FLOWS-1];
    logic [31:0] drive_random = 32'h2545_F491;

    // The stream is driven and sampled at the falling edge of clk. No
    // clk-domain output follows an input without a clock edge, and resets
    // change only in the first half of a cycle.
    task automatic put_beat(input [167:0] beat);
        seg_data   = beat[127:0];
        seg_bytes  = beat[131:128];
        seg_eof    = beat[132];
        seg_last   = beat[133];
        seg_offset = beat[153:136];
        seg_flow   = beat[167:156];
        seg_valid  = 1'b1;
    endtask

    task automatic put_idle();
        drive_random = xorshift(drive_random);
        seg_valid  = 1'b0;
        seg_data   = {4{drive_random}};
        seg_flow   = drive_random[11:0];
        seg_offset = drive_random[29:12];
        seg_last   = drive_random[30];
        seg_eof    = drive_random[31];
        seg_bytes  = drive_random[3:0];
    endtask

    // A beat that lies outside any segment: the flow and offset of the
    // segment just sent, with offset[1:0] not 0 and random payload.
    function automatic [167:0] stray_beat(input [167:0] previous, input integer count);
        logic [167:0] beat;
        logic [31:0] noise;
        noise = xorshift(32'h9E37_79B9 + count);
        beat = previous;
        beat[137:136] = 2'd1 + count % 3;
        beat[133] = noise[0];
        beat[132] = noise[1];
        beat[131:128] = noise[7:4];
        beat[127:0] = {noise, ~noise, xorshift(noise), noise ^ 32'h5A5A_5A5A};
        stray_beat = beat;
    endfunction

    // Sends slot's beats in order; seg_valid is dropped at random between
    // beats but never while a beat waits. drv_stop ends the pass at once,
    // drv_stop_end at the end of the current segment.
    task automatic drive_pass(input integer slot);
        integer i;
        integer flow;
        integer base;
        integer segments;
        integer lane;
        logic stray_pending;
        logic in_segment;
        logic ends;
        logic [167:0] beat;
        logic [167:0] previous;
        base = slot * SLOT_BEATS;
        i = 0;
        segments = 0;
        stray_pending = 1'b0;
        in_segment = 1'b0;
        previous = 168'd0;
        drv_accepted = 0;
        drv_strays = 0;
        drv_wrapped = 0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            drv_lane_segments[lane] = 0;
            drv_lane_flows[lane] = 0;
        end
        for (flow = 0; flow < FLOWS; flow = flow + 1)
            drv_flow_seen[flow] = 1'b0;
        drv_slot = slot;
        drv_next = 0;
        @(negedge clk);
        while (!drv_stop && (i < set_beats[slot] || stray_pending)) begin
            drive_random = xorshift(drive_random);
            if (drv_hold || drive_random % 100 >= drv_valid_pct) begin
                put_idle();
                @(negedge clk);
            end else begin
                beat = stray_pending ? stray_beat(previous, drv_strays) : beat_mem[base + i];
                drv_position = i;
                put_beat(beat);
                while (seg_ready !== 1'b1 && !drv_stop)
                    @(negedge clk);
                if (seg_ready !== 1'b1)
                    break;

                // taken at the next rising edge
                drv_accepted = drv_accepted + 1;
                if (drv_accepted == 1)
                    drv_first_ns = $realtime + clk_half_ns;
                ends = 1'b0;
                if (stray_pending) begin
                    stray_pending = 1'b0;
                    drv_strays = drv_strays + 1;
                end else begin
                    i = i + 1;
                    previous = beat;
                    if (in_segment || beat[137:136] == 2'b00) begin
                        in_segment = !(beat[133] || beat[137:136] == 2'b11);
                        ends = !in_segment;
                    end
                    if (ends) begin
                        segments = segments + 1;
                        lane = beat[156 +: 3];
                        drv_lane_flow[LANE_LOG * lane + drv_lane_segments[lane] % LANE_LOG] = beat[167:156];
                        drv_lane_segments[lane] = drv_lane_segments[lane] + 1;
                        if (!drv_flow_seen[beat[167:156]]) begin
                            drv_flow_seen[beat[167:156]] = 1'b1;
                            drv_lane_flows[lane] = drv_lane_flows[lane] + 1;
                        end
                        if (drv_stray_gap != 0 && segments % drv_stray_gap == 0)
                            stray_pending = 1'b1;
                    end
                    if (i == set_beats[slot] && drv_wrap) begin
                        i = 0;
                        drv_wrapped = drv_wrapped + 1;
                    end
                end
                drv_next = i;
                @(negedge clk);
                if (drv_stop_end && (ends || !in_segment))
                    break;
            end
        end
        put_idle();
        drv_stop = 0;
        drv_stop_end = 0;
        drv_busy = 0;
    endtask

    task automatic start_stream(input integer slot);
        drv_busy = 1;
        drv_stop = 0;
        fork
            drive_pass(slot);
        join_none
    endtask

    task automatic wait_stream_done();
        while (drv_busy)
            @(negedge clk);
    endtask

    // ------------------------------------------------------------------
    // Event sink and per-flow checker
    // ------------------------------------------------------------------

    integer evt_mode     = READY_HIGH;
    integer evt_pct      = 95;
    integer evt_pulse    = 0;
    integer stretch_left = 0;
    integer stretch_kind = 0;
    logic [31:0] event_random = 32'h6C07_8965;

    // evt_ready is driven at the falling edge, and the event that it takes
    // at the next rising edge is checked there.
    logic ready_next;

    always @(negedge clk) begin
        event_random = xorshift(event_random);
        case (evt_mode)
            READY_HIGH:
                ready_next = 1'b1;
            READY_LOW:
                if (evt_pulse > 0) begin
                    ready_next = 1'b1;
                    evt_pulse = evt_pulse - 1;
                end else begin
                    ready_next = 1'b0;
                end
            READY_RANDOM:
                ready_next = (event_random % 100) < evt_pct;
            default: begin
                // long low stretches, random toggling and short high runs
                if (stretch_left == 0) begin
                    stretch_kind = (stretch_kind + 1 + event_random[8]) % 3;
                    case (stretch_kind)
                        0: stretch_left = 300 + event_random[20:10] % 2500;
                        1: stretch_left = 200 + event_random[20:10] % 800;
                        default: stretch_left = 50 + event_random[20:10] % 400;
                    endcase
                end
                stretch_left = stretch_left - 1;
                case (stretch_kind)
                    0: ready_next = 1'b0;
                    1: ready_next = event_random[0];
                    default: ready_next = 1'b1;
                endcase
            end
        endcase
        if (judge && core_defined && evt_valid === 1'b1 && ready_next)
            take_event(evt_flow, evt_offset, evt_node);
        evt_ready = ready_next;
    end

    integer ev_first  [0:FLOWS-1];
    integer ev_count  [0:FLOWS-1];
    integer ev_next   [0:FLOWS-1];
    logic   ev_ignore [0:FLOWS-1];
    logic   ev_ignore_all = 1'b0;
    integer ev_target = 0;
    integer ev_got    = 0;
    integer ev_seen   = 0;
    integer ev_total  = 0;

    // Expected events become those of one slot, each flow from its first.
    task automatic expect_events(input integer slot);
        integer i;
        integer flow;
        for (flow = 0; flow < FLOWS; flow = flow + 1) begin
            ev_first[flow] = 0;
            ev_count[flow] = 0;
            ev_next[flow] = 0;
            ev_ignore[flow] = 1'b0;
        end
        for (i = slot * SLOT_EVENTS; i < slot * SLOT_EVENTS + set_events[slot]; i = i + 1) begin
            flow = event_mem[i][43:32];
            if (ev_count[flow] == 0)
                ev_first[flow] = i;
            ev_count[flow] = ev_count[flow] + 1;
        end
        ev_target = set_events[slot];
        ev_got = 0;
        ev_seen = 0;
        ev_ignore_all = 1'b0;
    endtask

    task automatic take_event(input [11:0] flow, input [21:0] offset, input [9:0] node);
        integer index;
        ev_seen = ev_seen + 1;
        ev_total = ev_total + 1;
        if (^{flow, offset, node} === 1'bx)
            fail("event with unknown bits");
        if (!ev_ignore_all && !ev_ignore[flow]) begin
            if (ev_next[flow] >= ev_count[flow])
                fail($sformatf("unexpected event: flow %0d offset %0d node %0d (flow had %0d of %0d)",
                               flow, offset, node, ev_next[flow], ev_count[flow]));
            index = ev_first[flow] + ev_next[flow];
            if (event_mem[index] !== {flow, offset, node})
                fail($sformatf("event flow %0d offset %0d node %0d, expected offset %0d node %0d (event %0d of the flow)",
                               flow, offset, node, event_mem[index][31:10], event_mem[index][9:0], ev_next[flow] + 1));
            ev_next[flow] = ev_next[flow] + 1;
            ev_got = ev_got + 1;
        end
    endtask


    task automatic check_events_complete(input string what);
        integer flow;
        for (flow = 0; flow < FLOWS; flow = flow + 1)
            if (!ev_ignore[flow] && ev_next[flow] != ev_count[flow])
                fail($sformatf("%s: flow %0d gave %0d of its %0d events; next expected offset %0d node %0d",
                               what, flow, ev_next[flow], ev_count[flow],
                               event_mem[ev_first[flow] + ev_next[flow]][31:10],
                               event_mem[ev_first[flow] + ev_next[flow]][9:0]));
    endtask

    // ------------------------------------------------------------------
    // Reset rules and watchdogs
    // ------------------------------------------------------------------

    // A reset reaches the logic and the port gates on the second rising
    // edge of its clock after the pin falls, and leaves on the 12th after
    // it rises. In between, the port stays low, so no handshake completes.
    // The counts run from the fall because a pulse shorter than two edges
    // still asserts the internal reset.
    localparam integer RELEASE_EDGES = 12;

    integer core_edges_since_fall = 0;
    integer core_edges_since_rise = RELEASE_EDGES;
    integer apb_edges_since_fall  = 0;
    integer apb_edges_since_rise  = RELEASE_EDGES;

    always @(negedge rst_n) begin
        core_edges_since_fall = 0;
        core_edges_since_rise = 0;
    end

    // core_defined: the core has entered reset once since power-up
    always @(posedge clk) begin
        core_edges_since_fall = core_edges_since_fall + 1;
        if (rst_n)
            core_edges_since_rise = core_edges_since_rise + 1;
        else if (core_edges_since_fall >= 2)
            core_defined = 1'b1;
    end

    always @(negedge presetn) begin
        apb_edges_since_fall = 0;
        apb_edges_since_rise = 0;
    end

    always @(posedge pclk) begin
        apb_edges_since_fall = apb_edges_since_fall + 1;
        if (presetn)
            apb_edges_since_rise = apb_edges_since_rise + 1;
    end

    always @(negedge clk)
        if (judge && core_edges_since_fall >= 2 && core_edges_since_rise < RELEASE_EDGES) begin
            if (seg_ready !== 1'b0)
                fail("seg_ready is not low from the second clk edge of a core reset to its release");
            if (evt_valid !== 1'b0)
                fail("evt_valid is not low from the second clk edge of a core reset to its release");
        end

    always @(pclk_sample)
        if (judge && apb_edges_since_fall >= 2 && apb_edges_since_rise < RELEASE_EDGES && apb_pready !== 1'b0)
            fail("apb_pready is not low from the second pclk edge of an APB reset to its release");

    // Ports move only on a rising edge of their own clock. Each move is
    // judged 10 ps later, once the edge of its own time step is recorded,
    // whatever order the blocks ran in.
    real clk_rise_ns  = 0.0;
    real pclk_rise_ns = 0.0;

    always @(posedge clk)
        clk_rise_ns = $realtime;

    always @(posedge pclk)
        pclk_rise_ns = $realtime;

    always @(seg_ready) begin : seg_ready_watch
        real moved_ns;
        moved_ns = $realtime;
        #0.01;
        if (judge && clk_rise_ns != moved_ns)
            fail($sformatf("seg_ready moved to %b at %0.3f ns, %0.3f ns after the last rising clk edge",
                           seg_ready, moved_ns, moved_ns - clk_rise_ns));
    end

    always @(evt_valid) begin : evt_valid_watch
        real moved_ns;
        moved_ns = $realtime;
        #0.01;
        if (judge && clk_rise_ns != moved_ns)
            fail($sformatf("evt_valid moved to %b at %0.3f ns, %0.3f ns after the last rising clk edge",
                           evt_valid, moved_ns, moved_ns - clk_rise_ns));
    end

    always @(apb_pready) begin : apb_pready_watch
        real moved_ns;
        moved_ns = $realtime;
        #0.01;
        if (judge && pclk_rise_ns != moved_ns)
            fail($sformatf("apb_pready moved to %b at %0.3f ns, %0.3f ns after the last rising pclk edge",
                           apb_pready, moved_ns, moved_ns - pclk_rise_ns));
    end

    // Each wait in the bench moves something within this many cycles.
    integer quiet_cycles = 0;
    integer quiet_limit  = 30000;

    always @(negedge clk) begin
        if ((seg_valid && seg_ready) || (evt_valid && evt_ready) || apb_pready || !judge)
            quiet_cycles = 0;
        else
            quiet_cycles = quiet_cycles + 1;
        if (quiet_cycles > quiet_limit)
            fail($sformatf("nothing moved for %0d cycles (stream at beat %0d, %0d of %0d events)",
                           quiet_limit, drv_position, ev_got, ev_target));
    end

    initial begin : watchdog
        real limit_us;
        if (!$value$plusargs("timeout_us=%f", limit_us))
            limit_us = 20000.0;
        #(limit_us * 1000.0);
        fail("watchdog: the run did not end");
    end

    task automatic release_core_reset();
        @(posedge clk);
        #(period_ns * 0.37);
        rst_n = 1'b1;
    endtask

    // After release both stay low while the lanes sweep (128 cycles),
    // then seg_ready must rise.
    task automatic check_sweep();
        integer n;
        for (n = 0; n < 128; n = n + 1) begin
            @(negedge clk);
            if (seg_ready !== 1'b0 || evt_valid !== 1'b0)
                fail($sformatf("seg_ready or evt_valid high %0d cycles after core reset release, before the sweep ended", n));
        end
        n = 0;
        while (seg_ready !== 1'b1) begin
            @(negedge clk);
            n = n + 1;
            if (n > 4000)
                fail("seg_ready did not rise after the sweep");
        end
    endtask

    task automatic assert_apb_reset();
        @(posedge pclk);
        #2.1;
        presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (2) @(posedge pclk);
        #1.0;
        if (apb_pready !== 1'b0)
            fail("apb_pready is not low after the second pclk edge of an APB reset");
    endtask

    task automatic release_apb_reset();
        @(posedge pclk);
        #3.7;
        presetn = 1'b1;
    endtask

    // Both resets from the start, then ID and an idle core.
    task automatic bring_up();
        logic [31:0] data;
        #0.3;
        rst_n = 1'b0;
        presetn = 1'b0;
        #0.2;
        judge = 1'b1;
        repeat (20) @(posedge pclk);
        release_apb_reset();
        release_core_reset();
        check_sweep();
        apb_read(ID_ADDR, data, OKAY);
        if (data !== ID_VALUE)
            fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));
        lanes_seen = data[3:0];
        apb_expect(CTRL_ADDR, 32'd0, "CTRL after reset");
        wait_idle("after reset");
    endtask

    // ------------------------------------------------------------------
    // Passes
    // ------------------------------------------------------------------

    logic [31:0] counter_base [0:5*LANES-1];
    real scan_start_ns = 0.0;
    real scan_end_ns   = 0.0;

    task automatic snapshot_counters(input integer index);
        integer lane;
        for (lane = 0; lane < LANES; lane = lane + 1)
            read_counter(lane, index, counter_base[5 * lane + index]);
    endtask

    // Polls one counter of every lane until each has moved by its target.
    // A read samples the counter about one pclk cycle after it starts. The
    // time returned is when the last lane reached its target, found from
    // its last two samples before that and bounded by the sample after.
    task automatic poll_counters(input integer index, input integer slot, output real done_ns);
        logic done [0:LANES-1];
        logic [31:0] value;
        logic [31:0] last [0:LANES-1];
        real last_ns [0:LANES-1];
        real rate;
        real finish_ns;
        real sample_ns;
        logic [31:0] prior [0:LANES-1];
        real prior_ns [0:LANES-1];
        integer samples [0:LANES-1];
        integer lane;
        integer left;
        integer target;
        integer still;
        logic moved;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            done[lane] = 1'b0;
            last[lane] = 32'd0;
            last_ns[lane] = drv_first_ns;
            prior[lane] = 32'd0;
            prior_ns[lane] = drv_first_ns;
            samples[lane] = 0;
        end
        left = LANES;
        still = 0;
        done_ns = 0.0;
        while (left > 0) begin
            moved = 1'b0;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (!done[lane]) begin
                    target = (index == BYTES) ? lane_bytes[slot * LANES + lane] : drv_lane_segments[lane];
                    sample_ns = $realtime + 10.0;
                    read_counter(lane, index, value);
                    value = value - counter_base[5 * lane + index];
                    if (value > target)
                        fail($sformatf("lane %0d counter %0d moved by %0d, expected %0d", lane, index, value, target));
                    if (value == target) begin
                        finish_ns = sample_ns;
                        if (samples[lane] != 0 && last_ns[lane] > prior_ns[lane]) begin
                            rate = (last[lane] - prior[lane]) / (last_ns[lane] - prior_ns[lane]);
                            if (rate > 0.0)
                                finish_ns = last_ns[lane] + (target - last[lane]) / rate;
                            if (finish_ns > sample_ns)
                                finish_ns = sample_ns;
                        end
                        if (finish_ns > done_ns)
                            done_ns = finish_ns;
                        done[lane] = 1'b1;
                        left = left - 1;
                    end else if (still > 20) begin
                        fail($sformatf("lane %0d counter %0d stopped at %0d of %0d", lane, index, value, target));
                    end else begin
                        if (value != last[lane])
                            moved = 1'b1;
                        samples[lane] = samples[lane] + 1;
                        prior[lane] = last[lane];
                        prior_ns[lane] = last_ns[lane];
                        last[lane] = value;
                        last_ns[lane] = sample_ns;
                    end
                end
            end
            still = moved ? 0 : still + 1;
        end
    endtask

    task automatic wait_events(input string what);
        while (ev_got < ev_target)
            @(negedge clk);
        repeat (200) @(negedge clk);
        check_events_complete(what);
    endtask

    task automatic clear_counter_base();
        integer n;
        for (n = 0; n < 5 * LANES; n = n + 1)
            counter_base[n] = 32'd0;
    endtask

    // One pass of a slot's stream, checked exactly, ending when every lane
    // has finished the segments that it was sent.
    task automatic run_pass(input integer slot, input string what);
        real end_ns;
        snapshot_counters(SEGMENTS);
        expect_events(slot);
        start_stream(slot);
        wait_stream_done();
        poll_counters(SEGMENTS, slot, end_ns);
        wait_events(what);
    endtask

    // The whole pass runs from the first beat taken to the last byte
    // scanned. The steady window (see steady_window) is measured inside it
    // when steady is set.
    task automatic run_measured_pass(input integer slot, input string what, input logic steady,
                                     output real window_ns, output real steady_gbps);
        real end_ns;
        snapshot_counters(BYTES);
        snapshot_counters(SEGMENTS);
        expect_events(slot);
        start_stream(slot);
        steady_gbps = 0.0;
        if (steady)
            steady_window(slot, what, steady_gbps);
        wait_stream_done();
        poll_counters(BYTES, slot, end_ns);
        if (!steady) begin
            scan_start_ns = drv_first_ns;
            scan_end_ns = end_ns;
        end
        window_ns = end_ns - drv_first_ns;
        poll_counters(SEGMENTS, slot, end_ns);
        wait_events(what);
    endtask

    // Steady window
    //
    // The stated rates hold while every lane has segments of at least four
    // flows waiting, so the rate is taken over a window in which that holds.
    // It opens 64 cycles after every lane has been sent segments of four
    // flows, when the last lane to start has loaded its contexts. It closes
    // once some lane has fewer than STEADY_MARGIN segments left to be sent,
    // because sampling all lanes takes about 1.2 us, in which a lane scans
    // about 19 segments at a byte a cycle. At each end we read every lane's
    // byte counter and then every segment counter, which must still show
    // unfinished segments of four flows (taken as the newest the lane was
    // sent), or the run fails. The rate is the sum over the lanes of the
    // bytes scanned between a lane's two samples over the time between them.
    localparam integer STEADY_MARGIN = 24;

    real         steady_ns    [0:2*LANES-1];
    logic [31:0] steady_bytes [0:2*LANES-1];

    // flows among a lane's segments numbered sent - count to sent - 1
    function automatic integer flows_among_newest(input integer lane, input integer sent, input integer count);
        integer i;
        integer j;
        integer first;
        integer distinct;
        logic repeated;
        first = sent - count;
        if (first < 0)
            first = 0;
        distinct = 0;
        for (i = first; i < sent; i = i + 1) begin
            repeated = 1'b0;
            for (j = first; j < i; j = j + 1)
                if (drv_lane_flow[LANE_LOG * lane + j % LANE_LOG] == drv_lane_flow[LANE_LOG * lane + i % LANE_LOG])
                    repeated = 1'b1;
            if (!repeated)
                distinct = distinct + 1;
        end
        flows_among_newest = distinct;
    endfunction

    task automatic sample_steady(input integer side, input string what);
        logic [31:0] value;
        integer lane;
        integer sent;
        integer unfinished;
        integer flows;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            steady_ns[side * LANES + lane] = $realtime + 10.0;
            read_counter(lane, BYTES, value);
            steady_bytes[side * LANES + lane] = value - counter_base[5 * lane + BYTES];
            if (steady_bytes[side * LANES + lane] == 32'd0)
                fail($sformatf("%s: lane %0d has not started scanning", what, lane));
        end
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            sent = drv_lane_segments[lane];
            read_counter(lane, SEGMENTS, value);
            unfinished = sent - (value - counter_base[5 * lane + SEGMENTS]);
            flows = flows_among_newest(lane, sent, unfinished);
            if (flows < 4)
                fail($sformatf("%s: lane %0d holds %0d unfinished segments of %0d flows, fewer than four",
                               what, lane, unfinished, flows));
        end
    endtask

    task automatic steady_window(input integer slot, input string what, output real gbps);
        integer lane;
        integer total;
        logic opened;
        logic closing;
        gbps = 0.0;

        opened = 1'b0;
        while (!opened) begin
            @(negedge clk);
            opened = 1'b1;
            for (lane = 0; lane < LANES; lane = lane + 1)
                if (drv_lane_flows[lane] < 4)
                    opened = 1'b0;
            if (!drv_busy)
                fail({what, ": the stream ended before every lane had segments of four flows"});
        end
        repeat (64) @(negedge clk);
        sample_steady(0, {what, ": steady window start"});

        closing = 1'b0;
        while (!closing) begin
            @(negedge clk);
            for (lane = 0; lane < LANES; lane = lane + 1)
                if (drv_lane_segments[lane] + STEADY_MARGIN >= lane_segments[slot * LANES + lane])
                    closing = 1'b1;
            if (!drv_busy)
                fail({what, ": the stream ended before the steady window closed"});
        end
        sample_steady(1, {what, ": steady window end"});

        total = 0;
        scan_start_ns = steady_ns[0];
        scan_end_ns = steady_ns[LANES];
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            total = total + steady_bytes[LANES + lane] - steady_bytes[lane];
            gbps = gbps + 8.0 * (steady_bytes[LANES + lane] - steady_bytes[lane])
                          / (steady_ns[LANES + lane] - steady_ns[lane]);
            if (steady_ns[lane] > scan_start_ns)
                scan_start_ns = steady_ns[lane];
            if (steady_ns[LANES + lane] < scan_end_ns)
                scan_end_ns = steady_ns[LANES + lane];
        end
        $display("%s: steady window %0.1f to %0.1f ns, %0d bytes scanned in it", what, scan_start_ns, scan_end_ns, total);
    endtask

    task automatic compare_counters();
        logic [31:0] value;
        integer lane;
        integer index;
        if (!has_counters)
            fail("counters.hex is missing for this case");
        for (lane = 0; lane < LANES; lane = lane + 1)
            for (index = 0; index < 4; index = index + 1) begin
                read_counter(lane, index, value);
                if (value !== counter_mem[5 * lane + index])
                    fail($sformatf("lane %0d counter %0d reads %0d, expected %0d", lane, index, value,
                                   counter_mem[5 * lane + index]));
            end
    endtask

    task automatic check_dropped(input integer beats);
        apb_expect(DROPPED_BEATS_ADDR, beats, "DROPPED_BEATS");
        apb_expect(DROPPED_SEGMENTS_ADDR, 32'd0, "DROPPED_SEGMENTS");
    endtask

    // Reads a case (and a second stream for the same automaton), resets,
    // loads and enables.
    task automatic start_case(input string name, input string second);
        read_automaton({cases_dir, "/", name});
        read_counters({cases_dir, "/", name});
        read_stream(0, {cases_dir, "/", name});
        mark_reached(0);
        if (second != "") begin
            read_stream(1, {cases_dir, "/", second});
            mark_reached(1);
        end
        bring_up();
        program_automaton();
        set_enable(1'b1);
        apb_expect(CTRL_ADDR, 32'd1, "CTRL");
    endtask

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------

    // Sustained and peak rates and packet order. The workload and peak
    // figures are taken over the steady window, packet order over the whole
    // pass, since it does not keep four flows waiting in every lane.
    task automatic run_rate(input string name);
        real window_ns;
        real steady_gbps;
        real rate;
        logic steady;
        start_case(name, "");
        drv_valid_pct = 95;
        evt_mode = READY_RANDOM;
        evt_pct = 95;
        steady = (name == "workload" || name == "peak");
        run_measured_pass(0, name, steady, window_ns, steady_gbps);
        if (window_ns <= 0.0)
            fail("empty scanning window");
        rate = 8.0 * set_bytes[0] / window_ns;
        check_dropped(set_dropped[0]);
        if (has_counters)
            compare_counters();
        $display("%s: %0d bytes, %0d events in %0.1f ns, %0.3f Gb/s over the whole pass", name, set_bytes[0],
                 set_events[0], window_ns, rate);
        if (name == "workload") begin
            // Over the steady window, in which every lane holds segments of
            // four flows (steady_window). scan_start_ns and scan_end_ns are
            // its ends, and power is taken between them.
            $display("FIGURE gbps %0.3f", steady_gbps);
            $display("FIGURE lanes %0d", lanes_seen);
            $display("FIGURE scan_start_ns %0.1f", scan_start_ns);
            $display("FIGURE scan_end_ns %0.1f", scan_end_ns);
        end else if (name == "peak") begin
            // over the steady window, in which every lane holds segments of four flows
            $display("FIGURE peak_gbps %0.3f", steady_gbps);
        end else begin
            $display("FIGURE packet_gbps %0.3f", rate);
        end
    endtask

    // Worst case
    //
    // One rule, "aab". Node "aa" has only the b transition and fails to "a",
    // so once a flow has taken its first two bytes every a costs a failure
    // hop and a transition, from the first byte of each segment on. Eight
    // flows in each lane send 64-byte segments of a in turn, never with
    // seg_eof, so a context that ends a segment always finds another flow's
    // segment waiting. A segment then takes 128 turns, and each lost turn
    // shows in the rate.
    localparam integer WORST_FLOWS    = 8;
    localparam integer WORST_SEGMENTS = 64;

    // The window is a multiple of the 10 ns pclk period, so each lane's two
    // counter reads start at the same phase of both clocks and sample the
    // counter exactly WORST_WINDOW cycles apart. It is also a multiple of
    // the 8-cycle pattern in which the four contexts consume four bytes, so
    // a lane that loses no turn counts exactly half a byte a cycle. The end
    // of the window leaves the stream about 10,000 cycles to run.
    localparam integer WORST_WINDOW = 48000;

    task automatic build_worst_automaton();
        integer n;
        for (n = 0; n < 1024; n = n + 1)
            node_word[n] = 128'd0;
        for (n = 0; n < 256; n = n + 1)
            byte_class[n] = 6'd0;
        byte_class["a"] = 6'd1;
        byte_class["b"] = 6'd2;
        node_word[0] = node_entry(64'd1 << 1, 10'd1, 10'd0, 1'b0);
        node_word[1] = node_entry(64'd1 << 1, 10'd2, 10'd0, 1'b0);
        node_word[2] = node_entry(64'd1 << 2, 10'd3, 10'd1, 1'b0);
        node_word[3] = node_entry(64'd0, 10'd0, 10'd0, 1'b1);
        check_automaton();
    endtask

    // Flows lane + 8 * k for k below WORST_FLOWS, segment by segment in
    // turn. Beat i is beat i % 4 of flow i / 4 % 64 in segment i / 256. One
    // flat loop, because Verilator unrolls short nested loops in full.
    task automatic put_worst_stream();
        logic [167:0] beat;
        integer i;
        integer lane;
        set_beats[0] = 0;
        for (i = 0; i < 4 * LANES * WORST_FLOWS * WORST_SEGMENTS; i = i + 1) begin
            beat = 168'd0;
            beat[167:156] = i / 4 % (LANES * WORST_FLOWS);
            beat[153:136] = 4 * (i / (4 * LANES * WORST_FLOWS)) + i % 4;
            beat[133] = (i % 4 == 3);
            beat[131:128] = 4'hF;
            beat[127:0] = {16{8'h61}};
            add_beat(0, beat);
        end
        set_events[0] = 0;
        tally_stream(0);

        // two transitions for each flow's first two bytes, then a hop and a
        // transition for every byte
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            counter_mem[5 * lane + BYTES] = lane_bytes[lane];
            counter_mem[5 * lane + SEGMENTS] = lane_segments[lane];
            counter_mem[5 * lane + 2] = 32'd0;
            counter_mem[5 * lane + 3] = lane_bytes[lane] - 2 * WORST_FLOWS;
        end
        has_counters = 1'b1;
    endtask

    task automatic run_worst();
        logic [31:0] value;
        logic [31:0] first_bytes [0:LANES-1];
        real start_ns;
        real rate;
        real lowest;
        real end_ns;
        integer lane;
        integer sent;
        integer finished;
        integer polls;
        integer counted;
        build_worst_automaton();
        put_worst_stream();
        mark_reached(0);
        bring_up();
        program_automaton();
        set_enable(1'b1);
        drv_valid_pct = 100;
        evt_mode = READY_HIGH;
        clear_counter_base();
        expect_events(0);
        start_stream(0);

        // The four contexts start within a few cycles of each other, and a
        // context that ends a segment while the stage is still refilling
        // after another's take loses turns, until the ends have spread out.
        // That settles within the first 16 segment ends of a lane, so the
        // window opens once every lane has finished four segments of each flow.
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            polls = 0;
            read_counter(lane, SEGMENTS, value);
            while (value < 4 * WORST_FLOWS) begin
                polls = polls + 1;
                if (polls > 400)
                    fail($sformatf("worst case: lane %0d finished only %0d segments", lane, value));
                read_counter(lane, SEGMENTS, value);
            end
        end

        // The reads start 200 ns apart, on the same pclk phase, because a read
        // that starts as soon as the one before has ended samples the counter
        // two pclk cycles later than one that waits.
        start_ns = $realtime + 200.0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            #(start_ns + 200.0 * lane - $realtime);
            read_counter(lane, BYTES, first_bytes[lane]);
        end

        // window end, each lane WORST_WINDOW cycles after its start
        lowest = 1.0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            #(start_ns + 200.0 * lane + WORST_WINDOW * period_ns - $realtime);
            read_counter(lane, BYTES, value);
            counted = value - first_bytes[lane];
            rate = 1.0 * counted / WORST_WINDOW;
            $display("worst: lane %0d consumed %0d bytes in %0d cycles, %0.4f a cycle", lane, counted,
                     WORST_WINDOW, rate);
            if (rate < lowest)
                lowest = rate;
        end

        // every lane still had segments waiting
        if (!drv_busy)
            fail("worst case: the stream ended before the window closed");
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            sent = drv_lane_segments[lane];
            read_counter(lane, SEGMENTS, value);
            finished = value;
            if (sent - finished < WORST_FLOWS)
                fail($sformatf("worst case: lane %0d held %0d unfinished segments at the window end, fewer than %0d",
                               lane, sent - finished, WORST_FLOWS));
        end

        $display("FIGURE worst_bytes_per_cycle %0.4f", lowest);
        if (lowest < 0.5)
            fail($sformatf("worst case scans %0.4f bytes a cycle in its slowest lane, %0.1f turns for each 64-byte segment, below 0.5",
                           lowest, 64.0 / lowest));

        wait_stream_done();
        poll_counters(SEGMENTS, 0, end_ns);
        wait_events("worst case");
        compare_counters();
        check_dropped(0);
    endtask

    // A core reset cut at one of three places, then the fresh stream of
    // slot 1 on the flows of the reset case's after stream.
    task automatic core_reset_cut(input integer cut, input string what);
        logic [31:0] data;
        integer n;
        integer dropped;
        integer first_status;
        logic [31:0] first_data;
        real asserted_ns;
        real released_ns;
        logic [167:0] pending;

        // A beat offered over the reset, and pending events except in a node
        // load, where STATUS.idle has already waited for every event to
        // leave. The driver offers beat drv_next from the next falling edge on.
        evt_mode = READY_LOW;
        n = 0;
        forever begin
            @(posedge clk);
            #(period_ns * 0.3);
            pending = beat_mem[drv_slot * SLOT_BEATS + drv_next];
            if ((evt_valid === 1'b1 || cut == CUT_NODE_LOAD) && seg_valid && drv_busy && drv_next < set_beats[drv_slot]
                    && (cut == CUT_NODE_LOAD
                        || (cut == CUT_SEGMENT_START && pending[137:136] == 2'd0)
                        || (cut == CUT_MID_SEGMENT && pending[137:136] != 2'd0)))
                break;
            n = n + 1;
            if (n > 20000)
                fail({"no cut point with a beat offered, and an event pending outside a node load: ", what});
        end
        rst_n = 1'b0;
        asserted_ns = $realtime;
        evt_mode = READY_HIGH;
        if (cut == CUT_MID_SEGMENT)
            drv_stop_end = 1;
        else
            drv_stop = 1;
        drv_wrap = 0;

        // Beats and events may still be taken on the first two clk edges,
        // by logic that is not yet in reset.
        repeat (2) @(posedge clk);
        #(period_ns * 0.1);
        if (seg_ready !== 1'b0 || evt_valid !== 1'b0)
            fail({"seg_ready or evt_valid is not low after the second clk edge of a core reset: ", what});
        $display("%s: core reset at %0.3f ns, beat of flow %0d offset %0d offered", what, asserted_ns,
                 pending[167:156], pending[153:136]);

        // core registers refuse; ID and unused addresses answer on the APB side
        apb_read(STATUS_ADDR, data, SLVERR);
        apb_read(CTRL_ADDR, data, SLVERR);
        apb_expect(ID_ADDR, ID_VALUE, "ID during a core reset");
        apb_expect(12'h00C, 32'd0, "unused 0x00C during a core reset");
        apb_expect(NODE_COMMIT_ADDR, 32'd0, "NODE_COMMIT read during a core reset");
        apb_expect(COUNTER_ADDR + 12'h01C, 32'd0, "counter index 7 during a core reset");
        while ($realtime < asserted_ns + 400.0)
            @(negedge clk);
        expect_events(1);

        // release with an APB access and a beat in the first cycle
        if (cut != CUT_MID_SEGMENT)
            wait_stream_done();
        @(posedge clk);
        #(period_ns * 0.37);
        rst_n = 1'b1;
        released_ns = $realtime;
        if (cut != CUT_MID_SEGMENT)
            start_stream(1);
        fork
            check_sweep();
        join_none
        if (cut == CUT_NODE_LOAD) begin
            apb_access(1'b1, NODE_WORD_ADDR + 8, ~node_word[0][95:64], first_data, first_status);
        end else begin
            apb_access(1'b0, DROPPED_BEATS_ADDR, 32'd0, first_data, first_status);
            if (first_status == OKAY && first_data !== 32'd0)
                fail($sformatf("DROPPED_BEATS read 0x%08h in the first cycle after a core reset", first_data));
        end
        if (first_status == ABORTED)
            fail("first access after a core reset did not end");
        $display("%s: first access after release ended %s", what, status_name(first_status));

        // The APB side's copy of the core reset releases on the 12th pclk
        // edge after rst_n rises, and core registers refuse until then.
        while ($realtime < released_ns + 130.0)
            @(posedge pclk);
        #1.0;

        // the rest of a cut segment is dropped, then the fresh stream
        dropped = 0;
        if (cut == CUT_MID_SEGMENT) begin
            n = drv_accepted;
            wait_stream_done();
            dropped = drv_accepted - n;
            start_stream(1);
        end

        if (cut == CUT_NODE_LOAD) begin
            // R5: words 0 and 1 were staged before the reset
            apb_write(NODE_WORD_ADDR + 12, ~node_word[0][127:96], OKAY);
            wait_idle("after a core reset");
            apb_access_expect(NODE_COMMIT_ADDR, 32'd0, SLVERR, "NODE_COMMIT after a core reset between words");
        end
        wait_idle("sweep after a core reset");
        set_enable(1'b1);
        wait_stream_done();
        clear_counter_base();
        poll_counters(SEGMENTS, 1, asserted_ns);
        wait_events({what, ": after stream"});
        check_dropped(dropped + set_dropped[1]);
        $display("%s: %0d beats dropped after release, %0d events after", what, dropped, ev_got);
        drv_valid_pct = 100;
        evt_mode = READY_RANDOM;
    endtask

    task automatic run_core_reset();
        logic [31:0] status;
        integer n;
        start_case("reset", "reset/after");
        drv_valid_pct = 100;
        evt_mode = READY_RANDOM;
        evt_pct = 90;

        // (a) between segments in mid-traffic
        expect_events(0);
        start_stream(0);
        while (drv_accepted < set_beats[0] / 3)
            @(negedge clk);
        core_reset_cut(CUT_SEGMENT_START, "core reset between segments");

        // (b) between two beats of a segment
        expect_events(0);
        start_stream(0);
        while (drv_accepted < set_beats[0] / 3)
            @(negedge clk);
        core_reset_cut(CUT_MID_SEGMENT, "core reset inside a segment");

        // (c) between NODE_WORD writes, traffic buffered while disabled
        expect_events(0);
        drv_wrap = 1;
        start_stream(0);
        evt_mode = READY_LOW;
        n = 0;
        while (evt_valid !== 1'b1) begin
            @(negedge clk);
            n = n + 1;
            if (n > 20000)
                fail("no event came before the node load");
        end
        set_enable(1'b0);
        read_status(status);
        n = 0;
        while (!status[0]) begin
            evt_pulse = 1;
            read_status(status);
            n = n + 1;
            if (n > 400)
                fail("STATUS.idle never rose before the node load");
        end
        if (drv_wrapped)
            ev_ignore_all = 1'b1;
        apb_write(NODE_WORD_ADDR, ~node_word[0][31:0], OKAY);
        apb_write(NODE_WORD_ADDR + 4, ~node_word[0][63:32], OKAY);
        core_reset_cut(CUT_NODE_LOAD, "core reset in a node load");
        $display("FIGURE core_reset_events %0d", ev_total);
    endtask

    task automatic run_apb_reset();
        logic [31:0] data;
        integer status;
        start_case("reset", "");
        drv_valid_pct = 95;
        evt_mode = READY_RANDOM;
        evt_pct = 90;

        // mid-traffic, with a counter read in flight
        snapshot_counters(SEGMENTS);
        expect_events(0);
        start_stream(0);
        while (drv_accepted < set_beats[0] / 3)
            @(negedge clk);
        fork
            apb_access(1'b0, COUNTER_ADDR + 4, 32'd0, data, status);
        join_none
        @(posedge pclk);
        assert_apb_reset();
        repeat (30) @(posedge pclk);
        $display("counter read in flight at the APB reset ended %s", status_name(status));
        release_apb_reset();
        apb_expect(CTRL_ADDR, 32'd1, "CTRL in the first cycle after an APB reset");
        wait_stream_done();
        poll_counters(SEGMENTS, 0, scan_end_ns);
        wait_events("stream across an APB reset");
        check_dropped(set_dropped[0]);

        // in a node load, with a word write in flight
        set_enable(1'b0);
        wait_idle("before the node load");
        apb_write(NODE_WORD_ADDR, ~node_word[0][31:0], OKAY);
        apb_write(NODE_WORD_ADDR + 4, ~node_word[0][63:32], OKAY);
        fork
            apb_access(1'b1, NODE_WORD_ADDR + 8, ~node_word[0][95:64], data, status);
        join_none
        @(posedge pclk);
        assert_apb_reset();
        repeat (20) @(posedge pclk);
        $display("NODE_WORD2 write in flight at the APB reset ended %s", status_name(status));
        release_apb_reset();
        apb_write(NODE_WORD_ADDR + 12, ~node_word[0][127:96], OKAY);
        apb_access_expect(NODE_COMMIT_ADDR, 32'd0, SLVERR, "NODE_COMMIT after an APB reset between words");
        apb_expect(CTRL_ADDR, 32'd0, "CTRL after the node load");

        // the automaton is unchanged: the stream again from the root
        set_enable(1'b1);
        run_pass(0, "stream after the refused commit");
        $display("FIGURE apb_reset_events %0d", ev_total);
    endtask

    task automatic run_reload();
        logic [31:0] status;
        logic [31:0] value;
        logic [31:0] first_counts [0:5*LANES-1];
        logic [31:0] base_counts [0:5*LANES-1];
        logic stalled;
        integer lane;
        integer k;
        start_case("reload", "");
        read_stream(1, {cases_dir, "/reload/second"});
        read_counters({cases_dir, "/reload"});
        drv_valid_pct = 95;
        evt_mode = READY_RANDOM;
        evt_pct = 95;

        // refused while enabled, under traffic
        snapshot_counters(SEGMENTS);
        expect_events(0);
        start_stream(0);
        while (drv_accepted < set_beats[0] / 3)
            @(negedge clk);
        refused_writes("while enabled");
        wait_stream_done();
        poll_counters(SEGMENTS, 0, scan_end_ns);
        wait_events("first stream");
        compare_counters();

        // refused while disabled and a context waits on a full event FIFO
        snapshot_counters(STALLS);
        snapshot_counters(SEGMENTS);
        ev_ignore_all = 1'b1;
        evt_mode = READY_LOW;
        drv_wrap = 1;
        start_stream(0);
        stalled = 1'b0;
        while (!stalled) begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                read_counter(lane, STALLS, value);
                if (value != counter_base[5 * lane + STALLS])
                    stalled = 1'b1;
            end
            if (drv_wrapped > 4 && !stalled)
                fail("no lane stalled on a full event FIFO after four passes of the reload stream");
        end
        drv_wrap = 0;
        drv_stop_end = 1;
        set_enable(1'b0);
        read_status(status);
        if (status[0])
            fail("STATUS.idle is 1 while a context waits on a full event FIFO");
        refused_writes("while not idle");
        read_status(status);
        if (status[0])
            fail("STATUS.idle rose while evt_ready was held low");
        evt_mode = READY_RANDOM;
        set_enable(1'b1);
        wait_stream_done();
        poll_counters(SEGMENTS, 0, scan_end_ns);
        set_enable(1'b0);
        wait_idle("after the second pass");

        // nothing changed: the first stream again from the root
        set_enable(1'b1);
        run_pass(0, "first stream after refused writes");

        // the reload; the second counters.hex counts both streams
        set_enable(1'b0);
        wait_idle("before the reload");
        read_automaton({cases_dir, "/reload/second"});
        mark_reached(1);
        program_automaton();
        set_enable(1'b1);
        for (lane = 0; lane < LANES; lane = lane + 1)
            for (k = 0; k < 4; k = k + 1) begin
                first_counts[5 * lane + k] = counter_mem[5 * lane + k];
                read_counter(lane, k, base_counts[5 * lane + k]);
            end
        run_pass(1, "second stream");
        read_counters({cases_dir, "/reload/second"});
        if (!has_counters)
            fail("reload/second/counters.hex is missing");
        for (lane = 0; lane < LANES; lane = lane + 1)
            for (k = 0; k < 4; k = k + 1) begin
                read_counter(lane, k, value);
                value = value - base_counts[5 * lane + k];
                if (value !== counter_mem[5 * lane + k] - first_counts[5 * lane + k])
                    fail($sformatf("lane %0d counter %0d moved by %0d over the second stream, expected %0d", lane, k,
                                   value, counter_mem[5 * lane + k] - first_counts[5 * lane + k]));
            end
        $display("FIGURE reload_events %0d", ev_total);
    endtask

    // Every byte value in every lane under two class tables whose classes are
    // complements, so each table bit is seen at 0 and at 1. Every byte raises
    // an event that names its class, and probe rules reach all four banks.
    task automatic run_alphabet();
        start_case("alphabet", "");
        read_stream(1, {cases_dir, "/alphabet/second"});
        drv_valid_pct = 95;
        evt_mode = READY_RANDOM;
        evt_pct = 90;
        run_pass(0, "first class table");
        compare_counters();
        check_dropped(set_dropped[0]);

        set_enable(1'b0);
        wait_idle("before the second class table");
        read_automaton({cases_dir, "/alphabet/second"});
        read_counters({cases_dir, "/alphabet/second"});
        mark_reached(1);
        program_automaton();
        set_enable(1'b1);
        run_pass(1, "second class table");
        compare_counters();
        check_dropped(set_dropped[0] + set_dropped[1]);
        $display("FIGURE alphabet_events %0d", ev_total);
    endtask

    task automatic run_backpressure();
        logic [31:0] value;
        integer lane;
        integer stalls;
        start_case("backpressure", "");
        drv_valid_pct = 95;
        evt_mode = READY_STRETCH;
        snapshot_counters(SEGMENTS);
        expect_events(0);
        start_stream(0);

        // counter reads go on while the event output is held
        while (drv_accepted < set_beats[0] / 3 && drv_busy)
            @(negedge clk);
        evt_mode = READY_LOW;
        repeat (1500) @(negedge clk);
        for (lane = 0; lane < LANES; lane = lane + 1)
            read_counter(lane, STALLS, value);
        evt_mode = READY_STRETCH;

        wait_stream_done();
        poll_counters(SEGMENTS, 0, scan_end_ns);
        evt_mode = READY_RANDOM;
        evt_pct = 50;
        wait_events("backpressure");
        check_dropped(set_dropped[0]);
        if (has_counters)
            compare_counters();
        stalls = 0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            read_counter(lane, STALLS, value);
            stalls = stalls + value;
        end
        if (stalls == 0)
            fail("no stall turns counted under event back-pressure");
        $display("FIGURE backpressure_stall_turns %0d", stalls);
    endtask

    // The short case with stray beats, and flows at the top of the ID range.
    task automatic run_short();
        integer flow;
        integer used [0:FLOWS-1];
        integer fd;
        integer code;
        logic [167:0] beat;
        for (flow = 0; flow < FLOWS; flow = flow + 1) begin
            flow_map[flow] = flow;
            used[flow] = 0;
        end
        fd = open_file({cases_dir, "/short/beats.hex"});
        code = $fscanf(fd, "%h", beat);
        while (code == 1) begin
            used[beat[167:156]] = 1;
            code = $fscanf(fd, "%h", beat);
        end
        $fclose(fd);
        for (flow = 0; flow < 4088; flow = flow + 1) begin
            if (used[flow] && flow % LANES == 7 && !used[4095] && flow_map[4095] == 4095) begin
                flow_map[flow] = 4095;
                flow_map[4095] = flow;
            end
            if (used[flow] && flow % LANES == 0 && !used[4088] && flow_map[4088] == 4088) begin
                flow_map[flow] = 4088;
                flow_map[4088] = flow;
            end
        end
        note("LANES is 8, so every 12-bit flow ID is supported and DROPPED_SEGMENTS must stay 0");
        start_case("short", "");
        drv_valid_pct = 90;
        drv_stray_gap = 3;
        evt_mode = READY_RANDOM;
        evt_pct = 80;
        run_pass(0, "short segments");
        check_dropped(set_dropped[0] + drv_strays);
        if (has_counters)
            compare_counters();
        $display("FIGURE short_dropped_beats %0d", set_dropped[0] + drv_strays);
    endtask

    task automatic run_counters();
        string name;
        logic [31:0] value;
        logic [31:0] held [0:5*LANES-1];
        integer lane;
        integer index;
        integer k;
        integer checked;
        if (!$value$plusargs("case=%s", name))
            name = "reload";
        read_automaton({cases_dir, "/", name});
        read_counters({cases_dir, "/", name});
        read_stream(0, {cases_dir, "/", name});
        mark_reached(0);
        if (!has_counters)
            fail({"counters.hex is missing for case ", name});
        bring_up();
        apb_expect(STATUS_ADDR, 32'd1, "STATUS after reset");

        // write-only registers read 0, staged or not
        for (k = 0; k < 4; k = k + 1) begin
            apb_write(NODE_WORD_ADDR + 4 * k, 32'hA5C3_0000 + k, OKAY);
            apb_expect(NODE_WORD_ADDR + 4 * k, 32'd0, "NODE_WORD");
        end
        apb_expect(NODE_COMMIT_ADDR, 32'd0, "NODE_COMMIT");
        apb_expect(CLASS_ADDR, 32'd0, "CLASS");

        program_automaton();
        set_enable(1'b1);
        evt_mode = READY_RANDOM;
        evt_pct = 90;
        drv_valid_pct = 95;
        run_pass(0, name);
        compare_counters();
        check_dropped(set_dropped[0]);
        checked = 32;

        // ID, unused addresses and the lanes past LANES
        apb_expect(ID_ADDR, ID_VALUE, "ID");
        apb_expect(12'h003, ID_VALUE, "ID with address bits 1:0 set");
        apb_expect(12'h007, 32'd1, "CTRL with address bits 1:0 set");
        apb_expect(12'h00C, 32'd0, "unused 0x00C");
        apb_expect(12'h028, 32'd0, "unused 0x028");
        apb_expect(12'h03C, 32'd0, "unused 0x03C");
        apb_expect(12'h048, 32'd0, "unused 0x048");
        apb_expect(12'h0FC, 32'd0, "unused 0x0FC");
        for (lane = 0; lane < LANES; lane = lane + 1)
            for (index = 5; index < 8; index = index + 1)
                apb_expect(COUNTER_ADDR + 32 * lane + 4 * index, 32'd0, "unused counter index");
        apb_expect(12'h200, 32'd0, "lane 8 counter 0");
        apb_expect(12'h2E4, 32'd0, "lane 15 counter 1");
        apb_expect(12'h400, 32'd0, "unused 0x400");
        apb_expect(12'hFFC, 32'd0, "unused 0xFFC");

        // writes to read-only and unused addresses change nothing
        for (lane = 0; lane < LANES; lane = lane + 1)
            for (index = 0; index < 5; index = index + 1)
                read_counter(lane, index, held[5 * lane + index]);
        apb_write(ID_ADDR, 32'hFFFF_FFFF, OKAY);
        apb_write(STATUS_ADDR, 32'hFFFF_FFFF, OKAY);
        apb_write(DROPPED_BEATS_ADDR, 32'hFFFF_FFFF, OKAY);
        apb_write(DROPPED_SEGMENTS_ADDR, 32'hFFFF_FFFF, OKAY);
        apb_write(12'h00C, 32'hFFFF_FFFF, OKAY);
        apb_write(12'h048, 32'hFFFF_FFFF, OKAY);
        apb_write(12'h200, 32'hFFFF_FFFF, OKAY);
        for (lane = 0; lane < LANES; lane = lane + 1)
            apb_write(COUNTER_ADDR + 32 * lane + 4 * (lane % 5), 32'h0BAD_0000 + lane, OKAY);
        apb_expect(ID_ADDR, ID_VALUE, "ID after a write");
        apb_expect(CTRL_ADDR, 32'd1, "CTRL after writes elsewhere");
        check_dropped(set_dropped[0]);
        for (lane = 0; lane < LANES; lane = lane + 1)
            for (index = 0; index < 5; index = index + 1) begin
                read_counter(lane, index, value);
                if (value !== held[5 * lane + index])
                    fail($sformatf("lane %0d counter %0d changed from %0d to %0d while idle", lane, index,
                                   held[5 * lane + index], value));
                checked = checked + 1;
            end
        $display("FIGURE counters_checked %0d", checked);
    endtask

    // ------------------------------------------------------------------
    // Directed runs: last-byte events, starts inside an open segment, idle,
    // short and unaligned resets, the reset domain of CTRL.enable, the gated
    // tables, the credit count after many break-ins, and core resets against
    // waiting events and a transfer's response
    // ------------------------------------------------------------------

    // A lane scans a lone flow at one byte a turn of four cycles, so a
    // segment takes about 256 cycles. Its events may take this much longer.
    localparam integer EVENT_CYCLES = 200;
    localparam integer RULE_NODE    = 3;

    function automatic [127:0] node_entry(input [63:0] bitmap, input [9:0] base, input [9:0] failure,
                                          input logic match);
        logic [5:0] below16;
        logic [5:0] below32;
        logic [5:0] below48;
        below16 = popcount16(bitmap[15:0]);
        below32 = below16 + popcount16(bitmap[31:16]);
        below48 = below32 + popcount16(bitmap[47:32]);
        node_entry = {25'd0, below48, below32, below16, match, failure, base, bitmap};
    endfunction

    // one rule, "abc"; every other byte is class 0, which the root keeps
    task automatic build_rule_automaton();
        integer n;
        for (n = 0; n < 1024; n = n + 1)
            node_word[n] = 128'd0;
        for (n = 0; n < 256; n = n + 1)
            byte_class[n] = 6'd0;
        byte_class["a"] = 6'd1;
        byte_class["b"] = 6'd2;
        byte_class["c"] = 6'd3;
        node_word[0] = node_entry(64'd1 << 1, 10'd1, 10'd0, 1'b0);
        node_word[1] = node_entry(64'd1 << 2, 10'd2, 10'd0, 1'b0);
        node_word[2] = node_entry(64'd1 << 3, 10'd3, 10'd0, 1'b0);
        node_word[3] = node_entry(64'd0, 10'd0, 10'd0, 1'b1);
        check_automaton();
    endtask

    // One full segment of "x" with the rule at bytes 20 to 22 and 61 to 63,
    // so its last transition enters the match node, and its two events.
    task automatic put_rule_segment(input integer slot, input [11:0] flow, input [17:0] offset, input logic eof);
        logic [7:0] payload [0:63];
        logic [167:0] beat;
        logic [21:0] first_byte;
        integer b;
        integer k;
        integer lane;
        for (b = 0; b < 64; b = b + 1)
            payload[b] = "x";
        for (k = 0; k < 3; k = k + 1) begin
            payload[20 + k] = "a" + k;
            payload[61 + k] = "a" + k;
        end

        for (k = 0; k < 4; k = k + 1) begin
            beat = 168'd0;
            beat[167:156] = flow;
            beat[153:136] = offset + k;
            beat[133] = (k == 3);
            beat[132] = eof && (k == 3);
            beat[131:128] = 4'hF;
            for (b = 0; b < 16; b = b + 1)
                beat[8 * b +: 8] = payload[16 * k + b];
            beat_mem[slot * SLOT_BEATS + k] = beat;
        end

        first_byte = 16 * offset;
        event_mem[slot * SLOT_EVENTS]     = {flow, first_byte + 22'd22, RULE_NODE[9:0]};
        event_mem[slot * SLOT_EVENTS + 1] = {flow, first_byte + 22'd63, RULE_NODE[9:0]};
        set_beats[slot] = 4;
        set_events[slot] = 2;
        set_bytes[slot] = 64;
        set_segments[slot] = 1;
        set_dropped[slot] = 0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            lane_bytes[slot * LANES + lane] = (lane == flow % LANES) ? 64 : 0;
            lane_segments[slot * LANES + lane] = (lane == flow % LANES) ? 1 : 0;
        end
    endtask

    // A match on the last byte of a segment without seg_eof leaves without
    // the flow's next segment, and a reload does not lose it.
    task automatic run_last_byte();
        logic [31:0] value;
        logic [31:0] finished;
        integer n;
        integer lane;
        integer left_before;
        build_rule_automaton();
        put_rule_segment(0, 12'd13, 18'd0, 1'b0);
        put_rule_segment(1, 12'd42, 18'd8, 1'b0);
        mark_reached(0);
        mark_reached(1);
        bring_up();
        program_automaton();
        set_enable(1'b1);
        evt_mode = READY_HIGH;

        // the sender pauses after the segment
        expect_events(0);
        start_stream(0);
        wait_stream_done();
        n = 0;
        while (ev_got < ev_target) begin
            @(negedge clk);
            n = n + 1;
            if (n > 256 + EVENT_CYCLES)
                fail($sformatf("flow 13: no event for the match on byte 63 of a segment without seg_eof %0d cycles after its last beat (%0d of %0d events)",
                               256 + EVENT_CYCLES, ev_got, ev_target));
        end
        $display("last byte: flow 13's events out %0d cycles after the segment's last beat", n);
        repeat (EVENT_CYCLES) @(negedge clk);
        check_events_complete("flow 13");

        // the same on flow 42, then a reload once the lane has finished it
        lane = 42 % LANES;
        read_counter(lane, SEGMENTS, finished);
        expect_events(1);
        start_stream(1);
        wait_stream_done();
        n = 0;
        read_counter(lane, SEGMENTS, value);
        while (value == finished) begin
            n = n + 1;
            if (n > 100)
                fail("flow 42: the lane did not finish its segment");
            read_counter(lane, SEGMENTS, value);
        end
        left_before = ev_got;
        set_enable(1'b0);
        wait_idle("reload after a segment ending on a match");
        program_automaton();
        set_enable(1'b1);
        repeat (128 + 256 + EVENT_CYCLES) @(negedge clk);
        $display("last byte: %0d of flow 42's %0d events had left when the reload started", left_before, ev_target);
        check_events_complete("flow 42, reloaded after its segment");
    endtask

    // Events held by evt_ready keep STATUS.idle at 0 until the last one has
    // left. In the worst case every lane ends with four events queued and no
    // context busy.
    task automatic run_idle_events();
        logic [31:0] status;
        real end_ns;
        integer polls;
        start_case("worst", "");
        drv_valid_pct = 100;
        evt_mode = READY_LOW;

        snapshot_counters(SEGMENTS);
        expect_events(0);
        start_stream(0);
        wait_stream_done();
        poll_counters(SEGMENTS, 0, end_ns);
        set_enable(1'b0);
        for (polls = 0; polls < 8; polls = polls + 1) begin
            read_status(status);
            if (status[0])
                fail($sformatf("STATUS.idle reads 1 while %0d of %0d events wait for evt_ready",
                               ev_target - ev_got, ev_target));
        end

        // slow drain, about one event in 33 cycles
        evt_mode = READY_RANDOM;
        evt_pct = 3;
        polls = 0;
        read_status(status);
        while (!status[0]) begin
            polls = polls + 1;
            if (polls > 400)
                fail($sformatf("STATUS.idle never rose; %0d of %0d events out", ev_got, ev_target));
            read_status(status);
        end
        if (ev_got != ev_target)
            fail($sformatf("STATUS.idle reads 1 while %0d of %0d events have not left",
                           ev_target - ev_got, ev_target));
        $display("idle events: STATUS.idle 0 for %0d reads while the events drained, then 1 with all %0d out",
                 polls + 8, ev_target);
        check_events_complete("events drained before idle");
    endtask

    // A 3 ns core reset just after a pclk edge, in a counter read. The read
    // and the access after it must each end within 20 pclk cycles.
    task automatic run_short_reset();
        logic [31:0] data;
        logic [31:0] counted;
        logic [31:0] after;
        integer status;
        integer next_status;
        integer edge_index;
        integer lane;
        integer n;
        logic access_done;
        real done_ns;
        real pulse_ns;
        build_rule_automaton();
        put_rule_segment(0, 12'd7, 18'd0, 1'b1);
        mark_reached(0);
        bring_up();
        program_automaton();
        lane = 7 % LANES;

        // the reset lands 1 to 8 pclk edges into the read
        for (edge_index = 1; edge_index <= 8; edge_index = edge_index + 1) begin
            set_enable(1'b1);
            expect_events(0);
            start_stream(0);
            wait_stream_done();
            n = 0;
            while (ev_got < ev_target) begin
                @(negedge clk);
                n = n + 1;
                if (n > 256 + EVENT_CYCLES)
                    fail("flow 7: its events did not leave");
            end
            read_counter(lane, BYTES, counted);
            if (counted !== 32'd64)
                fail($sformatf("lane %0d counted %0d bytes of a 64-byte segment after a core reset", lane, counted));

            access_done = 1'b0;
            apb_timeout = 30;
            fork
                begin
                    apb_access(1'b0, COUNTER_ADDR + 32 * lane + 4 * BYTES, 32'd0, data, status);
                    done_ns = $realtime;
                    access_done = 1'b1;
                end
            join_none
            repeat (edge_index) @(posedge pclk);
            #0.5;
            rst_n = 1'b0;
            pulse_ns = $realtime;
            #3.0;
            rst_n = 1'b1;
            while (!access_done)
                @(negedge clk);
            apb_timeout = 100;
            if (done_ns - 1.0 > pulse_ns + 200.0)
                fail($sformatf("counter read ended %0.1f ns after a 3 ns core reset, over 20 pclk cycles",
                               done_ns - 1.0 - pulse_ns));
            if (status == OKAY && data !== counted && data !== 32'd0)
                fail($sformatf("counter read across a 3 ns core reset returned %0d, neither %0d nor 0", data, counted));

            // the next access at once, then one after the reset has certainly ended
            apb_timeout = 20;
            apb_access(1'b0, CTRL_ADDR, 32'd0, after, next_status);
            apb_timeout = 100;
            if (next_status == OKAY && after !== 32'd0)
                fail($sformatf("CTRL reads 0x%08h after a core reset", after));
            $display("short reset %0d pclk edges into a counter read: read ended %s, the next access %s",
                     edge_index, status_name(status), status_name(next_status));
            while ($realtime < pulse_ns + 200.0)
                @(negedge clk);
            apb_expect(CTRL_ADDR, 32'd0, "CTRL 20 pclk cycles after a 3 ns core reset");
        end
        wait_idle("after the short resets");
    endtask

    // rst_n falls 0.3 of a period after a clk edge with both ports high.
    // They must fall on a clk edge, by the second after rst_n.
    task automatic run_reset_edge();
        integer n;
        integer seg_edge;
        integer evt_edge;
        real asserted_ns;
        real end_ns;
        start_case("backpressure", "");
        drv_valid_pct = 100;
        evt_mode = READY_RANDOM;
        evt_pct = 50;

        expect_events(0);
        start_stream(0);
        while (drv_accepted < set_beats[0] / 3)
            @(negedge clk);
        n = 0;
        forever begin
            @(posedge clk);
            #(period_ns * 0.3);
            if (seg_valid && seg_ready === 1'b1 && evt_valid === 1'b1)
                break;
            n = n + 1;
            if (n > 20000)
                fail("seg_ready and evt_valid were never high together with a beat offered");
        end
        rst_n = 1'b0;
        asserted_ns = $realtime;
        drv_stop = 1;

        seg_edge = 0;
        evt_edge = 0;
        for (n = 1; n <= 4; n = n + 1) begin
            @(posedge clk);
            #(period_ns * 0.1);
            if (seg_edge == 0 && seg_ready === 1'b0)
                seg_edge = n;
            if (evt_edge == 0 && evt_valid === 1'b0)
                evt_edge = n;
        end
        $display("reset edge: rst_n fell at %0.3f ns; seg_ready low from rising edge %0d after it, evt_valid from edge %0d",
                 asserted_ns, seg_edge, evt_edge);
        repeat (40) @(negedge clk);
        wait_stream_done();
        release_core_reset();
        check_sweep();
        apb_expect(CTRL_ADDR, 32'd0, "CTRL after a core reset");
        set_enable(1'b1);

        // the whole stream again; every flow starts at the root after the sweep
        clear_counter_base();
        expect_events(0);
        start_stream(0);
        wait_stream_done();
        poll_counters(SEGMENTS, 0, end_ns);
        evt_mode = READY_HIGH;
        wait_events("stream after a core reset between clk edges");
        compare_counters();
        check_dropped(set_dropped[0]);
    endtask

    logic events_barred = 1'b0;

    always @(negedge clk)
        if (judge && events_barred && evt_valid === 1'b1)
            fail("evt_valid rose while CTRL.enable was 0 after a core reset");

    // CTRL.enable is core logic: an APB reset alone leaves it set and the
    // lanes matching, a core reset alone clears it and the lanes then buffer
    // segments without dispatching until the host sets it again.
    task automatic run_enable_domain();
        logic [31:0] value;
        integer n;
        integer held;
        integer full;
        integer lane;
        integer events_before;
        real end_ns;
        start_case("worst", "");
        drv_valid_pct = 100;
        evt_mode = READY_RANDOM;
        evt_pct = 90;

        // APB reset alone under traffic
        snapshot_counters(SEGMENTS);
        expect_events(0);
        start_stream(0);
        while (drv_accepted < set_beats[0] / 3)
            @(negedge clk);
        @(posedge pclk);
        #2.1;
        presetn = 1'b0;
        events_before = ev_got;
        repeat (4) @(posedge pclk);
        release_apb_reset();
        apb_expect(CTRL_ADDR, 32'd1, "CTRL after an APB reset alone");
        wait_stream_done();
        poll_counters(SEGMENTS, 0, end_ns);
        wait_events("stream across an APB reset");
        if (ev_got == events_before)
            fail("no event left after the APB reset");
        compare_counters();

        // core reset alone under traffic
        expect_events(0);
        start_stream(0);
        while (drv_accepted < set_beats[0] / 3)
            @(negedge clk);
        @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        drv_stop = 1;
        repeat (20) @(negedge clk);
        wait_stream_done();
        release_core_reset();
        check_sweep();
        apb_expect(CTRL_ADDR, 32'd0, "CTRL after a core reset alone");

        // Segments are taken until a lane's 16 slots are full, and none is
        // dispatched. A lane can be sent more than 16, because the beats of
        // its next segment wait in the ingress buffer.
        events_barred = 1'b1;
        clear_counter_base();
        expect_events(0);
        start_stream(0);
        held = 0;
        n = 0;
        while (held < 500) begin
            @(negedge clk);
            held = (seg_valid && seg_ready !== 1'b1) ? held + 1 : 0;
            n = n + 1;
            if (n > 20000)
                fail("the stream did not stall while CTRL.enable was 0 after a core reset");
        end
        full = 0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (drv_lane_segments[lane] >= 16)
                full = full + 1;
            read_counter(lane, BYTES, value);
            if (value != 32'd0)
                fail($sformatf("lane %0d consumed %0d bytes while CTRL.enable was 0 after a core reset", lane, value));
            read_counter(lane, SEGMENTS, value);
            if (value != 32'd0)
                fail($sformatf("lane %0d finished %0d segments while CTRL.enable was 0 after a core reset", lane, value));
        end
        if (full == 0)
            fail("the stream stalled before any lane held 16 segments");
        $display("enable domain: %0d beats taken while enable was 0, %0d lanes sent 16 segments or more, nothing scanned",
                 drv_accepted, full);
        events_barred = 1'b0;

        set_enable(1'b1);
        wait_stream_done();
        poll_counters(SEGMENTS, 0, end_ns);
        wait_events("stream after a core reset and enable");
        compare_counters();
        check_dropped(set_dropped[0]);
    endtask

    // Class table and match-flag copy
    //
    // Both tables sit behind per-group clock gates and show only through
    // matching. Every byte value is sent in every lane under a class table
    // and then under its complement, to an automaton in which each class
    // enters its own flagged node. Two chains of 64 nodes, each with two
    // nodes of opposite flags in every group of 32 flags, then end one
    // segment each without seg_eof, so those events come from the flag copy.
    // A last pass on the second chain makes segments end while a segment-end
    // lookup is held.
    //
    // The five passes share one place for each call, because Verilator
    // copies a task's body into every place that calls it.
    localparam integer TABLE_PASSES = 5;
    localparam integer CHAIN_NODES  = 64;
    localparam [7:0]   FILL_BYTE    = 8'h00;
    localparam [7:0]   STEP_BYTE    = 8'h01;

    logic flow_sent [0:FLOWS-1];

    function automatic integer child_node(input [127:0] word, input [5:0] class_index);
        integer group;
        group = class_index[5:4];
        child_node = word[73:64] + popcount16(word[16 * group +: 16] & ((16'd1 << class_index[3:0]) - 16'd1));
        if (group == 1)
            child_node = child_node + word[90:85];
        else if (group == 2)
            child_node = child_node + word[96:91];
        else if (group == 3)
            child_node = child_node + word[102:97];
    endfunction

    // Chain node k sits in group g = k / 2, with its flag set for even k.
    // The first chain (pass 2) takes members 5g + 20 (set) and 5g + 4
    // (clear), modulo 32, and the second 5g + 8 (set) and 5g + 24 (clear),
    // so four members of every group are tested, at places that move from
    // group to group.
    function automatic integer chain_node(input integer pass, input integer k);
        integer group;
        integer offset;
        group = k / 2;
        if (pass == 2)
            offset = (k % 2 == 0) ? 20 : 4;
        else
            offset = (k % 2 == 0) ? 8 : 24;
        chain_node = 32 * group + (5 * group + offset) % 32;
    endfunction

    function automatic integer chain_index(input integer pass, input integer node);
        integer k;
        chain_index = -1;
        for (k = 2 * (node / 32); k < 2 * (node / 32) + 2; k = k + 1)
            if (chain_node(pass, k) == node)
                chain_index = k;
    endfunction

    // Class passes: the root takes every class c to node 1 + c, whose flag
    // is set and which has no transitions, so the next byte hops back to
    // the root. Chains: STEP_BYTE moves from the root along the chain, and
    // FILL_BYTE keeps the root.
    task automatic build_table_automaton(input integer pass);
        integer n;
        integer k;
        logic [7:0] value;
        logic [63:0] bitmap;
        logic [9:0] base;
        logic match;
        logic [5:0] step_class;
        if (pass < 2)
            for (n = 0; n < 256; n = n + 1) begin
                value = n;
                byte_class[n] = value[5:0] ^ {3{value[7:6]}} ^ {6{pass == 1}};
            end
        step_class = byte_class[STEP_BYTE];
        if (pass >= 2 && byte_class[FILL_BYTE] == step_class)
            fail("the fill and step bytes share a class");

        for (n = 0; n < 1024; n = n + 1) begin
            bitmap = 64'd0;
            base = 10'd0;
            match = 1'b0;
            k = chain_index(pass, n);
            if (pass < 2 && n == 0) begin
                bitmap = {64{1'b1}};
                base = 10'd1;
            end else if (pass < 2) begin
                match = n <= 64;
            end else if (n == 0) begin
                bitmap = 64'd1 << step_class;
                base = chain_node(pass, 0);
            end else if (k >= 0) begin
                bitmap = (k < CHAIN_NODES - 1) ? 64'd1 << step_class : 64'd0;
                base = (k < CHAIN_NODES - 1) ? chain_node(pass, k + 1) : 0;
                match = k % 2 == 0;
            end
            node_word[n] = node_entry(bitmap, base, 10'd0, match);
        end
    endtask

    // Class passes: sixteen flows in each lane, each sending one beat with
    // seg_eof, so every lane sees the 256 byte values and fills its 16
    // slots once. Chains: segment k is the first of flow k and ends with
    // k + 1 step bytes, so its last byte enters chain node k. Held lookups:
    // in each lane, a segment whose last 40 bytes walk chain nodes 0 to 39
    // (20 events, more than the lane's FIFO and its share of the merge tree
    // hold), then four segments that end with one step byte, on flagged
    // chain node 0.
    task automatic put_table_stream(input integer pass, input integer slot);
        logic [167:0] beat;
        integer beats;
        integer i;
        integer b;
        integer k;
        integer q;
        integer steps;
        beats = (pass < 2) ? 16 * LANES : (pass < 4) ? 4 * CHAIN_NODES : 4 * 5 * LANES;
        for (i = 0; i < beats; i = i + 1) begin
            k = (pass < 2) ? i / LANES : i / 4;
            q = (pass < 2) ? 0 : i % 4;
            steps = (pass < 4) ? k + 1 : (k < LANES) ? 40 : 1;
            beat = 168'd0;
            if (pass < 2)
                beat[167:156] = i;
            else if (pass < 4)
                beat[167:156] = k;
            else
                beat[167:156] = CHAIN_NODES + k;
            beat[153:136] = (pass == 4) ? q : 4 * k + q;
            beat[133] = (pass < 2) || (q == 3);
            beat[132] = (pass < 2);
            beat[131:128] = 4'hF;
            for (b = 0; b < 16; b = b + 1)
                beat[8 * b +: 8] = (pass < 2) ? 16 * k + b : (16 * q + b >= 64 - steps) ? STEP_BYTE : FILL_BYTE;
            beat_mem[slot * SLOT_BEATS + i] = beat;
        end
        set_beats[slot] = beats;
    endtask

    // Expected events of a slot's stream, from the node words and classes
    // as they stand. Flows are walked one at a time from the root, so each
    // flow's events are listed together and in order. The beats of a
    // segment belong to the flow of the beat that opened it.
    task automatic walk_events(input integer slot);
        integer flow;
        integer segment_flow;
        integer i;
        integer b;
        integer length;
        integer node;
        integer steps;
        integer count;
        logic [5:0] class_index;
        logic [127:0] word;
        logic [167:0] beat;
        logic [21:0] offset;
        logic in_segment;
        logic ends;
        for (flow = 0; flow < FLOWS; flow = flow + 1)
            flow_sent[flow] = 1'b0;
        for (i = slot * SLOT_BEATS; i < slot * SLOT_BEATS + set_beats[slot]; i = i + 1)
            flow_sent[beat_mem[i][167:156]] = 1'b1;

        count = 0;
        for (flow = 0; flow < FLOWS; flow = flow + 1) begin
            if (flow_sent[flow]) begin
                node = 0;
                in_segment = 1'b0;
                segment_flow = 0;
                for (i = slot * SLOT_BEATS; i < slot * SLOT_BEATS + set_beats[slot]; i = i + 1) begin
                    beat = beat_mem[i];
                    if (in_segment || beat[137:136] == 2'b00) begin
                        if (!in_segment)
                            segment_flow = beat[167:156];
                        ends = beat[133] || beat[137:136] == 2'b11;
                        in_segment = !ends;
                        if (segment_flow == flow) begin
                            length = (ends && beat[132]) ? beat[131:128] + 1 : 16;
                            for (b = 0; b < length; b = b + 1) begin
                                class_index = byte_class[beat[8 * b +: 8]];
                                offset = {beat[153:136], 4'd0} + b;
                                steps = 0;
                                forever begin
                                    word = node_word[node];
                                    steps = steps + 1;
                                    if (word[class_index]) begin
                                        node = child_node(word, class_index);
                                        if (node_word[node][84]) begin
                                            event_mem[slot * SLOT_EVENTS + count] = {flow[11:0], offset, node[9:0]};
                                            count = count + 1;
                                        end
                                        break;
                                    end else if (node == 0 || steps > 1024) begin
                                        break;
                                    end else begin
                                        node = word[83:74];
                                    end
                                end
                            end
                            if (ends && beat[132])
                                node = 0;
                        end
                    end
                end
            end
        end
        set_events[slot] = count;
    endtask

    task automatic run_tables();
        string what [0:TABLE_PASSES-1];
        integer counts [0:TABLE_PASSES-1];
        integer pass;
        integer slot;
        what = '{"class table", "complemented class table", "first flag chain", "second flag chain",
                 "segment ends behind a held lookup"};
        for (pass = 0; pass < TABLE_PASSES; pass = pass + 1) begin
            slot = pass % 2;
            if (pass < 4) begin
                build_table_automaton(pass);
                check_automaton();
            end
            put_table_stream(pass, slot);
            walk_events(slot);
            mark_reached(slot);

            // bring-up, then a reload before each new table
            if (pass == 0) begin
                bring_up();
            end else if (pass < 4) begin
                set_enable(1'b0);
                wait_idle({"before the ", what[pass]});
            end
            if (pass < 4) begin
                program_tables(pass != 1, pass < 2);
                set_enable(1'b1);
            end

            // The chain passes give the event output 30% of cycles, so that
            // segment-end lookups meet a full event FIFO. In the last pass
            // the first segment in each lane fills the FIFO while evt_ready
            // is low, and the other four end while a lookup is held. The
            // 1,000 cycles cover the five segments of a lane. Every segment
            // here raises events, so the events alone show that a pass is over.
            evt_mode = (pass == 4) ? READY_LOW : READY_RANDOM;
            evt_pct = (pass < 2) ? 90 : 30;
            expect_events(slot);
            start_stream(slot);
            wait_stream_done();
            if (pass == 4) begin
                repeat (1000) @(negedge clk);
                evt_mode = READY_RANDOM;
            end
            wait_events(what[pass]);
            counts[pass] = set_events[slot];
        end
        check_dropped(0);
        $display("tables: %0d and %0d events under the two class tables, %0d and %0d from the flag chains, %0d behind held lookups",
                 counts[0], counts[1], counts[2], counts[3], counts[4]);
    endtask

    // Segment starts inside an open segment
    //
    // Three segments of lane 0 are cut after one, two and three beats by a
    // start beat that names a flow of another lane. Each start ends the open
    // segment and begins another of the open segment's flow, which goes on
    // from the state that the cut segment left. The top takes no credit for
    // the new segments, so it then counts three slots too many for lane 0.
    // While the cut segments still hold their slots, three one-beat segments
    // sent after them to the full lane are lost, and the rest wait. Cut
    // segments that are scanned to the end leave no extra credit, because
    // the count stops at 16, so none of the segments sent next is lost.
    // Eight segments are sent past those that the lane takes or loses, more
    // than the input buffer holds, so seg_ready stays low until enable is set.
    localparam integer OPEN_CUTS    = 3;
    localparam integer OPEN_WAITING = 8;

    function automatic [167:0] text_beat(input [11:0] flow, input [17:0] offset, input logic last,
                                         input logic eof, input [3:0] bytes, input string text);
        logic [167:0] beat;
        integer b;
        beat = 168'd0;
        beat[167:156] = flow;
        beat[153:136] = offset;
        beat[133] = last;
        beat[132] = eof;
        beat[131:128] = bytes;
        for (b = 0; b < 16; b = b + 1)
            if (!eof || b <= bytes)
                beat[8 * b +: 8] = (b < text.len()) ? text[b] : "x";
        text_beat = beat;
    endfunction

    task automatic add_beat(input integer slot, input [167:0] beat);
        beat_mem[slot * SLOT_BEATS + set_beats[slot]] = beat;
        set_beats[slot] = set_beats[slot] + 1;
    endtask

    // The rule's first two bytes end each cut segment, and its last byte
    // opens the segment that the start beat begins. The second cut's new
    // segment has seg_eof, so the flow's next segment starts at the root.
    // Every flow moves up by shift slots of its lane.
    localparam integer OPEN_BEATS = 15;

    task automatic put_open_stream(input integer shift);
        string        text   [0:OPEN_BEATS-1];
        logic [11:0]  flow   [0:OPEN_BEATS-1];
        logic [17:0]  offset [0:OPEN_BEATS-1];
        logic [1:0]   ends   [0:OPEN_BEATS-1];
        logic [167:0] beat;
        integer       i;
        text = '{"xxxxxxxxxxxxxxab", "cxxxxabcxxxxxxxx", "xxxxxxxxxxxxxxxx", "xxxabcxxxxxxxxxx",
                 "xxxxxxxxxxxxxxxx", "xxxxxxxxabcxxxxa", "bcxxab", "cxxxxxxxxxxxxxxx",
                 "xxxxxxxxxxxxxxxx", "xxxxxxxxxxxxxxxx", "xxxxxxxxxxxxxxxa", "bcxxxxxxxxxxxxxx",
                 "xxxxxxxxxxxxxxxx", "xxxxxxxxxxxxxxxx", "xxxxxxxxxxxxxabc"};
        flow = '{12'd16, 12'd5, 12'd5, 12'd5, 12'd24, 12'd24, 12'd6, 12'd24,
                 12'd32, 12'd32, 12'd32, 12'd7, 12'd7, 12'd7, 12'd7};
        offset = '{18'd0, 18'd40, 18'd41, 18'd42, 18'd100, 18'd101, 18'd8, 18'd200,
                   18'd0, 18'd1, 18'd2, 18'd4, 18'd5, 18'd6, 18'd7};
        // {seg_last, seg_eof}
        ends = '{2'b00, 2'b00, 2'b00, 2'b10, 2'b00, 2'b00, 2'b11, 2'b10,
                 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00};
        for (i = 0; i < OPEN_BEATS; i = i + 1) begin
            beat = text_beat(flow[i] + LANES * shift, offset[i], ends[i][1], ends[i][0],
                             ends[i][0] ? 4'(text[i].len() - 1) : 4'hF, text[i]);
            add_beat(0, beat);
            add_beat(1, beat);
        end
    endtask

    // Lane's segment and byte counters against their expected values, once
    // the segments have finished
    task automatic check_lane_counts(input integer lane, input [31:0] segments, input [31:0] bytes,
                                     input string what);
        logic [31:0] value;
        integer polls;
        polls = 0;
        read_counter(lane, SEGMENTS, value);
        while (value != segments) begin
            if (value > segments || polls > 50)
                fail($sformatf("%s: lane %0d finished %0d segments, expected %0d", what, lane, value, segments));
            polls = polls + 1;
            read_counter(lane, SEGMENTS, value);
        end
        read_counter(lane, BYTES, value);
        if (value != bytes)
            fail($sformatf("%s: lane %0d consumed %0d bytes, expected %0d", what, lane, value, bytes));
    endtask

    // One-beat segments on lane 0, each with one event, added to slot 0.
    // Slot 1 gets the first kept of them and those after the lost ones.
    task automatic put_held_segments(input integer first, input integer count, input integer kept,
                                     input integer lost);
        logic [167:0] beat;
        integer k;
        for (k = 0; k < count; k = k + 1) begin
            beat = text_beat(LANES * (first + k), 18'd0, 1'b1, 1'b0, 4'hF, "xxxxxabcxxxxxxxx");
            add_beat(0, beat);
            if (k < kept || k >= kept + lost)
                add_beat(1, beat);
        end
    endtask

    // Each phase is sent with enable at 0 and scanned once enable is set:
    // the cut segments with one-beat segments behind them, the cut segments
    // of other flows alone, then one-beat segments into the empty lane. Slot
    // 0 holds what is sent and slot 1 what lane 0 keeps. Every call has one
    // place, because Verilator copies a task's body into each.
    task automatic run_open_start();
        string       what [0:2];
        logic [31:0] segments;
        logic [31:0] bytes;
        integer      phase;
        integer      kept;
        integer      lost;
        what = '{"segments cut by a start beat and segments past the extra credits",
                 "segments cut by a start beat and scanned to the end", "segments after every slot was free"};
        build_rule_automaton();
        segments = 32'd0;
        bytes = 32'd0;
        for (phase = 0; phase < 3; phase = phase + 1) begin
            set_beats[0] = 0;
            set_beats[1] = 0;
            kept = 16;
            if (phase < 2) begin
                put_open_stream(64 * phase);
                tally_stream(1);
                kept = 16 - lane_segments[LANES];
            end
            lost = (phase == 0) ? OPEN_CUTS : 0;
            if (phase != 1)
                put_held_segments((phase == 0) ? 10 : 40, kept + lost + OPEN_WAITING, kept, lost);
            if (phase == 0) begin
                mark_reached(0);
                bring_up();
                program_automaton();
                evt_mode = READY_HIGH;
            end

            set_enable(1'b0);
            wait_idle({"before the ", what[phase]});
            tally_stream(1);
            walk_events(1);
            expect_events(1);
            start_stream(0);

            // full lane holds the stream
            repeat (200) @(negedge clk);
            if (phase != 1 && !drv_busy)
                fail($sformatf("%s: all %0d beats were taken with enable at 0 and lane 0 full", what[phase],
                               set_beats[0]));
            set_enable(1'b1);
            wait_stream_done();

            segments = segments + lane_segments[LANES];
            bytes = bytes + lane_bytes[LANES];
            check_lane_counts(0, segments, bytes, what[phase]);
            wait_events(what[phase]);
            $display("open start: %s, %0d segments and %0d events in lane 0", what[phase],
                     lane_segments[LANES], set_events[1]);
        end
        check_dropped(0);
    endtask

    // Credit count past 16 break-ins
    //
    // Each round cuts a segment of a fresh lane 3 flow after one to three
    // beats with the start of a 64-byte segment, which the top takes without
    // a credit (interface, Segment stream), and then leaves the lane idle
    // while it scans both and frees their slots. So each round returns one
    // credit more than it took. After 16 rounds a plain segment must still be
    // taken, and after 20 rounds a run of segments longer than the lane's 16
    // slots must flow with enable at 1. Odd rounds name a flow of lane 4 in
    // the start beat. The rule "abc" spans each cut, so the events show that
    // the new segment goes on from the state of the cut one.
    localparam integer WRAP_LANE     = 3;
    localparam integer WRAP_ROUNDS   = 20;
    localparam integer WRAP_PLAIN    = 16;
    localparam integer WRAP_TAIL     = 24;
    localparam integer WRAP_IDLE     = 1500;
    localparam integer WRAP_PATIENCE = 3000;

    integer wrap_first [0:WRAP_ROUNDS+1];

    // Slot 1 holds every beat in send order, and wrap_first[k] is where
    // chunk k starts: the rounds, with the plain segment after round 16 as a
    // chunk of its own, then the tail.
    task automatic put_wrap_stream();
        integer round;
        integer chunk;
        integer beats;
        integer k;
        logic [11:0] flow;
        logic [11:0] start_flow;
        set_beats[1] = 0;
        chunk = 0;
        /* verilator unroll_disable */
        for (round = 0; round < WRAP_ROUNDS; round = round + 1) begin
            if (round == WRAP_PLAIN) begin
                wrap_first[chunk] = set_beats[1];
                chunk = chunk + 1;
                flow = LANES * 100 + WRAP_LANE;
                for (k = 0; k < 4; k = k + 1)
                    add_beat(1, text_beat(flow, k, k == 3, 1'b0, 4'hF, (k == 2) ? "xxxxabcxxxxxxxxx" : "x"));
            end
            wrap_first[chunk] = set_beats[1];
            chunk = chunk + 1;
            flow = LANES * (round + 1) + WRAP_LANE;
            start_flow = (round % 2 == 0) ? flow : LANES * (round + 1) + WRAP_LANE + 1;
            beats = 1 + round % 3;
            for (k = 0; k < beats; k = k + 1)
                add_beat(1, text_beat(flow, k, 1'b0, 1'b0, 4'hF, (k == beats - 1) ? "xxxxxxxxxxxxxxab" : "x"));
            for (k = 0; k < 4; k = k + 1)
                add_beat(1, text_beat((k == 0) ? start_flow : flow, 4 + k, k == 3, 1'b0, 4'hF,
                                      (k == 0) ? "cxxxxxxxxxxabcxx" : "x"));
        end
        wrap_first[chunk] = set_beats[1];
        /* verilator unroll_disable */
        for (k = 0; k < WRAP_TAIL; k = k + 1) begin
            flow = LANES * (200 + k) + WRAP_LANE;
            add_beat(1, text_beat(flow, 0, 1'b0, 1'b0, 4'hF, "x"));
            add_beat(1, text_beat(flow, 1, 1'b0, 1'b0, 4'hF, "xxxxxxxxabcxxxxx"));
            add_beat(1, text_beat(flow, 2, 1'b0, 1'b0, 4'hF, "x"));
            add_beat(1, text_beat(flow, 3, 1'b1, 1'b0, 4'hF, "x"));
        end
    endtask

    task automatic run_credit_wrap();
        integer chunk;
        integer breaks;
        integer i;
        integer n;
        build_rule_automaton();
        put_wrap_stream();
        tally_stream(1);
        walk_events(1);
        mark_reached(1);
        bring_up();
        program_automaton();
        set_enable(1'b1);
        evt_mode = READY_HIGH;
        expect_events(1);

        // one chunk at a time from slot 0, the lane left idle after each round
        breaks = 0;
        for (chunk = 0; chunk <= WRAP_ROUNDS + 1; chunk = chunk + 1) begin
            set_beats[0] = 0;
            for (i = wrap_first[chunk]; i < ((chunk <= WRAP_ROUNDS) ? wrap_first[chunk + 1] : set_beats[1]); i = i + 1)
                add_beat(0, beat_mem[SLOT_BEATS + i]);
            start_stream(0);
            n = 0;
            while (drv_busy) begin
                @(negedge clk);
                n = n + 1;
                if (n > WRAP_PATIENCE)
                    fail($sformatf("lane %0d took no beat for %0d cycles after %0d segment starts inside an open segment (beat %0d of %0d offered)",
                                   WRAP_LANE, WRAP_PATIENCE, breaks, drv_accepted + 1, set_beats[0]));
            end
            if (chunk != WRAP_PLAIN && chunk <= WRAP_ROUNDS) begin
                breaks = breaks + 1;
                repeat (WRAP_IDLE) @(negedge clk);
            end
        end
        $display("credit wrap: %0d segment starts inside an open segment, then %0d segments in a row, all taken",
                 breaks, WRAP_TAIL);

        wait_events("segments after the break-ins");
        check_lane_counts(WRAP_LANE, lane_segments[LANES + WRAP_LANE], lane_bytes[LANES + WRAP_LANE],
                          "segments after the break-ins");
        check_lane_counts(WRAP_LANE + 1, 32'd0, 32'd0, "lane named by odd start beats");
        check_dropped(0);
    endtask

    // Core reset pulses between two clk edges
    //
    // Events wait in every lane's FIFO and in the merge tree, with evt_ready
    // low or slow, when rst_n falls 0.2 to 0.95 ns after a clk edge and rises
    // before the next rising edge. The last pulse comes while clk is stopped.
    // No event raised before a reset may leave after it (interface, Resets),
    // so evt_valid must stay low from the second clk edge after the fall
    // until the block is enabled and sent segments again. Each round then
    // sends the same stream, whose flows start again at the root.
    localparam integer PULSES = 7;

    logic pulse_watch = 1'b0;

    always @(negedge clk)
        if (judge && pulse_watch && core_edges_since_fall >= 2 && evt_valid === 1'b1)
            fail($sformatf("event from before a core reset left after it: flow %0d offset %0d node %0d, %0d clk edges after rst_n fell",
                           evt_flow, evt_offset, evt_node, core_edges_since_fall));

    // Two flows in each lane, two segments each, with a match every four
    // bytes. Beat i is beat i % 4 of flow 80 + i / 4 % 16 in segment i / 64.
    task automatic put_pulse_stream();
        integer i;
        set_beats[0] = 0;
        for (i = 0; i < 2 * 2 * LANES * 4; i = i + 1)
            add_beat(0, text_beat(LANES * 10 + i / 4 % (2 * LANES), 4 * (i / (8 * LANES)) + i % 4, i % 4 == 3,
                                  1'b0, 4'hF, "abcxabcxabcxabcx"));
        tally_stream(0);
        walk_events(0);
    endtask

    task automatic run_reset_pulse();
        real fall_ns [0:PULSES-2];
        real rise_ns [0:PULSES-2];
        real released_ns;
        integer pulse;
        integer n;
        integer events_before;
        fall_ns = '{0.2, 0.35, 0.5, 0.65, 0.8, 0.95};
        rise_ns = '{0.9, 0.6, 0.98, 0.7, 0.99, 0.98};
        build_rule_automaton();
        put_pulse_stream();
        mark_reached(0);
        bring_up();
        program_automaton();

        for (pulse = 0; pulse <= PULSES; pulse = pulse + 1) begin
            set_enable(1'b1);
            pulse_watch = 1'b0;
            evt_mode = (pulse == PULSES) ? READY_RANDOM : (pulse % 2 == 0) ? READY_LOW : READY_RANDOM;
            evt_pct = (pulse == PULSES) ? 90 : 5;
            expect_events(0);
            start_stream(0);
            wait_stream_done();
            if (pulse == PULSES)
                break;

            // events waiting in the lanes and the tree
            repeat (400) @(negedge clk);
            n = 0;
            while (evt_valid !== 1'b1) begin
                @(negedge clk);
                n = n + 1;
                if (n > 2000)
                    fail("no event waited at the port before a core reset pulse");
            end
            events_before = ev_got;

            if (pulse < PULSES - 1) begin
                @(posedge clk);
                #(fall_ns[pulse] * period_ns);
                rst_n = 1'b0;
                pulse_watch = 1'b1;
                #((rise_ns[pulse] - fall_ns[pulse]) * period_ns);
                rst_n = 1'b1;
            end else begin
                @(negedge clk);
                clk_stopped = 1'b1;
                #(3.0 * period_ns);
                rst_n = 1'b0;
                pulse_watch = 1'b1;
                #(2.0 * period_ns);
                rst_n = 1'b1;
                #(3.0 * period_ns);
                clk_stopped = 1'b0;
            end
            released_ns = $realtime;
            evt_mode = READY_HIGH;

            // the sweep, then enable again
            while ($realtime < released_ns + 400.0)
                @(negedge clk);
            wait_idle("after a core reset pulse");
            apb_expect(CTRL_ADDR, 32'd0, "CTRL after a core reset pulse");
            $display("reset pulse %0d: %0d of %0d events out before it, none after", pulse + 1, events_before, ev_target);
        end

        // every event of the last round
        clear_counter_base();
        poll_counters(SEGMENTS, 0, released_ns);
        wait_events("stream after the core reset pulses");
        check_dropped(0);
    endtask

    // Core reset against a core-register transfer
    //
    // rst_n falls 30 to 45 ns after the setup phase of a NODE_COMMIT that
    // enable at 1 refuses, and of a read of DROPPED_BEATS after two stray
    // beats, in steps of 0.5 ns, and stays low 1 to 20 ns. The window spans
    // the core raising its acknowledge and the APB side taking it. The
    // transfer must end with apb_pslverr or with its own response: an error
    // for the commit and 2 for the read (interface, Resets). The refused
    // commits carry a spoiled root, and the last segment shows that none
    // was written.
    localparam integer RESPONSE_STEPS = 31;

    task automatic run_reset_response();
        logic [31:0] data;
        logic [11:0] address;
        real fall_ns;
        real low_ns;
        real rise_ns;
        integer status;
        integer kind;
        integer step;
        integer k;
        integer own;
        logic access_done;
        build_rule_automaton();
        put_rule_segment(0, 12'd7, 18'd0, 1'b1);
        mark_reached(0);
        set_beats[1] = 0;
        add_beat(1, text_beat(12'd9, 18'd1, 1'b0, 1'b0, 4'hF, "x"));
        add_beat(1, text_beat(12'd9, 18'd2, 1'b1, 1'b0, 4'hF, "x"));
        bring_up();
        program_automaton();
        evt_mode = READY_HIGH;

        own = 0;
        for (kind = 0; kind < 2; kind = kind + 1)
            for (step = 0; step < RESPONSE_STEPS; step = step + 1) begin
                fall_ns = 30.0 + 0.5 * step;
                low_ns = 1.0 + (7 * step + 3 * kind) % 20;
                if (kind == 0) begin
                    set_enable(1'b1);
                    for (k = 0; k < 4; k = k + 1)
                        apb_write(NODE_WORD_ADDR + 4 * k, ~node_word[0][32 * k +: 32], OKAY);
                    address = NODE_COMMIT_ADDR;
                end else begin
                    start_stream(1);
                    wait_stream_done();
                    repeat (20) @(negedge clk);
                    address = DROPPED_BEATS_ADDR;
                end

                @(posedge pclk);
                #1.0;
                access_done = 1'b0;
                fork
                    begin
                        apb_access(kind == 0, address, 32'd0, data, status);
                        access_done = 1'b1;
                    end
                join_none
                #(fall_ns);
                rst_n = 1'b0;
                #(low_ns);
                rst_n = 1'b1;
                rise_ns = $realtime;
                while (!access_done)
                    @(negedge clk);

                if (status == ABORTED)
                    fail("a transfer cut by a core reset ended without a response");
                if (kind == 0 && status == OKAY)
                    fail($sformatf("NODE_COMMIT refused under enable ended OKAY across a core reset %0.1f ns after its setup phase (%0.0f ns low), expected apb_pslverr",
                                   fall_ns, low_ns));
                if (kind == 1 && status == OKAY && data !== 32'd2)
                    fail($sformatf("DROPPED_BEATS read ended OKAY with %0d across a core reset %0.1f ns after its setup phase (%0.0f ns low), expected 2 or apb_pslverr",
                                   data, fall_ns, low_ns));
                if (status == OKAY)
                    own = own + 1;

                while ($realtime < rise_ns + 300.0)
                    @(negedge clk);
                wait_idle("after a core reset in a transfer");
            end
        $display("reset response: %0d transfers cut by a core reset, %0d ended OKAY with their own response, the rest with apb_pslverr",
                 2 * RESPONSE_STEPS, own);

        set_enable(1'b1);
        run_pass(0, "segment after the cut transfers");
        check_dropped(0);
    endtask

    task automatic run_named(input string name);
        if (name == "workload" || name == "peak" || name == "packet")
            run_rate(name);
        else if (name == "worst")
            run_worst();
        else if (name == "core_reset")
            run_core_reset();
        else if (name == "apb_reset")
            run_apb_reset();
        else if (name == "reload")
            run_reload();
        else if (name == "backpressure")
            run_backpressure();
        else if (name == "short")
            run_short();
        else if (name == "counters")
            run_counters();
        else if (name == "alphabet")
            run_alphabet();
        else if (name == "last_byte")
            run_last_byte();
        else if (name == "open_start")
            run_open_start();
        else if (name == "idle_events")
            run_idle_events();
        else if (name == "short_reset")
            run_short_reset();
        else if (name == "reset_edge")
            run_reset_edge();
        else if (name == "enable_domain")
            run_enable_domain();
        else if (name == "tables")
            run_tables();
        else if (name == "credit_wrap")
            run_credit_wrap();
        else if (name == "reset_pulse")
            run_reset_pulse();
        else if (name == "reset_response")
            run_reset_response();
        else
            fail({"unknown test ", name});
    endtask

    // The directed runs in one simulation, for +test=review. Each resets
    // both domains and loads its own automaton, so only the sink and driver
    // settings that a run takes as given are put back before the next. Its
    // resets then start 2.3 ns after a pclk edge, clear of every clk and
    // pclk edge.
    localparam integer REVIEW_PARTS = 10;

    task automatic start_review_part(input integer part, output string name);
        string parts [0:REVIEW_PARTS-1];
        parts = '{"last_byte", "open_start", "idle_events", "short_reset", "reset_edge", "enable_domain", "tables",
                  "credit_wrap", "reset_pulse", "reset_response"};
        if (part > 0) begin
            evt_mode = READY_HIGH;
            evt_pct = 95;
            evt_pulse = 0;
            drv_valid_pct = 100;
            apb_timeout = 100;
            events_barred = 1'b0;
            pulse_watch = 1'b0;
            @(posedge pclk);
            #2.0;
        end
        name = parts[part];
        test_name = {"review/", name};
        $display("part %s at %0.1f ns", name, $realtime);
    endtask

    // run_named has this one caller, because Verilator copies a task's body
    // into every place that calls it.
    initial begin : main
        string name;
        integer flow;
        integer parts;
        integer part;
        for (flow = 0; flow < FLOWS; flow = flow + 1)
            flow_map[flow] = flow;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("cases=%s", cases_dir))
            $display("cases from %s", cases_dir);
        if ($value$plusargs("seed=%d", seed)) begin
            drive_random = xorshift(drive_random ^ seed);
            event_random = xorshift(event_random + seed);
        end
        $display("test %s", test_name);

        name = test_name;
        parts = (test_name == "review") ? REVIEW_PARTS : 1;
        for (part = 0; part < parts; part = part + 1) begin
            if (parts > 1)
                start_review_part(part, name);
            run_named(name);
        end

        if (!failed) begin
            $display("%0d APB transfers, %0d events, %0.1f ns", apb_transfers, ev_total, $realtime);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule

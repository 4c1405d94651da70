`timescale 1ns / 1ps

module render_engine_tb;

    // the design's lane count, which the cases are built for
    localparam int LANES = 12;

    localparam int MAX_RECORDS = 2048;
    localparam int MAX_BEATS   = 4096;
    localparam int MAX_TILES   = 16;
    localparam int PAIR_BEATS  = 256;

    // a core reset is followed by 128 cycles of bank clear before edge_tready may rise
    localparam int CLEAR_CYCLES = 128;
    localparam int READY_LIMIT  = 160;

    // a tile's drain of 256 beats, tile end and clear
    localparam int WORKLOAD_TILE_SEGMENTS = 272;

    // the bench samples just before each clock edge and drives just after it
    localparam real SKEW_NS        = 0.010;
    localparam real RING_PERIOD_NS = 10.0;

    // long enough that the core half is still busy well after the ring half's two settle cycles
    localparam real SLOW_PERIOD_NS = 100.0;

    localparam logic [1:0] OP_READ  = 2'b00;
    localparam logic [1:0] OP_WRITE = 2'b01;

    localparam logic [1:0] DONE    = 2'b00;
    localparam logic [1:0] REFUSED = 2'b01;
    localparam logic [1:0] ABORTED = 2'b10;
    localparam logic [1:0] BAD     = 2'b11;

    localparam logic [7:0] REG_STATUS          = 8'h00;
    localparam logic [7:0] REG_COUNTER_CONTROL = 8'h01;
    localparam logic [7:0] REG_BUSY_CYCLES     = 8'h02;
    localparam logic [7:0] REG_SEGMENTS        = 8'h03;
    localparam logic [7:0] REG_EDGES           = 8'h04;
    localparam logic [7:0] REG_TILES           = 8'h05;
    localparam logic [7:0] REG_TABLE_COMMIT    = 8'h08;
    localparam logic [7:0] REG_TABLE_STAGE     = 8'h40;

    localparam logic [1:0] BUFFER_RENDERING = 2'd1;
    localparam logic [1:0] BUFFER_FULL     = 2'd2;
    localparam logic [1:0] BUFFER_DRAINING = 2'd3;

    // what the ring output must show one ring cycle after a word is taken
    localparam int EXPECT_NONE    = 0;
    localparam int EXPECT_FORWARD = 1;
    localparam int EXPECT_ANSWER  = 2;
    localparam int EXPECT_EITHER  = 3;

    // ports
    logic         clk;
    logic         rst_n;
    logic         ring_clk;
    logic         ring_rst_n;
    logic [127:0] edge_tdata;
    logic         edge_tvalid;
    logic         edge_tlast;
    logic         edge_tready;
    logic [255:0] tile_tdata;
    logic         tile_tvalid;
    logic         tile_tlast;
    logic         tile_tuser;
    logic         tile_tready;
    logic         ring_in_valid;
    logic [47:0]  ring_in_data;
    logic [2:0]   ring_node_id;
    logic         ring_out_valid;
    logic [47:0]  ring_out_data;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    render_engine dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .edge_tdata     (edge_tdata),
        .edge_tvalid    (edge_tvalid),
        .edge_tlast     (edge_tlast),
        .edge_tready    (edge_tready),
        .tile_tdata     (tile_tdata),
        .tile_tvalid    (tile_tvalid),
        .tile_tlast     (tile_tlast),
        .tile_tuser     (tile_tuser),
        .tile_tready    (tile_tready),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ring_node_id   (ring_node_id),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // run control
    string test_name;
    int    seed;
    real   clk_period_ns;
    real   ring_phase_ns;
    real   watchdog_ns;
    int    error_count;
    bit    test_complete;
    bit    run_finished;
    bit    loops_running;
    string step;

    logic [31:0] random_state [4];

    // case data
    string        case_name;
    logic [31:0]  counts [0:1];
    logic [31:0]  table_words [0:1023];
    logic [131:0] edge_records [0:MAX_RECORDS-1];
    logic [259:0] tile_beats [0:MAX_BEATS-1];
    int           record_count;
    int           beat_count;
    int           tile_count;
    int           tile_start [0:MAX_TILES];
    bit           angle_used [0:63];

    // edge stream
    int  edge_next;
    int  edge_limit;
    int  edge_gap_percent;
    int  edge_gap_max;
    int  edge_gap_left;
    int  edge_reset_idle;
    bit  edge_taken;
    int  edge_accept_cycle [0:MAX_RECORDS-1];
    real edge_accept_ns [0:MAX_RECORDS-1];
    int  edge_present_cycle;

    // tile stream
    int          beat_next;
    int          beat_end;
    int          tile_ready_percent;
    bit          tile_ready_hold;
    int          swap_stall_max;
    int          swap_stall_beat;
    int          tile_stall_left;
    bit          tile_hold_check;
    logic [257:0] tile_held;
    logic [257:0] beats_received [0:MAX_BEATS-1];
    int          beat_reports;

    // core domain bookkeeping, since the last core reset or counter clear
    int    cycle_count;
    int    cycles_since_clear;
    int    edges_accepted;
    int    segments_accepted;
    int    tiles_drained;
    int    release_edges;
    int    ready_wait_edges;
    bit    ready_rose;
    bit    xcheck_core;
    int    core_reset_events;
    int    core_reset_handled;
    int    beats_checked;
    int    pairs_checked;
    int    edges_sent;
    int    idle_ready_edges;

    // ring master and monitor
    bit          ring_request_pending;
    logic [47:0] ring_request_word;
    bit          ring_second_pending;
    logic [47:0] ring_second_word;
    int          ring_traffic_percent;
    int          ring_burst_left;
    int          ring_expect_kind;
    logic [47:0] ring_expect_word;
    bit          ring_expect_optional;
    bit          ring_expect_aborted;
    bit          ring_crossing_busy;
    logic [47:0] ring_crossing_request;
    int          ring_crossing_age;
    int          ring_crossing_blocked;
    int          ring_crossing_core_resets;
    int          ring_release_count;
    bit          xcheck_ring;
    int          ring_reset_events;
    int          ring_reset_handled;
    int          ring_accesses;
    int          ring_words_forwarded;
    logic [47:0] response_request [$];
    logic [47:0] response_word [$];
    bit          response_lost [$];
    bit          response_at_once [$];
    logic [31:0] stage_value [0:15];
    bit          stage_known [0:15];

    // reports

    task automatic finish_run();
        if (run_finished) begin
            return;
        end
        run_finished = 1'b1;
        $display("[%0.3f ns] test %s seed %0d: %0d tile pairs (%0d beats) checked, %0d edges sent, %0d ring accesses, %0d words forwarded, %0d errors",
                 $realtime, test_name, seed, pairs_checked, beats_checked, edges_sent, ring_accesses, ring_words_forwarded, error_count);
        $display("FIGURE cycles %0d", cycle_count);
        if (error_count == 0 && test_complete) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic fail(input string message);
        error_count++;
        if (error_count <= 30) begin
            $display("[%0.3f ns] ERROR %s", $realtime, message);
        end
        if (error_count == 30) begin
            $display("[%0.3f ns] later errors are counted only", $realtime);
        end
        if (error_count >= 500) begin
            finish_run();
        end
    endtask

    task automatic note(input string message);
        $display("[%0.3f ns] %s", $realtime, message);
    endtask

    // random numbers, one stream for each process so that runs repeat in any simulator

    function automatic logic [31:0] next_random(input int stream);
        logic [31:0] value;
        value = random_state[stream];
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        random_state[stream] = value;
        return value;
    endfunction

    function automatic int random_range(input int stream, input int low, input int high);
        return low + int'(next_random(stream) % (high - low + 1));
    endfunction

    function automatic bit random_chance(input int stream, input int percent);
        return int'(next_random(stream) % 100) < percent;
    endfunction

    localparam int STREAM_TEST = 0;
    localparam int STREAM_EDGE = 1;
    localparam int STREAM_TILE = 2;
    localparam int STREAM_RING = 3;

    // edge band in rows and pixels, the record's own box when bit 87 is set, with rows = 0 when it is empty

    function automatic void edge_band(input logic [127:0] record, output int rows, output int first,
                                      output int last);
        int x0;
        int y0;
        int x1;
        int y1;
        int row_first;
        int row_last;
        x0 = int'($signed(record[15:0]));
        y0 = int'($signed(record[31:16]));
        x1 = int'($signed(record[47:32]));
        y1 = int'($signed(record[63:48]));
        if (record[87]) begin
            first     = int'(record[93:88]);
            last      = int'(record[99:94]);
            row_first = int'(record[104:100]);
            row_last  = int'(record[109:105]);
        end else begin
            first     = ((x0 < x1 ? x0 : x1) - 2048 + 127) >>> 8;
            last      = ((x0 > x1 ? x0 : x1) + 2048 - 128) >>> 8;
            row_first = ((y0 < y1 ? y0 : y1) - 2048 + 127) >>> 8;
            row_last  = ((y0 > y1 ? y0 : y1) + 2048 - 128) >>> 8;
        end
        first     = first < 0 ? 0 : first;
        last      = last > 63 ? 63 : last;
        row_first = row_first < 0 ? 0 : row_first;
        row_last  = row_last > 31 ? 31 : row_last;
        if ((x0 == x1 && y0 == y1) || first > last || row_first > row_last) begin
            rows  = 0;
            first = 0;
            last  = -1;
        end else begin
            rows = row_last - row_first + 1;
        end
    endfunction

    // segment columns first / LANES to last / LANES of every band row
    function automatic int band_segments(input logic [127:0] record);
        int rows;
        int first;
        int last;
        edge_band(record, rows, first, last);
        return rows == 0 ? 0 : rows * (last / LANES - first / LANES + 1);
    endfunction

    function automatic int band_updates(input logic [127:0] record);
        int rows;
        int first;
        int last;
        edge_band(record, rows, first, last);
        return rows * (last - first + 1);
    endfunction

    // test cases

    task automatic load_case(input string name);
        int tiles;
        case_name = name;
        counts[0] = 32'hFFFF_FFFF;
        counts[1] = 32'hFFFF_FFFF;
        $readmemh({"tests/cases/", name, "/count.hex"}, counts);
        if ($isunknown(counts[0]) || $isunknown(counts[1]) || counts[0] == 32'hFFFF_FFFF || counts[1] == 32'hFFFF_FFFF) begin
            fail($sformatf("case %s: count.hex is missing or unreadable", name));
            finish_run();
        end
        record_count = int'(counts[0]);
        beat_count   = int'(counts[1]);
        if (record_count < 1 || record_count > MAX_RECORDS || beat_count < PAIR_BEATS || beat_count > MAX_BEATS
            || beat_count % PAIR_BEATS != 0) begin
            fail($sformatf("case %s: %0d records and %0d beats are outside the bench's limits", name, record_count, beat_count));
            finish_run();
        end
        for (int i = 0; i < 1024; i++) begin
            table_words[i] = 'x;
        end
        for (int i = 0; i < record_count; i++) begin
            edge_records[i] = 'x;
        end
        for (int i = 0; i < beat_count; i++) begin
            tile_beats[i] = 'x;
        end
        $readmemh({"tests/cases/", name, "/table.hex"}, table_words);
        $readmemh({"tests/cases/", name, "/edges.hex"}, edge_records);
        $readmemh({"tests/cases/", name, "/tiles.hex"}, tile_beats);

        // tiles end at records with edge_tlast
        tile_count = beat_count / PAIR_BEATS;
        tiles = 0;
        tile_start[0] = 0;
        for (int a = 0; a < 64; a++) begin
            angle_used[a] = 1'b0;
        end
        for (int i = 0; i < record_count; i++) begin
            if ($isunknown(edge_records[i][128:0])) begin
                fail($sformatf("case %s: edge record %0d is unreadable", name, i));
                finish_run();
            end
            angle_used[edge_records[i][85:80]] = 1'b1;
            if (edge_records[i][128]) begin
                tiles++;
                if (tiles <= MAX_TILES) begin
                    tile_start[tiles] = i + 1;
                end
            end
        end
        if (tiles != tile_count || !edge_records[record_count-1][128]) begin
            fail($sformatf("case %s: %0d tile ends among the records, %0d tile pairs of beats", name, tiles, tile_count));
            finish_run();
        end
        for (int a = 0; a < 64; a++) begin
            if (angle_used[a]) begin
                for (int j = 0; j < 16; j++) begin
                    if ($isunknown(table_words[16*a + j])) begin
                        fail($sformatf("case %s: table entry %0d of angle %0d is unreadable", name, j, a));
                        finish_run();
                    end
                end
            end
        end
        for (int i = 0; i < beat_count; i++) begin
            if ($isunknown(tile_beats[i][256:0])) begin
                fail($sformatf("case %s: expected beat %0d is unreadable", name, i));
                finish_run();
            end
        end
        note($sformatf("case %s: %0d records, %0d tile pairs", name, record_count, tile_count));
    endtask

    // clocks

    task automatic run_core_clock();
        clk = 1'b0;
        forever begin
            #(clk_period_ns / 2.0);
            clk = ~clk;
        end
    endtask

    task automatic run_ring_clock();
        ring_clk = 1'b0;
        #(ring_phase_ns);
        forever begin
            #(RING_PERIOD_NS / 2.0);
            ring_clk = ~ring_clk;
        end
    endtask

    // core domain: edge stream, tile stream and reset checks

    task automatic report_beat(input int index);
        logic [259:0] expected;
        int           address;
        int           row;
        int           x_first;
        int           shown;
        beat_reports++;
        if (beat_reports > 6) begin
            return;
        end
        expected = tile_beats[index];
        address  = index % 128;
        row      = address / 4;
        x_first  = 16 * (address % 4);
        $display("[%0.3f ns] beat %0d of case %s: tile pair %0d, %s, row %0d, pixels %0d to %0d",
                 $realtime, index, case_name, index / PAIR_BEATS, ((index / 128) % 2) != 0 ? "quartz" : "chrome",
                 row, x_first, x_first + 15);
        if (tile_tuser !== expected[256]) begin
            $display("    tile_tuser expected %b got %b", expected[256], tile_tuser);
        end
        if (tile_tlast !== (address == 127)) begin
            $display("    tile_tlast expected %b got %b", address == 127, tile_tlast);
        end
        shown = 0;
        for (int j = 0; j < 16; j++) begin
            if (tile_tdata[16*j +: 16] !== expected[16*j +: 16]) begin
                if (shown < 8) begin
                    $display("    pixel (%0d, %0d) expected %h got %h", x_first + j, row, expected[16*j +: 16],
                             tile_tdata[16*j +: 16]);
                end
                shown++;
            end
        end
        if (shown > 8) begin
            $display("    and %0d more pixels of this beat", shown - 8);
        end
    endtask

    task automatic take_beat();
        logic [259:0] expected;
        bit           last;
        if (beat_next >= beat_end) begin
            fail($sformatf("tile beat with tile_tuser %b when no beat is expected", tile_tuser));
            return;
        end
        expected = tile_beats[beat_next];
        last     = (beat_next % 128) == 127;
        if (tile_tdata !== expected[255:0] || tile_tuser !== expected[256] || tile_tlast !== last) begin
            fail($sformatf("tile beat %0d of case %s differs from the model", beat_next, case_name));
            report_beat(beat_next);
        end
        beats_received[beat_next] = {tile_tuser, tile_tlast, tile_tdata};
        beats_checked++;
        beat_next++;
        if (beat_next % PAIR_BEATS == 0) begin
            tiles_drained++;
            pairs_checked++;
        end
    endtask

    task automatic take_edge();
        if (edge_tdata !== edge_records[edge_next][127:0] || edge_tlast !== edge_records[edge_next][128]) begin
            fail("the bench's own edge driver lost its record");
        end
        edge_accept_cycle[edge_next] = cycle_count;
        edge_accept_ns[edge_next]    = $realtime + SKEW_NS;
        edges_accepted++;
        segments_accepted += band_segments(edge_records[edge_next][127:0]);
        edges_sent++;
        edge_next++;
        edge_taken = 1'b1;
    endtask

    // the decompressor resumes at the first record of the first tile pair not yet taken, and the comparator
    // expects that pair again from its first beat
    task automatic core_reset_begin();
        beat_next = beat_next - (beat_next % PAIR_BEATS);
        if (beat_next / PAIR_BEATS <= tile_count) begin
            edge_next = tile_start[beat_next / PAIR_BEATS];
        end
        edge_gap_left      = 0;
        edge_reset_idle    = 2;
        edges_accepted     = 0;
        segments_accepted  = 0;
        tiles_drained      = 0;
        cycles_since_clear = 0;
        release_edges      = 0;
        ready_wait_edges   = 0;
        ready_rose         = 1'b0;
        tile_hold_check    = 1'b0;
    endtask

    task automatic core_sample();
        bit in_reset;
        bit edge_take;
        bit tile_take;
        cycle_count++;
        cycles_since_clear++;
        if (core_reset_events != core_reset_handled) begin
            core_reset_handled = core_reset_events;
            core_reset_begin();
        end
        in_reset = rst_n !== 1'b1;

        // no transfer while the reset input is low
        if (in_reset) begin
            release_edges = 0;
            if (edge_tready !== 1'b0) begin
                fail($sformatf("edge_tready is %b while rst_n is low", edge_tready));
            end
            if (tile_tvalid !== 1'b0) begin
                fail($sformatf("tile_tvalid is %b while rst_n is low", tile_tvalid));
            end
        end else begin
            release_edges++;
            xcheck_core = 1'b1;

            // the reset synchronizer's output stays low until the second edge after the release
            if (release_edges <= 2 && (edge_tready !== 1'b0 || tile_tvalid !== 1'b0)) begin
                fail($sformatf("edge_tready %b tile_tvalid %b at edge %0d after rst_n was released", edge_tready,
                               tile_tvalid, release_edges));
            end
        end

        // four-state check of the control outputs once a reset has acted
        if (xcheck_core && $isunknown({edge_tready, tile_tvalid, tile_tlast, tile_tuser})) begin
            fail($sformatf("unknown control output: edge_tready %b tile_tvalid %b tile_tlast %b tile_tuser %b",
                           edge_tready, tile_tvalid, tile_tlast, tile_tuser));
        end

        // bank clear after a core reset
        if (!in_reset && !ready_rose) begin
            if (edge_tready === 1'b1) begin
                ready_rose = 1'b1;
                if (release_edges <= CLEAR_CYCLES) begin
                    fail($sformatf("edge_tready rose %0d cycles after rst_n was released, before the bank clear ended",
                                   release_edges));
                end
            end else if (edge_tvalid === 1'b1) begin
                ready_wait_edges++;
                if (ready_wait_edges == READY_LIMIT) begin
                    fail($sformatf("edge_tready still low %0d cycles after rst_n was released, with edge_tvalid high",
                                   release_edges));
                end
            end
        end

        // idle engine closes its clock gate, so edge_tready falls
        if (!in_reset && edge_tvalid !== 1'b1 && edge_tready === 1'b1) begin
            idle_ready_edges++;
        end else begin
            idle_ready_edges = 0;
        end

        edge_take = !in_reset && edge_tvalid === 1'b1 && edge_tready === 1'b1;
        tile_take = !in_reset && tile_tvalid === 1'b1 && tile_tready === 1'b1;

        // a tile beat, once offered, stays until taken
        if (!in_reset && tile_hold_check
            && (tile_tvalid !== 1'b1 || {tile_tuser, tile_tlast, tile_tdata} !== tile_held)) begin
            fail("tile stream withdrew or changed a beat before it was taken");
        end
        tile_hold_check = !in_reset && tile_tvalid === 1'b1 && !tile_take;
        tile_held       = {tile_tuser, tile_tlast, tile_tdata};

        if (tile_take) begin
            take_beat();
        end
        if (edge_take) begin
            take_edge();
        end
    endtask

    task automatic drive_edge_idle();
        edge_tvalid = 1'b0;
        edge_tdata  = {next_random(STREAM_EDGE), next_random(STREAM_EDGE), next_random(STREAM_EDGE),
                       next_random(STREAM_EDGE)};
        edge_tlast  = next_random(STREAM_EDGE) % 2 == 1;
    endtask

    task automatic drive_edge_record();
        edge_tvalid        = 1'b1;
        edge_tdata         = edge_records[edge_next][127:0];
        edge_tlast         = edge_records[edge_next][128];
        edge_present_cycle = cycle_count;
    endtask

    function automatic bit next_tile_ready();
        int position;
        if (tile_ready_hold) begin
            return 1'b0;
        end
        if (tile_stall_left > 0) begin
            tile_stall_left--;
            return 1'b0;
        end
        position = beat_next % 128;
        if (swap_stall_max > 0 && (position == 127 || position == 0) && beat_next != swap_stall_beat) begin
            swap_stall_beat = beat_next;
            tile_stall_left = random_range(STREAM_TILE, 0, swap_stall_max - 1);
            return 1'b0;
        end
        if (tile_ready_percent >= 100) begin
            return 1'b1;
        end
        return random_chance(STREAM_TILE, tile_ready_percent);
    endfunction

    task automatic core_drive();
        if (edge_reset_idle > 0) begin
            edge_reset_idle--;
            drive_edge_idle();
        end else if (edge_tvalid !== 1'b1 || edge_taken) begin
            if (edge_taken && edge_gap_percent > 0 && random_chance(STREAM_EDGE, edge_gap_percent)) begin
                edge_gap_left = random_range(STREAM_EDGE, 1, edge_gap_max);
            end
            if (edge_gap_left > 0) begin
                edge_gap_left--;
                drive_edge_idle();
            end else if (edge_next < edge_limit) begin
                drive_edge_record();
            end else begin
                drive_edge_idle();
            end
        end
        edge_taken = 1'b0;

        if (rst_n !== 1'b1) begin
            tile_tready = 1'b1;
        end else begin
            tile_tready = next_tile_ready();
        end
    endtask

    task automatic run_core_loop();
        forever begin
            @(negedge clk);
            #(clk_period_ns / 2.0 - SKEW_NS);
            core_sample();
            @(posedge clk);
            #(SKEW_NS);
            core_drive();
        end
    endtask

    // ring domain: master, node model and checks

    function automatic bit for_this_node(input logic [47:0] word);
        return word[44] == 1'b0 && word[47:45] == ring_node_id;
    endfunction

    // ring registers, reserved operations and unlisted high addresses are answered in the next slot,
    // core registers through the crossing or, during a core reset or bank clear, at once with status 10
    function automatic bit answered_at_once(input logic [47:0] word);
        return word[43] || word[39:32] >= 8'h40;
    endfunction

    function automatic bit answers(input logic [47:0] word, input logic [47:0] request);
        return word[44] === 1'b1 && word[47:45] === request[47:45] && word[43:42] === request[43:42]
            && word[39:32] === request[39:32];
    endfunction

    task automatic respond(input logic [47:0] request, input logic [47:0] word, input bit lost, input bit at_once);
        response_request.push_back(request);
        response_word.push_back(word);
        response_lost.push_back(lost);
        response_at_once.push_back(at_once);
    endtask

    task automatic ring_sample();
        bit out_allowed;
        bit slot_taken;
        if (ring_reset_events != ring_reset_handled) begin
            ring_reset_handled = ring_reset_events;
            ring_release_count = 0;
        end
        if (ring_rst_n !== 1'b1) begin
            ring_release_count = 0;
        end else begin
            ring_release_count++;
        end

        // the domain leaves reset at the second or third edge after the release, so a word taken at the
        // third edge may be dropped, and the output stays low until the fourth
        out_allowed = ring_release_count > 3;
        if (out_allowed) begin
            xcheck_ring = 1'b1;
        end

        // output, from the word taken at the previous edge
        slot_taken = 1'b0;
        if (!out_allowed) begin
            if (ring_out_valid !== 1'b0) begin
                fail($sformatf("ring_out_valid is %b while the ring domain is in reset", ring_out_valid));
            end
            if (ring_expect_kind == EXPECT_ANSWER || ring_expect_kind == EXPECT_EITHER) begin
                respond(ring_expect_word, 'x, 1'b1, 1'b0);
            end
            if (ring_crossing_busy) begin
                respond(ring_crossing_request, 'x, 1'b1, 1'b0);
                ring_crossing_busy = 1'b0;
            end
        end else begin
            if (xcheck_ring && $isunknown(ring_out_valid)) begin
                fail("ring_out_valid is unknown");
            end
            case (ring_expect_kind)
                EXPECT_FORWARD: begin
                    slot_taken = 1'b1;
                    if (ring_out_valid === 1'b1 && ring_out_data === ring_expect_word) begin
                        ring_words_forwarded++;
                    end else if (!(ring_expect_optional && ring_out_valid === 1'b0)) begin
                        fail($sformatf("word %h for another node came out as valid %b data %h", ring_expect_word,
                                       ring_out_valid, ring_out_data));
                    end
                end
                EXPECT_ANSWER: begin
                    slot_taken = 1'b1;
                    if (ring_out_valid === 1'b1 && answers(ring_out_data, ring_expect_word)) begin
                        if (ring_expect_aborted && ring_out_data[41:40] !== ABORTED) begin
                            fail($sformatf("request %h, sent while another was in the crossing, answered status %b",
                                           ring_expect_word, ring_out_data[41:40]));
                        end
                        respond(ring_expect_word, ring_out_data, 1'b0, 1'b1);
                    end else begin
                        if (!(ring_expect_optional && ring_out_valid === 1'b0)) begin
                            fail($sformatf("request %h got no answer in its own slot: valid %b data %h",
                                           ring_expect_word, ring_out_valid, ring_out_data));
                        end
                        respond(ring_expect_word, 'x, 1'b1, 1'b0);
                    end
                end
                EXPECT_EITHER: begin
                    if (ring_out_valid === 1'b1 && answers(ring_out_data, ring_expect_word)) begin
                        slot_taken = 1'b1;
                        if (ring_out_data[41:40] !== ABORTED) begin
                            fail($sformatf("core register request %h answered in its own slot with status %b",
                                           ring_expect_word, ring_out_data[41:40]));
                        end
                        respond(ring_expect_word, ring_out_data, 1'b0, 1'b1);
                    end else if (ring_out_valid === 1'b0 && ring_expect_optional) begin
                        respond(ring_expect_word, 'x, 1'b1, 1'b0);
                    end else if (ring_out_valid === 1'b0) begin
                        ring_crossing_busy        = 1'b1;
                        ring_crossing_request     = ring_expect_word;
                        ring_crossing_age         = 1;
                        ring_crossing_blocked     = 0;
                        ring_crossing_core_resets = core_reset_events;
                    end else begin
                        fail($sformatf("core register request %h: its slot holds valid %b data %h", ring_expect_word,
                                       ring_out_valid, ring_out_data));
                        respond(ring_expect_word, 'x, 1'b1, 1'b0);
                    end
                end
                default: begin
                    if (ring_out_valid !== 1'b0) begin
                        if (ring_out_valid === 1'b1 && ring_crossing_busy && answers(ring_out_data, ring_crossing_request)) begin
                            respond(ring_crossing_request, ring_out_data, 1'b0, 1'b0);
                            ring_crossing_busy = 1'b0;
                        end else begin
                            fail($sformatf("unexpected ring output: valid %b data %h", ring_out_valid, ring_out_data));
                        end
                    end
                end
            endcase

            // a core register's response leaves within 8 ring cycles, later only by the slots that other words take
            // and, with the core clock slowed down, by up to eight of its cycles, as a request taken while the one
            // before it closes waits for the rest of that handshake
            if (ring_crossing_busy) begin
                ring_crossing_age++;
                if (slot_taken) begin
                    ring_crossing_blocked++;
                end
                if (ring_crossing_age - ring_crossing_blocked == 10 + $rtoi(8.0 * clk_period_ns / RING_PERIOD_NS)
                    && ring_crossing_core_resets == core_reset_events) begin
                    fail($sformatf("core register request %h still unanswered %0d ring cycles after it was taken",
                                   ring_crossing_request, ring_crossing_age - 1));
                end
            end
        end
        ring_expect_kind     = EXPECT_NONE;
        ring_expect_optional = 1'b0;
        ring_expect_aborted  = 1'b0;

        // input taken at this edge
        if (ring_in_valid === 1'b1) begin
            if (ring_release_count <= 2) begin
                if (for_this_node(ring_in_data)) begin
                    respond(ring_in_data, 'x, 1'b1, 1'b0);
                end
            end else begin
                ring_expect_optional = ring_release_count == 3;
                ring_expect_word     = ring_in_data;
                if (!for_this_node(ring_in_data)) begin
                    ring_expect_kind = EXPECT_FORWARD;
                end else if (ring_crossing_busy) begin
                    ring_expect_kind    = EXPECT_ANSWER;
                    ring_expect_aborted = 1'b1;
                end else if (answered_at_once(ring_in_data)) begin
                    ring_expect_kind = EXPECT_ANSWER;
                end else begin
                    ring_expect_kind = EXPECT_EITHER;
                end
            end
        end
    endtask

    function automatic logic [47:0] other_node_word();
        logic [47:0] word;
        word = 48'({next_random(STREAM_RING), next_random(STREAM_RING)});
        if (random_chance(STREAM_RING, 25)) begin
            word[47:45] = ring_node_id;
            word[44]    = 1'b1;
        end else begin
            word[47:45] = ring_node_id + 3'(random_range(STREAM_RING, 1, 7));
        end
        return word;
    endfunction

    task automatic ring_drive();
        if (ring_request_pending) begin
            ring_in_valid        = 1'b1;
            ring_in_data         = ring_request_word;
            ring_request_pending = 1'b0;
        end else if (ring_second_pending) begin
            ring_in_valid       = 1'b1;
            ring_in_data        = ring_second_word;
            ring_second_pending = 1'b0;
        end else if (ring_burst_left > 0 || (ring_traffic_percent > 0 && random_chance(STREAM_RING, ring_traffic_percent))) begin
            if (ring_burst_left > 0) begin
                ring_burst_left--;
            end
            ring_in_valid = 1'b1;
            ring_in_data  = other_node_word();
        end else begin
            ring_in_valid = 1'b0;
            ring_in_data  = 48'({next_random(STREAM_RING), next_random(STREAM_RING)});
        end
    endtask

    task automatic run_ring_loop();
        forever begin
            @(negedge ring_clk);
            #(RING_PERIOD_NS / 2.0 - SKEW_NS);
            ring_sample();
            @(posedge ring_clk);
            #(SKEW_NS);
            ring_drive();
        end
    endtask

    // the status field of a request is ignored, and a read's data comes back unless it is done
    function automatic logic [47:0] request_word(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data);
        return {ring_node_id, 1'b0, op, 2'(next_random(STREAM_TEST)), address, data};
    endfunction

    task automatic ring_send(input logic [47:0] request);
        wait (!ring_request_pending);
        ring_request_word    = request;
        ring_request_pending = 1'b1;
        ring_accesses++;
        wait (!ring_request_pending);
    endtask

    task automatic ring_wait_response(input logic [47:0] request, output logic [47:0] word, output bit lost,
                                      output bit at_once);
        int waited;
        waited = 0;
        while (response_word.size() == 0) begin
            @(posedge ring_clk);
            waited++;
            if (waited > 200) begin
                fail($sformatf("no response to ring request %h within 200 ring cycles", request));
                word    = 'x;
                lost    = 1'b1;
                at_once = 1'b0;
                return;
            end
        end
        if (response_request[0] !== request) begin
            fail($sformatf("response to request %h arrived while %h was awaited", response_request[0], request));
        end
        word    = response_word.pop_front();
        lost    = response_lost.pop_front();
        at_once = response_at_once.pop_front();
        void'(response_request.pop_front());
        if (!lost && !(request[43:42] == OP_READ && word[41:40] == DONE) && word[31:0] !== request[31:0]) begin
            fail($sformatf("response %h to request %h does not carry the request's data", word, request));
        end
    endtask

    task automatic ring_access_timed(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                                     output logic [1:0] status, output logic [31:0] read_data, output bit lost,
                                     output bit at_once);
        logic [47:0] request;
        logic [47:0] word;
        request = request_word(op, address, data);
        ring_send(request);
        ring_wait_response(request, word, lost, at_once);
        status    = word[41:40];
        read_data = word[31:0];
        if (address >= REG_TABLE_STAGE && address < REG_TABLE_STAGE + 16 && op == OP_WRITE) begin
            if (!lost && status == DONE) begin
                stage_value[address[3:0]] = data;
                stage_known[address[3:0]] = 1'b1;
            end else if (lost) begin
                stage_known[address[3:0]] = 1'b0;
            end
        end
    endtask

    task automatic ring_access(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                               output logic [1:0] status, output logic [31:0] read_data, output bit lost);
        bit at_once;
        ring_access_timed(op, address, data, status, read_data, lost, at_once);
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [31:0] data, input logic [1:0] expected);
        logic [1:0]  status;
        logic [31:0] read_data;
        bit          lost;
        ring_access(OP_WRITE, address, data, status, read_data, lost);
        if (lost) begin
            fail($sformatf("write to register %h got no response", address));
        end else if (status !== expected) begin
            fail($sformatf("write of %h to register %h answered status %b, expected %b", data, address, status, expected));
        end
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [31:0] value, input logic [1:0] expected);
        logic [1:0] status;
        bit         lost;
        ring_access(OP_READ, address, next_random(STREAM_TEST), status, value, lost);
        if (lost) begin
            fail($sformatf("read of register %h got no response", address));
            value = 'x;
        end else if (status !== expected) begin
            fail($sformatf("read of register %h answered status %b, expected %b", address, status, expected));
        end else if (status == DONE && $isunknown(value)) begin
            fail($sformatf("read of register %h returned %h", address, value));
        end
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
        logic [31:0] value;
        ring_read(address, value, DONE);
        if (value !== expected) begin
            fail($sformatf("%s reads %0d (%h), expected %0d (%h)", name, value, value, expected, expected));
        end
    endtask

    // table rows over the ring

    task automatic stage_row(input int angle, input bit garbage);
        for (int j = 0; j < 16; j++) begin
            ring_write(REG_TABLE_STAGE + 8'(j), garbage ? next_random(STREAM_TEST) : table_words[16*angle + j], DONE);
        end
    endtask

    task automatic commit_row(input int angle, input logic [1:0] expected);
        ring_write(REG_TABLE_COMMIT, {next_random(STREAM_TEST)[31:6], 6'(angle)}, expected);
    endtask

    task automatic load_table();
        step = "table load";
        for (int a = 0; a < 64; a++) begin
            if (angle_used[a]) begin
                stage_row(a, 1'b0);
                commit_row(a, DONE);
            end
        end
    endtask

    // waits

    task automatic wait_core_cycles(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic wait_ring_cycles(input int cycles);
        repeat (cycles) @(posedge ring_clk);
    endtask

    // a point in the core clock period away from the bench's own sample and drive times
    task automatic core_phase_delay();
        @(posedge clk);
        #(2.0 * SKEW_NS + (clk_period_ns - 5.0 * SKEW_NS) * real'(random_range(STREAM_TEST, 0, 1000)) / 1000.0);
    endtask

    task automatic ring_phase_delay();
        @(posedge ring_clk);
        #(2.0 * SKEW_NS + (RING_PERIOD_NS - 5.0 * SKEW_NS) * real'(random_range(STREAM_TEST, 0, 1000)) / 1000.0);
    endtask

    task automatic core_reset_assert();
        rst_n = 1'b0;
        core_reset_events++;
        note($sformatf("rst_n asserted, %0d records and %0d beats taken", edge_next, beat_next));
    endtask

    task automatic core_reset_release();
        rst_n = 1'b1;
        note("rst_n released");
    endtask

    task automatic ring_reset_assert();
        ring_rst_n = 1'b0;
        ring_reset_events++;
        note("ring_rst_n asserted");
    endtask

    task automatic ring_reset_release();
        ring_rst_n = 1'b1;
        note("ring_rst_n released");
    endtask

    // tiles

    task automatic stream_settings(input int gap_percent, input int gap_max, input int ready_percent, input int stall_max);
        edge_gap_percent   = gap_percent;
        edge_gap_max       = gap_max;
        tile_ready_percent = ready_percent;
        swap_stall_max     = stall_max;
        tile_ready_hold    = 1'b0;
    endtask

    task automatic start_tiles(input int first, input int last);
        beat_next  = PAIR_BEATS * first;
        beat_end   = PAIR_BEATS * (last + 1);
        edge_next  = tile_start[first];
        edge_limit = tile_start[last + 1];
    endtask

    task automatic wait_tiles(input int extra_cycles);
        int start;
        int limit;
        int segments;
        start    = cycle_count;
        segments = 0;
        for (int i = edge_next; i < edge_limit; i++) begin
            segments += band_segments(edge_records[i][127:0]);
        end
        limit = 4 * (segments + 8 * (edge_limit - edge_next) + 2 * (beat_end - beat_next)) + 2000 + extra_cycles;
        while (beat_next < beat_end) begin
            @(posedge clk);
            if (cycle_count - start > limit) begin
                fail($sformatf("case %s stalled in %s: %0d of %0d records and %0d of %0d beats taken after %0d cycles",
                               case_name, step, edge_next, edge_limit, beat_next, beat_end, cycle_count - start));
                finish_run();
            end
        end
    endtask

    task automatic run_tiles(input int first, input int last);
        start_tiles(first, last);
        wait_tiles(0);
    endtask

    task automatic settle();
        wait_core_cycles(30);
    endtask

    // registers

    task automatic clear_counters();
        ring_write(REG_COUNTER_CONTROL, next_random(STREAM_TEST) | 32'h1, DONE);
        edges_accepted     = 0;
        segments_accepted  = 0;
        tiles_drained      = 0;
        cycles_since_clear = 0;
    endtask

    task automatic check_idle_status();
        logic [31:0] value;
        ring_read(REG_STATUS, value, DONE);
        if (value !== 32'h0) begin
            fail($sformatf("STATUS reads %h with the engine idle", value));
        end
    endtask

    // the engine must be idle: every accepted edge issued and every tile drained
    task automatic check_counters();
        logic [31:0] busy;
        int          floor;
        expect_register(REG_EDGES, 32'(edges_accepted), "EDGES");
        expect_register(REG_SEGMENTS, 32'(segments_accepted), "SEGMENTS");
        expect_register(REG_TILES, 32'(tiles_drained), "TILES");
        ring_read(REG_BUSY_CYCLES, busy, DONE);
        floor = segments_accepted > PAIR_BEATS * tiles_drained ? segments_accepted : PAIR_BEATS * tiles_drained;
        if (busy < 32'(floor) || busy > 32'(cycles_since_clear)) begin
            fail($sformatf("BUSY_CYCLES reads %0d, outside %0d to %0d", busy, floor, cycles_since_clear));
        end
        check_idle_status();
    endtask

    task automatic check_buffers_held(input logic [1:0] other_state, input string when);
        logic [31:0] value;
        ring_read(REG_STATUS, value, DONE);
        if (value[31:6] !== '0 || value[0] !== 1'b1 || value[1] !== 1'b0
            || !((value[3:2] == other_state && value[5:4] == BUFFER_DRAINING)
                 || (value[3:2] == BUFFER_DRAINING && value[5:4] == other_state))) begin
            fail($sformatf("STATUS reads %h %s, expected busy with one buffer draining and the other in state %0d", value,
                           when, other_state));
        end
    endtask

    task automatic wait_edges_quiet();
        int quiet;
        int last_sent;
        quiet     = 0;
        last_sent = edges_sent;
        while (quiet < 200) begin
            @(posedge clk);
            quiet     = edges_sent != last_sent ? 0 : quiet + 1;
            last_sent = edges_sent;
        end
    endtask

    // tests

    // random bits must stay in 127:110, since a stray bit 87 would make the band fields a band
    task automatic check_reserved_bits();
        int filled;
        filled = 0;
        for (int i = 0; i < record_count; i++) begin
            if (edge_records[i][109:87] != '0) begin
                fail($sformatf("record %0d of case %s sets band bits %h", i, case_name, edge_records[i][109:87]));
            end
            if (edge_records[i][127:110] != '0) begin
                filled++;
            end
        end
        if (filled == 0) begin
            fail($sformatf("no record of case %s sets a reserved bit", case_name));
        end
    endtask

    task automatic test_normal();
        load_case("normal");
        check_reserved_bits();
        load_table();
        clear_counters();
        step = "normal tiles";
        stream_settings(0, 1, 100, 0);
        run_tiles(0, tile_count - 1);
        settle();
        check_counters();
    endtask

    task automatic test_back_to_back();
        load_case("back_to_back");
        load_table();
        clear_counters();
        step = "back-to-back edges";
        stream_settings(0, 1, 100, 0);
        run_tiles(0, tile_count - 1);
        settle();
        check_counters();
    endtask

    // each boundary pair also runs from an idle engine, so the second tile's buffer is clear and its first
    // segments follow the first tile's last ones at the gaps the case was built for
    task automatic test_overlap();
        load_case("overlap");
        load_table();
        clear_counters();
        step = "overlap stream";
        stream_settings(0, 1, 100, 0);
        run_tiles(0, tile_count - 1);
        for (int t = 0; t + 1 < tile_count; t++) begin
            settle();
            step = $sformatf("overlap across boundary %0d", t + 1);
            run_tiles(t, t + 1);
        end
        settle();
        check_counters();

        // masked lanes of consecutive segments on one bank word meet only when the records follow without gaps
        load_case("bands");
        if (tile_count < 2) begin
            fail($sformatf("case %s has %0d tiles, the whole and the split wall need two", case_name, tile_count));
            finish_run();
        end
        load_table();
        step = "bands";
        stream_settings(0, 1, 100, 0);
        run_tiles(0, tile_count - 1);
        check_split_wall();
        settle();
        check_counters();
    endtask

    // tile pair 0 holds whole walls and tile pair 1 the same walls split at vertices
    task automatic check_split_wall();
        int differing;
        int first;
        int address;
        int pixel;
        differing = 0;
        first     = -1;
        for (int i = 0; i < PAIR_BEATS; i++) begin
            if (beats_received[i] !== beats_received[PAIR_BEATS + i]) begin
                differing++;
                if (first < 0) begin
                    first = i;
                end
            end
        end
        if (differing == 0) begin
            return;
        end
        pixel = 0;
        while (pixel < 15 && beats_received[first][16*pixel +: 16] === beats_received[PAIR_BEATS + first][16*pixel +: 16]) begin
            pixel++;
        end
        address = first % 128;
        fail($sformatf("the split wall's tile differs from the whole wall's in %0d beats, first at %s row %0d pixel %0d: %h whole, %h split",
                       differing, first < 128 ? "chrome" : "quartz", address / 4, 16 * (address % 4) + pixel,
                       beats_received[first][16*pixel +: 16], beats_received[PAIR_BEATS + first][16*pixel +: 16]));
    endtask

    task automatic test_empty_tile();
        load_case("empty_tile");
        load_table();
        clear_counters();
        step = "empty tiles";
        stream_settings(0, 1, 100, 0);
        run_tiles(0, tile_count - 1);
        step = "empty tiles with gaps and back-pressure";
        stream_settings(30, 5, 60, 12);
        run_tiles(0, tile_count - 1);
        settle();
        check_counters();
    endtask

    task automatic test_clamp();
        load_case("clamp");
        load_table();
        clear_counters();
        step = "clamp";
        stream_settings(0, 1, 100, 0);
        run_tiles(0, tile_count - 1);
        settle();
        check_counters();

        load_case("saturation");
        load_table();
        step = "saturation";
        run_tiles(0, tile_count - 1);
        settle();
        check_counters();
    endtask

    task automatic test_table_commit();
        int angle;
        int remaining;
        load_case("normal");

        // idle commits apply: a row of noise, then the case's row, which every tile then checks
        step = "idle commits";
        for (int a = 0; a < 64; a++) begin
            if (angle_used[a]) begin
                stage_row(a, 1'b1);
                commit_row(a, DONE);
                stage_row(a, 1'b0);
                commit_row(a, DONE);
            end
        end
        clear_counters();

        // applied in the middle of a tile once its edges so far have been written
        step = "commit within a tile";
        angle = int'(edge_records[tile_start[1] + 2][85:80]);
        stream_settings(0, 1, 100, 0);
        tile_ready_hold = 1'b1;
        start_tiles(0, 2);
        edge_limit = tile_start[1] + 2;
        stage_row(angle, 1'b0);
        wait_edges_quiet();
        check_buffers_held(BUFFER_RENDERING, "in the middle of a tile");
        commit_row(angle, DONE);

        // staged while edges of that angle render, refused while edges wait behind two held buffers
        step = "commit with edges held";
        angle = int'(edge_records[tile_start[2]][85:80]);
        edge_limit = tile_start[3];
        stage_row(angle, 1'b1);
        wait_edges_quiet();
        if (edge_next <= tile_start[2]) begin
            fail($sformatf("no record of the third tile was taken while two tiles were held (%0d taken)", edge_next));
        end
        check_buffers_held(BUFFER_FULL, "with edges waiting");
        commit_row(angle, REFUSED);
        check_buffers_held(BUFFER_FULL, "after a refused commit");
        tile_ready_hold = 1'b0;
        wait_tiles(0);
        settle();

        // refused while segments are in flight
        step = "commit while rendering";
        angle = int'(edge_records[tile_start[1]][85:80]);
        stage_row(angle, 1'b1);
        start_tiles(0, 2);
        wait (edge_next >= tile_start[1] + 2);
        remaining = 0;
        for (int i = edge_next; i < edge_limit; i++) begin
            remaining += band_segments(edge_records[i][127:0]);
        end
        if (remaining < 200) begin
            fail($sformatf("case %s leaves only %0d segments to render during the commit", case_name, remaining));
        end
        commit_row(angle, REFUSED);
        wait_tiles(0);
        settle();

        // applied while only the drain runs
        step = "commit while draining";
        angle = int'(edge_records[0][85:80]);
        stage_row(angle, 1'b0);
        tile_ready_hold = 1'b1;
        start_tiles(0, 0);
        wait (edge_next == edge_limit);
        remaining = 0;
        for (int i = 0; i < edge_limit; i++) begin
            remaining += band_segments(edge_records[i][127:0]);
        end
        wait_core_cycles(remaining + 200);
        commit_row(angle, DONE);
        tile_ready_hold = 1'b0;
        wait_tiles(0);
        settle();

        step = "tiles after the commits";
        run_tiles(0, tile_count - 1);
        settle();
        check_counters();
    endtask

    task automatic test_wake();
        int          idle_cycles [4];
        int          delay;
        logic [31:0] busy_before;
        logic [31:0] busy_after;
        load_case("single_edge");
        load_table();
        clear_counters();
        stream_settings(0, 1, 100, 0);
        idle_cycles[0] = 50;
        idle_cycles[1] = random_range(STREAM_TEST, 50, 120);
        idle_cycles[2] = random_range(STREAM_TEST, 1, 3);
        idle_cycles[3] = 50;
        for (int n = 0; n < 4; n++) begin
            step = $sformatf("wake after %0d idle cycles", idle_cycles[n]);
            if (n == 3) begin
                // busy time stops while the engine idles
                ring_read(REG_BUSY_CYCLES, busy_before, DONE);
                wait_core_cycles(300);
                ring_read(REG_BUSY_CYCLES, busy_after, DONE);
                if (busy_after !== busy_before) begin
                    fail($sformatf("BUSY_CYCLES went from %0d to %0d with the engine idle", busy_before, busy_after));
                end
            end
            wait_core_cycles(idle_cycles[n]);
            if (idle_cycles[n] >= 50 && edge_tready !== 1'b0) begin
                fail($sformatf("edge_tready is %b after %0d idle cycles with both tiles drained", edge_tready,
                               idle_cycles[n]));
            end
            start_tiles(0, 0);
            wait (edge_next == edge_limit);
            delay = edge_accept_cycle[0] - edge_present_cycle;
            if (delay > 2 || (idle_cycles[n] >= 50 && delay != 2)) begin
                fail($sformatf("the first edge after %0d idle cycles was taken at the edge %0d after it was offered",
                               idle_cycles[n], delay));
            end
            wait_tiles(0);
        end
        settle();
        check_counters();
    endtask

    task automatic test_core_reset();
        logic [1:0]  status;
        logic [31:0] value;
        bit          lost;
        bit          at_once;
        load_case("normal");
        load_table();
        clear_counters();
        stream_settings(10, 3, 85, 6);

        // in mid-render, with a record offered and edge_tready high
        step = "core reset in mid-render";
        start_tiles(0, tile_count - 1);
        wait (edge_next >= tile_start[1] + 3);
        do begin
            @(posedge clk);
            #(2.0 * SKEW_NS);
        end while (!(edge_tvalid === 1'b1 && edge_tready === 1'b1));
        #(SKEW_NS + (clk_period_ns - 5.0 * SKEW_NS) * real'(random_range(STREAM_TEST, 0, 1000)) / 1000.0);
        core_reset_assert();

        // core register requests during the reset and the bank clear are aborted in their own slot
        wait_ring_cycles(3);
        ring_access_timed(OP_READ, REG_EDGES, next_random(STREAM_TEST), status, value, lost, at_once);
        if (lost || status !== ABORTED || !at_once) begin
            fail($sformatf("read of EDGES with rst_n low: lost %b status %b in its own slot %b, expected status 10 at once",
                           lost, status, at_once));
        end
        core_phase_delay();
        core_reset_release();
        ring_access_timed(OP_READ, REG_TILES, next_random(STREAM_TEST), status, value, lost, at_once);
        if (lost || status !== ABORTED || !at_once) begin
            fail($sformatf("read of TILES in the first ring cycle after the release: lost %b status %b in its own slot %b, expected status 10 at once",
                           lost, status, at_once));
        end
        wait_tiles(0);

        // during a drain, with a ring request caught in the crossing, and a reset pulse shorter than a cycle
        step = "core reset during a drain";
        settle();
        start_tiles(0, tile_count - 1);
        wait (beat_next >= 40);
        fork
            begin
                ring_access(OP_READ, REG_STATUS, next_random(STREAM_TEST), status, value, lost);
            end
            begin
                wait_ring_cycles(1);
                #(real'(random_range(STREAM_TEST, 0, 1500)) / 100.0);
                core_phase_delay();
                core_reset_assert();
                #(clk_period_ns * 0.4);
                core_reset_release();
            end
        join
        if (lost || !(status == DONE || status == ABORTED)) begin
            fail($sformatf("read of STATUS caught by a core reset answered lost %b status %b", lost, status));
        end

        // again within the bank clear that follows
        step = "core reset during the bank clear";
        wait_core_cycles(random_range(STREAM_TEST, 20, 100));
        core_phase_delay();
        core_reset_assert();
        wait_core_cycles(random_range(STREAM_TEST, 2, 12));
        core_phase_delay();
        core_reset_release();
        wait_tiles(0);
        settle();

        // counters restart at the reset
        check_counters();
        step = "tiles after the resets";
        run_tiles(0, tile_count - 1);
        settle();
        check_counters();
    endtask

    // the staged entries are kept across a ring reset
    task automatic check_stage_kept();
        for (int j = 0; j < 16; j++) begin
            if (stage_known[j]) begin
                expect_register(REG_TABLE_STAGE + 8'(j), stage_value[j], $sformatf("TABLE_STAGE_%0d after a ring reset", j));
            end
        end
    endtask

    // a request offered in the first cycle after the release reaches the node while its domain is still in
    // reset, and words for other nodes follow in every cycle
    task automatic ring_reset_release_with_access();
        logic [47:0] request;
        logic [47:0] word;
        bit          lost;
        bit          at_once;
        ring_phase_delay();
        ring_reset_release();
        request         = request_word(OP_READ, REG_TABLE_STAGE + 8'(random_range(STREAM_TEST, 0, 15)),
                                       next_random(STREAM_TEST));
        ring_in_valid   = 1'b1;
        ring_in_data    = request;
        ring_burst_left = 8;
        ring_accesses++;
        ring_wait_response(request, word, lost, at_once);
        if (!lost) begin
            fail("a request taken at the first edge after the ring reset's release was answered");
        end

        // the crossing settles within four ring cycles after the domain leaves reset
        wait_ring_cycles(8);
    endtask

    // words for other nodes in every cycle, so that ring_out_valid is high as the reset falls
    task automatic ring_reset_in_traffic();
        ring_burst_left = 6;
        wait_ring_cycles(2);
        ring_phase_delay();
        ring_reset_assert();
    endtask

    task automatic test_ring_reset();
        logic [1:0]  status;
        logic [31:0] value;
        logic [31:0] kept;
        bit          lost;
        int          beats_before;
        int          edges_before;
        load_case("back_to_back");
        load_table();
        clear_counters();
        stream_settings(0, 1, 100, 0);
        ring_traffic_percent = 30;

        // during a drain, with a read of EDGES in the crossing
        step = "ring reset during a drain";
        start_tiles(0, tile_count - 1);
        wait (beat_next >= 20);
        fork
            begin
                ring_access(OP_READ, REG_EDGES, next_random(STREAM_TEST), status, value, lost);
            end
            begin
                ring_reset_in_traffic();
            end
        join
        if (!lost && status !== DONE) begin
            fail($sformatf("read of EDGES around a ring reset answered status %b", status));
        end
        beats_before = beat_next;
        edges_before = edges_accepted;
        wait_ring_cycles(random_range(STREAM_TEST, 3, 6));
        if (beat_next == beats_before && edges_accepted == edges_before) begin
            fail("neither stream moved while ring_rst_n was low");
        end
        ring_reset_release_with_access();
        ring_read(REG_EDGES, value, DONE);
        if (value > 32'(edges_accepted) || value < 32'(edges_before)) begin
            fail($sformatf("EDGES reads %0d after the ring reset, outside %0d to %0d", value, edges_before, edges_accepted));
        end
        check_stage_kept();
        wait_tiles(0);

        // while idle, right after a stage write
        step = "ring reset while idle";
        settle();
        kept = next_random(STREAM_TEST);
        ring_write(REG_TABLE_STAGE + 8'd5, kept, DONE);
        ring_reset_in_traffic();
        wait_ring_cycles(random_range(STREAM_TEST, 1, 4));
        ring_reset_release_with_access();
        check_stage_kept();
        ring_traffic_percent = 0;

        // the core kept its counters and the table
        step = "tiles after the ring resets";
        run_tiles(0, tile_count - 1);
        settle();
        check_counters();
    endtask

    // a commit that a ring reset drops in the core domain keeps the core half busy for several of its cycles, and
    // the crossing must refuse every request for the node until the core half is idle again
    task automatic test_slow_core();
        real         normal_period_ns;
        real         reset_ns;
        real         sent_ns;
        logic [1:0]  status;
        logic [31:0] value;
        logic [31:0] edges_kept;
        logic [47:0] request;
        logic [47:0] word;
        bit          lost;
        bit          at_once;
        bit          clear;
        int          angle;
        int          clears_sent;
        int          clears_refused;
        int          reads_refused;

        load_case("single_edge");
        load_table();
        clear_counters();
        step = "tile before the ring reset";
        stream_settings(0, 1, 100, 0);
        run_tiles(0, tile_count - 1);
        settle();
        edges_kept = 32'(edges_accepted);
        expect_register(REG_EDGES, edges_kept, "EDGES before the ring reset");

        // switched just after a rising edge, where neither the clock process nor the core loop has a wait
        // still to time from the period
        step = "slow core clock";
        normal_period_ns = clk_period_ns;
        @(posedge clk);
        clk_period_ns = SLOW_PERIOD_NS;
        wait_core_cycles(2);

        // the staged row is the table's own, so the table is the same whether the dropped commit takes effect or not
        step = "ring reset with a commit in the core domain";
        angle = int'(edge_records[0][85:80]);
        stage_row(angle, 1'b0);
        fork
            begin
                ring_access(OP_WRITE, REG_TABLE_COMMIT, {next_random(STREAM_TEST)[31:6], 6'(angle)}, status, value, lost);
            end
            begin
                // three core edges after the node takes it, the commit has passed the synchronizer and started,
                // and its four row writes are still ahead
                wait (ring_request_pending);
                wait (!ring_request_pending);
                @(posedge ring_clk);
                wait_core_cycles(2);
                core_phase_delay();
                ring_reset_assert();
                reset_ns = $realtime;
                wait_ring_cycles(2);
                ring_phase_delay();
                ring_reset_release();
            end
        join
        if (!lost) begin
            fail($sformatf("commit caught by a ring reset answered status %b, expected no response", status));
        end

        // clears sent while the commit still has its row writes ahead must be refused, then reads of EDGES
        // poll until the crossing has settled
        step = "requests while the crossing settles";
        wait_ring_cycles(3);
        clears_sent    = 0;
        clears_refused = 0;
        reads_refused  = 0;
        forever begin
            sent_ns = $realtime;
            clear   = sent_ns < reset_ns + 4.0 * clk_period_ns;
            if (clear) begin
                request = request_word(OP_WRITE, REG_COUNTER_CONTROL, next_random(STREAM_TEST) | 32'h1);
                clears_sent++;
            end else begin
                request = request_word(OP_READ, REG_EDGES, next_random(STREAM_TEST));
            end
            ring_send(request);
            ring_wait_response(request, word, lost, at_once);
            if (lost) begin
                fail($sformatf("request %h after the ring reset got no response", request));
                break;
            end
            if (word[41:40] === ABORTED && at_once) begin
                if (clear) begin
                    clears_refused++;
                end else begin
                    reads_refused++;
                end
            end else if (clear) begin
                fail($sformatf("clear of the counters sent %0.1f ns after the ring reset, with the dropped commit still in the core domain, answered status %b %s, expected status 10 at once",
                               sent_ns - reset_ns, word[41:40], at_once ? "at once" : $sformatf("after %0.1f ns", $realtime - sent_ns)));
            end else begin
                if (word[41:40] !== DONE || word[31:0] !== edges_kept) begin
                    fail($sformatf("first read of EDGES after the crossing settled answered status %b data %0d, expected status 00 data %0d",
                                   word[41:40], word[31:0], edges_kept));
                end
                break;
            end
            if ($realtime > reset_ns + 20.0 * clk_period_ns) begin
                fail($sformatf("crossing still refuses requests %0.1f ns after the ring reset", $realtime - reset_ns));
                break;
            end
        end
        note($sformatf("first read executed %0.1f ns after the ring reset, %0d of %0d clears and %0d reads refused before it",
                       $realtime - reset_ns, clears_refused, clears_sent, reads_refused));
        if (clears_sent < 3) begin
            fail($sformatf("only %0d clears were sent within four core cycles of the ring reset", clears_sent));
        end

        // a request after settling executes once
        step = "requests once the crossing has settled";
        clear_counters();
        expect_register(REG_EDGES, 32'h0, "EDGES after a clear that followed the ring reset");
        check_stage_kept();

        step = "tile after the ring reset";
        @(posedge clk);
        clk_period_ns = normal_period_ns;
        run_tiles(0, tile_count - 1);
        settle();
        check_counters();
    endtask

    task automatic test_ring();
        logic [1:0]  status;
        logic [31:0] value;
        logic [31:0] stage_old;
        logic [31:0] edges_old;
        logic [47:0] first;
        logic [47:0] second;
        logic [47:0] word;
        logic [7:0]  address;
        bit          lost;
        bit          at_once;
        int          edges_low;
        int          tiles_low;
        int          segments_seen;

        // ring-domain registers
        step = "table staging registers";
        ring_traffic_percent = 40;
        for (int j = 0; j < 16; j++) begin
            ring_write(REG_TABLE_STAGE + 8'(j), next_random(STREAM_TEST), DONE);
        end
        for (int j = 15; j >= 0; j--) begin
            expect_register(REG_TABLE_STAGE + 8'(j), stage_value[j], $sformatf("TABLE_STAGE_%0d", j));
        end

        // refused addresses and operations
        step = "bad addresses and operations";
        check_idle_status();
        for (int i = 0; i < 8; i++) begin
            address = i == 0 ? 8'h06 : i == 1 ? 8'h07 : i == 2 ? 8'h09 : i == 3 ? 8'h3F
                    : i == 4 ? 8'h50 : i == 5 ? 8'h8C : i == 6 ? 8'hFF : 8'h30;
            ring_read(address, value, BAD);
            ring_write(address, next_random(STREAM_TEST), BAD);
        end
        for (int i = 0; i < 5; i++) begin
            address = i == 0 ? REG_STATUS : 8'(i + 1);
            ring_write(address, 32'hFFFF_FFFF, BAD);
        end
        expect_register(REG_EDGES, 32'h0, "EDGES after a refused write");
        expect_register(REG_SEGMENTS, 32'h0, "SEGMENTS after a refused write");
        expect_register(REG_TILES, 32'h0, "TILES after a refused write");
        for (int op = 2; op < 4; op++) begin
            for (int i = 0; i < 3; i++) begin
                address = i == 0 ? REG_TABLE_STAGE + 8'd2 : i == 1 ? REG_EDGES : REG_COUNTER_CONTROL;
                ring_access_timed(2'(op), address, next_random(STREAM_TEST), status, value, lost, at_once);
                if (lost || status !== BAD || !at_once) begin
                    fail($sformatf("operation %b on register %h: lost %b status %b in its own slot %b", 2'(op), address,
                                   lost, status, at_once));
                end
            end
        end
        expect_register(REG_TABLE_STAGE + 8'd2, stage_value[2], "TABLE_STAGE_2 after refused operations");
        expect_register(REG_COUNTER_CONTROL, 32'h0, "COUNTER_CONTROL");
        expect_register(REG_TABLE_COMMIT, 32'h0, "TABLE_COMMIT");

        // rendering with ring traffic, reading counters on the way
        step = "tiles with ring traffic";
        load_case("normal");
        load_table();
        clear_counters();
        stream_settings(15, 4, 80, 8);
        start_tiles(0, tile_count - 1);
        segments_seen = 0;
        while (beat_next < beat_end) begin
            edges_low = edges_accepted;
            tiles_low = tiles_drained;
            ring_read(REG_EDGES, value, DONE);
            if (value < 32'(edges_low) || value > 32'(edges_accepted)) begin
                fail($sformatf("EDGES reads %0d while %0d to %0d edges had been taken", value, edges_low, edges_accepted));
            end
            ring_read(REG_TILES, value, DONE);
            if (value < 32'(tiles_low) || value > 32'(tiles_drained)) begin
                fail($sformatf("TILES reads %0d while %0d to %0d tile pairs had drained", value, tiles_low, tiles_drained));
            end
            ring_read(REG_SEGMENTS, value, DONE);
            if (value < 32'(segments_seen) || value > 32'(segments_accepted)) begin
                fail($sformatf("SEGMENTS reads %0d, after %0d and with %0d segments taken", value, segments_seen,
                               segments_accepted));
            end
            segments_seen = int'(value);
            ring_read(REG_STATUS, value, DONE);
            if (value[31:6] !== '0) begin
                fail($sformatf("STATUS reads %h while rendering", value));
            end
        end
        wait_tiles(0);
        settle();
        check_counters();

        // a second request while the first is in the crossing is aborted in its own slot and not executed, and
        // the first one's response waits for a slot that no forwarded word takes
        step = "second request in the crossing";
        ring_read(REG_EDGES, edges_old, DONE);
        stage_row(int'(edge_records[0][85:80]), 1'b0);
        stage_old = stage_value[3];
        for (int n = 0; n < 2; n++) begin
            if (n == 0) begin
                first  = request_word(OP_WRITE, REG_TABLE_COMMIT, 32'(edge_records[0][85:80]));
                second = request_word(OP_WRITE, REG_TABLE_STAGE + 8'd3, ~stage_old);
            end else begin
                first  = request_word(OP_READ, REG_EDGES, next_random(STREAM_TEST));
                second = request_word(OP_WRITE, REG_COUNTER_CONTROL, 32'h1);
            end
            wait (!ring_request_pending && !ring_second_pending);
            @(posedge ring_clk);
            ring_request_word    = first;
            ring_second_word     = second;
            ring_second_pending  = 1'b1;
            ring_request_pending = 1'b1;
            ring_burst_left      = 20;
            ring_accesses += 2;
            ring_wait_response(second, word, lost, at_once);
            if (lost || word[41:40] !== ABORTED || !at_once) begin
                fail($sformatf("second request %h: lost %b status %b in its own slot %b, expected status 10 at once",
                               second, lost, word[41:40], at_once));
            end
            ring_wait_response(first, word, lost, at_once);
            if (lost || word[41:40] !== DONE || (n == 1 && word[31:0] !== edges_old)) begin
                fail($sformatf("request %h in the crossing answered lost %b status %b data %h", first, lost, word[41:40],
                               word[31:0]));
            end
        end
        expect_register(REG_TABLE_STAGE + 8'd3, stage_old, "TABLE_STAGE_3 after an aborted write");
        expect_register(REG_EDGES, edges_old, "EDGES after an aborted clear");

        // counter control
        step = "counter control";
        ring_write(REG_COUNTER_CONTROL, 32'hFFFF_FFFE, DONE);
        expect_register(REG_EDGES, edges_old, "EDGES after writing 0 to bit 0 of COUNTER_CONTROL");
        clear_counters();
        ring_traffic_percent = 0;
        check_counters();

        // the table is intact after the commit above
        step = "tiles after the ring test";
        run_tiles(0, 0);
        settle();
    endtask

    task automatic test_backpressure();
        load_case("normal");
        load_table();
        clear_counters();
        step = "gaps and back-pressure";
        stream_settings(40, 8, 50, 24);
        start_tiles(0, tile_count - 1);
        fork
            begin
                wait_tiles(20000);
            end
            begin
                // long stalls of the comparator, so both buffers fill
                while (beat_next < beat_end) begin
                    wait_core_cycles(random_range(STREAM_TEST, 100, 600));
                    tile_ready_hold = 1'b1;
                    wait_core_cycles(random_range(STREAM_TEST, 50, 700));
                    tile_ready_hold = 1'b0;
                end
            end
        join
        settle();
        check_counters();

        load_case("saturation");
        load_table();
        step = "saturation with back-pressure";
        stream_settings(25, 3, 30, 40);
        run_tiles(0, tile_count - 1);
        settle();
        check_counters();
    endtask

    // pixels_per_cycle comes from the edge port's handshakes: the band pixels of the edges taken between
    // the first records of the second and of the last tile, over the cycles between those two transfers
    task automatic test_workload();
        int  first;
        int  last;
        int  updates;
        int  segments;
        real ratio;
        real idle_start;
        load_case("sustained");
        if (tile_count < 4) begin
            fail($sformatf("case %s has %0d tiles, the workload needs at least four", case_name, tile_count));
            finish_run();
        end
        for (int i = 0; i < record_count; i++) begin
            if (band_segments(edge_records[i][127:0]) != 4 || band_updates(edge_records[i][127:0]) != 4 * LANES) begin
                fail($sformatf("record %0d of case %s has %0d segments and %0d band pixels, the workload needs four whole segments",
                               i, case_name, band_segments(edge_records[i][127:0]), band_updates(edge_records[i][127:0])));
                finish_run();
            end
        end

        // a shorter tile would leave the rate to the other buffer's drain and clear
        for (int t = 0; t < tile_count; t++) begin
            segments = 0;
            for (int i = tile_start[t]; i < tile_start[t + 1]; i++) begin
                segments += band_segments(edge_records[i][127:0]);
            end
            if (segments < WORKLOAD_TILE_SEGMENTS) begin
                fail($sformatf("tile %0d of case %s has %0d segments, the workload needs %0d", t, case_name, segments,
                               WORKLOAD_TILE_SEGMENTS));
                finish_run();
            end
        end
        load_table();
        clear_counters();
        step = "sustained workload";
        stream_settings(0, 1, 100, 0);
        run_tiles(0, tile_count - 1);

        first   = tile_start[1];
        last    = tile_start[tile_count - 1];
        updates = 0;
        for (int i = first; i < last; i++) begin
            updates += band_updates(edge_records[i][127:0]);
        end
        ratio = real'(updates) / real'(edge_accept_cycle[last] - edge_accept_cycle[first]);
        $display("FIGURE pixels_per_cycle %0.3f", ratio);
        $display("FIGURE load_start_ns %0.3f", edge_accept_ns[first]);
        $display("FIGURE load_end_ns %0.3f", edge_accept_ns[last]);

        // idle window: both tiles drained, no edges, no ring traffic
        step = "idle window";
        settle();
        check_counters();
        wait_core_cycles(50);
        idle_start = $realtime;
        while ($realtime < idle_start + 2200.0) begin
            @(posedge clk);
            if (idle_ready_edges > 20) begin
                fail("edge_tready stays high in the idle window, so the clock gate stays open");
                idle_ready_edges = 0;
            end
            if (tile_tvalid !== 1'b0) begin
                fail("tile_tvalid rose in the idle window");
            end
        end
        $display("FIGURE idle_start_ns %0.3f", idle_start);
        $display("FIGURE idle_end_ns %0.3f", $realtime);
    endtask

    // watchdog

    initial begin
        wait (loops_running);
        #(watchdog_ns);
        fail($sformatf("watchdog expired after %0.0f ns in %s", watchdog_ns, step));
        finish_run();
    end

    // main sequence

    initial begin
        test_name = "normal";
        seed      = 1;
        clk_period_ns = 0.68;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", clk_period_ns));

        error_count   = 0;
        test_complete = 1'b0;
        run_finished  = 1'b0;
        loops_running = 1'b0;
        step          = "reset";
        for (int s = 0; s < 4; s++) begin
            random_state[s] = 32'h9E37_79B9 * (s + 1) ^ (32'(seed) * 32'h85EB_CA6B) ^ 32'h2545_F491;
            if (random_state[s] == 0) begin
                random_state[s] = 32'h1;
            end
            void'(next_random(s));
        end
        ring_phase_ns = real'(random_range(STREAM_TEST, 0, 999)) / 100.0;
        watchdog_ns   = 200_000.0;

        // ports
        rst_n         = 1'b0;
        ring_rst_n    = 1'b0;
        edge_tvalid   = 1'b0;
        edge_tdata    = '0;
        edge_tlast    = 1'b0;
        tile_tready   = 1'b1;
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
        ring_node_id  = 3'(random_range(STREAM_TEST, 0, 7));
        scan_en       = 1'b0;
        scan_in       = '0;

        // bench state
        case_name            = "";
        record_count         = 0;
        beat_count           = 0;
        tile_count           = 0;
        edge_next            = 0;
        edge_limit           = 0;
        edge_gap_percent     = 0;
        edge_gap_max         = 1;
        edge_gap_left        = 0;
        edge_reset_idle      = 0;
        edge_taken           = 1'b0;
        edge_present_cycle   = 0;
        beat_next            = 0;
        beat_end             = 0;
        tile_ready_percent   = 100;
        tile_ready_hold      = 1'b0;
        swap_stall_max       = 0;
        swap_stall_beat      = -1;
        tile_stall_left      = 0;
        tile_hold_check      = 1'b0;
        tile_held            = '0;
        beat_reports         = 0;
        cycle_count          = 0;
        cycles_since_clear   = 0;
        edges_accepted       = 0;
        segments_accepted    = 0;
        tiles_drained        = 0;
        release_edges        = 0;
        ready_wait_edges     = 0;
        ready_rose           = 1'b0;
        xcheck_core          = 1'b0;
        core_reset_events    = 0;
        core_reset_handled   = 0;
        beats_checked        = 0;
        pairs_checked        = 0;
        edges_sent           = 0;
        idle_ready_edges     = 0;
        ring_request_pending = 1'b0;
        ring_request_word    = '0;
        ring_second_pending  = 1'b0;
        ring_second_word     = '0;
        ring_traffic_percent = 0;
        ring_burst_left      = 0;
        ring_expect_kind     = EXPECT_NONE;
        ring_expect_word     = '0;
        ring_expect_optional = 1'b0;
        ring_expect_aborted  = 1'b0;
        ring_crossing_busy   = 1'b0;
        ring_crossing_request = '0;
        ring_crossing_age    = 0;
        ring_crossing_blocked = 0;
        ring_crossing_core_resets = 0;
        ring_release_count   = 0;
        xcheck_ring          = 1'b0;
        ring_reset_events    = 0;
        ring_reset_handled   = 0;
        ring_accesses        = 0;
        ring_words_forwarded = 0;
        for (int j = 0; j < 16; j++) begin
            stage_value[j] = '0;
            stage_known[j] = 1'b0;
        end
        for (int i = 0; i < MAX_RECORDS; i++) begin
            edge_accept_cycle[i] = 0;
            edge_accept_ns[i]    = 0.0;
        end
        for (int t = 0; t <= MAX_TILES; t++) begin
            tile_start[t] = 0;
        end

        note($sformatf("test %s, seed %0d, core clock %0.3f ns, ring node %0d", test_name, seed, clk_period_ns,
                       ring_node_id));
        fork
            run_core_clock();
            run_ring_clock();
            run_core_loop();
            run_ring_loop();
        join_none
        loops_running = 1'b1;

        // both resets from time zero, released at random phases
        wait_ring_cycles(3);
        ring_phase_delay();
        ring_reset_release();
        wait_core_cycles(20);
        core_phase_delay();
        core_reset_release();
        wait_core_cycles(CLEAR_CYCLES + 120);

        case (test_name)
            "normal":       test_normal();
            "back_to_back": test_back_to_back();
            "overlap":      test_overlap();
            "empty_tile":   test_empty_tile();
            "clamp":        test_clamp();
            "table_commit": test_table_commit();
            "wake":         test_wake();
            "core_reset":   test_core_reset();
            "ring_reset": begin
                test_ring_reset();
                test_slow_core();
            end
            "slow_core":    test_slow_core();
            "ring":         test_ring();
            "backpressure": test_backpressure();
            "workload":     test_workload();
            default: begin
                fail($sformatf("unknown test %s", test_name));
            end
        endcase
        test_complete = 1'b1;
        finish_run();
    end

endmodule

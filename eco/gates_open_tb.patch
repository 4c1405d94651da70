--- /dev/null
+++ b/tb/gates_open_tb.sv
@@ -0,0 +1,1353 @@
+`timescale 1ns / 1ps
+
+// edges at the regfile clock pins and at the root clock gate's output, counted by probes bound below
+package gates_open_probes;
+
+    localparam int MAX_PINS = 64;
+
+    int    pin_count  = 0;
+    int    root_count = 0;
+    int    root_rises = 0;
+    int    root_falls = 0;
+    string pin_names  [MAX_PINS];
+    int    pin_rises  [MAX_PINS];
+    int    pin_falls  [MAX_PINS];
+    logic  pin_access [MAX_PINS];
+
+    function automatic int add_pin(input string name);
+        if (pin_count < MAX_PINS) begin
+            pin_names[pin_count]  = name;
+            pin_rises[pin_count]  = 0;
+            pin_falls[pin_count]  = 0;
+            pin_access[pin_count] = 1'bx;
+        end
+        pin_count++;
+        return pin_count - 1;
+    endfunction
+
+endpackage
+
+module gates_open_pin_probe (
+    input logic pin,
+    input logic access
+);
+
+    int index = -1;
+
+    initial begin
+        index = gates_open_probes::add_pin($sformatf("%m"));
+    end
+
+    always @(posedge pin) begin
+        if (index >= 0 && index < gates_open_probes::MAX_PINS) begin
+            gates_open_probes::pin_rises[index]++;
+        end
+    end
+
+    always @(negedge pin) begin
+        if (index >= 0 && index < gates_open_probes::MAX_PINS) begin
+            gates_open_probes::pin_falls[index]++;
+        end
+    end
+
+    always @(access or index) begin
+        if (index >= 0 && index < gates_open_probes::MAX_PINS) begin
+            gates_open_probes::pin_access[index] = access;
+        end
+    end
+
+endmodule
+
+module gates_open_root_probe (
+    input logic clock
+);
+
+    initial begin
+        gates_open_probes::root_count++;
+    end
+
+    always @(posedge clock) begin
+        gates_open_probes::root_rises++;
+    end
+
+    always @(negedge clock) begin
+        gates_open_probes::root_falls++;
+    end
+
+endmodule
+
+// The root clock gate is the design's one ICGx1_ASAP7_75t_R. Its cell and the macros stay instances when the RTL
+// is flattened, so the probes are bound to them rather than to the RTL's own modules.
+bind ICGx1_ASAP7_75t_R gates_open_root_probe u_gates_open_root (
+    .clock (GCLK)
+);
+
+bind fakeregfile_128x64 gates_open_pin_probe u_gates_open_rclk (
+    .pin    (rclk),
+    .access (ren_in)
+);
+
+bind fakeregfile_128x64 gates_open_pin_probe u_gates_open_wclk (
+    .pin    (wclk),
+    .access (wen_in)
+);
+
+module gates_open_tb;
+
+    localparam int LANES       = 12;
+    localparam int MAX_RECORDS = 2048;
+    localparam int MAX_BEATS   = 4096;
+    localparam int MAX_TILES   = 16;
+    localparam int PAIR_BEATS  = 256;
+    localparam int PINS        = 32;
+
+    localparam int CLEAR_CYCLES = 128;
+
+    // samples after the release of rst_n in which the macro hold may still act
+    localparam int HOLD_SAMPLES = 4;
+
+    localparam real SKEW_NS        = 0.010;
+    localparam real RING_PERIOD_NS = 10.0;
+
+    // ring cycles that a core register's response may take through the crossing
+    localparam int RESPONSE_LIMIT = 40;
+
+    localparam logic [1:0] OP_READ  = 2'b00;
+    localparam logic [1:0] OP_WRITE = 2'b01;
+
+    localparam logic [1:0] DONE    = 2'b00;
+    localparam logic [1:0] ABORTED = 2'b10;
+    localparam logic [1:0] BAD     = 2'b11;
+
+    localparam logic [7:0] REG_STATUS       = 8'h00;
+    localparam logic [7:0] REG_CONTROL      = 8'h01;
+    localparam logic [7:0] REG_BUSY_CYCLES  = 8'h02;
+    localparam logic [7:0] REG_SEGMENTS     = 8'h03;
+    localparam logic [7:0] REG_EDGES        = 8'h04;
+    localparam logic [7:0] REG_TILES        = 8'h05;
+    localparam logic [7:0] REG_TABLE_COMMIT = 8'h08;
+    localparam logic [7:0] REG_TABLE_STAGE  = 8'h40;
+
+    // what the regfile clock pins must show
+    localparam int EXPECT_GATED  = 0;
+    localparam int EXPECT_OPEN   = 1;
+    localparam int EXPECT_EITHER = 2;
+
+    // ring request states
+    localparam int REQUEST_NONE     = 0;
+    localparam int REQUEST_QUEUED   = 1;
+    localparam int REQUEST_DRIVEN   = 2;
+    localparam int REQUEST_TAKEN    = 3;
+    localparam int REQUEST_ANSWERED = 4;
+    localparam int REQUEST_LOST     = 5;
+
+    localparam int STREAM_TEST = 0;
+    localparam int STREAM_EDGE = 1;
+    localparam int STREAM_RING = 2;
+
+    // ports
+    logic         clk;
+    logic         rst_n;
+    logic         ring_clk;
+    logic         ring_rst_n;
+    logic [127:0] edge_tdata;
+    logic         edge_tvalid;
+    logic         edge_tlast;
+    logic         edge_tready;
+    logic [255:0] tile_tdata;
+    logic         tile_tvalid;
+    logic         tile_tlast;
+    logic         tile_tuser;
+    logic         tile_tready;
+    logic         ring_in_valid;
+    logic [47:0]  ring_in_data;
+    logic [2:0]   ring_node_id;
+    logic         ring_out_valid;
+    logic [47:0]  ring_out_data;
+    logic         scan_en;
+    logic [15:0]  scan_in;
+    logic [15:0]  scan_out;
+
+    render_engine dut (
+        .clk            (clk),
+        .rst_n          (rst_n),
+        .ring_clk       (ring_clk),
+        .ring_rst_n     (ring_rst_n),
+        .edge_tdata     (edge_tdata),
+        .edge_tvalid    (edge_tvalid),
+        .edge_tlast     (edge_tlast),
+        .edge_tready    (edge_tready),
+        .tile_tdata     (tile_tdata),
+        .tile_tvalid    (tile_tvalid),
+        .tile_tlast     (tile_tlast),
+        .tile_tuser     (tile_tuser),
+        .tile_tready    (tile_tready),
+        .ring_in_valid  (ring_in_valid),
+        .ring_in_data   (ring_in_data),
+        .ring_out_valid (ring_out_valid),
+        .ring_out_data  (ring_out_data),
+        .ring_node_id   (ring_node_id),
+        .scan_en        (scan_en),
+        .scan_in        (scan_in),
+        .scan_out       (scan_out)
+    );
+
+    // run control
+    string test_name;
+    int    seed;
+    real   clk_period_ns;
+    real   ring_phase_ns;
+    int    error_count;
+    bit    test_complete;
+    bit    run_finished;
+    string step;
+
+    logic [31:0] random_state [3];
+
+    // case data
+    string        case_name;
+    logic [31:0]  counts [0:1];
+    logic [31:0]  table_words [0:1023];
+    logic [131:0] edge_records [0:MAX_RECORDS-1];
+    logic [259:0] tile_beats [0:MAX_BEATS-1];
+    int           record_count;
+    int           beat_count;
+    int           tile_count;
+    int           tile_start [0:MAX_TILES];
+    bit           angle_used [0:63];
+
+    // streams
+    int edge_next;
+    int edge_limit;
+    int edge_idle_left;
+    bit edge_taken;
+    int beat_next;
+    int beat_end;
+    int beat_reports;
+
+    // core domain, counted since the last core reset or counter clear
+    int cycle_count;
+    int cycles_since_clear;
+    int edges_accepted;
+    int segments_accepted;
+    int tiles_drained;
+    int release_samples;
+    int core_reset_events;
+    int core_reset_handled;
+    int beats_checked;
+
+    // regfile clock pins
+    int   gates_expect;
+    bit   pins_checked;
+    bit   held_before;
+    logic access_before [PINS];
+    int   seen_rises [PINS];
+    int   seen_falls [PINS];
+    int   seen_root_rises;
+    int   seen_root_falls;
+    int   root_cycles;
+    int   open_cycles;
+    int   gated_cycles;
+    int   stray_edges;
+    int   missed_edges;
+    int   pin_faults;
+
+    // ring master
+    int          request_state;
+    logic [47:0] request_word;
+    logic [47:0] response_word;
+    bit          response_at_once;
+    int          ring_samples;
+    int          taken_sample;
+    int          taken_release_count;
+    int          ring_release_count;
+    int          ring_accesses;
+
+    typedef struct {
+        int root_cycles;
+        int open_cycles;
+        int gated_cycles;
+        int stray_edges;
+        int missed_edges;
+    } pin_totals_t;
+
+    // reports
+
+    task automatic finish_run();
+        if (run_finished) begin
+            return;
+        end
+        run_finished = 1'b1;
+        $display("[%0.3f ns] test %s seed %0d: %0d beats checked, %0d ring accesses, %0d root clock edges, %0d with every pin, %0d gated, %0d errors",
+                 $realtime, test_name, seed, beats_checked, ring_accesses, root_cycles, open_cycles, gated_cycles,
+                 error_count);
+        if (error_count == 0 && test_complete) begin
+            $display("BENCH PASS");
+        end else begin
+            $display("BENCH FAIL");
+        end
+        $finish;
+    endtask
+
+    task automatic fail(input string message);
+        error_count++;
+        if (error_count <= 30) begin
+            $display("[%0.3f ns] ERROR %s: %s", $realtime, step, message);
+        end
+        if (error_count == 30) begin
+            $display("[%0.3f ns] later errors are counted only", $realtime);
+        end
+        if (error_count >= 300) begin
+            finish_run();
+        end
+    endtask
+
+    task automatic note(input string message);
+        $display("[%0.3f ns] %s", $realtime, message);
+    endtask
+
+    function automatic logic [31:0] next_random(input int stream);
+        logic [31:0] value;
+        value = random_state[stream];
+        value ^= value << 13;
+        value ^= value >> 17;
+        value ^= value << 5;
+        random_state[stream] = value;
+        return value;
+    endfunction
+
+    function automatic int random_range(input int stream, input int low, input int high);
+        return low + int'(next_random(stream) % (high - low + 1));
+    endfunction
+
+    // segments of a record's band, taken from its own box when bit 87 is set
+    function automatic int band_segments(input logic [127:0] record);
+        int x0;
+        int y0;
+        int x1;
+        int y1;
+        int first;
+        int last;
+        int row_first;
+        int row_last;
+        x0 = int'($signed(record[15:0]));
+        y0 = int'($signed(record[31:16]));
+        x1 = int'($signed(record[47:32]));
+        y1 = int'($signed(record[63:48]));
+        if (record[87]) begin
+            first     = int'(record[93:88]);
+            last      = int'(record[99:94]);
+            row_first = int'(record[104:100]);
+            row_last  = int'(record[109:105]);
+        end else begin
+            first     = ((x0 < x1 ? x0 : x1) - 2048 + 127) >>> 8;
+            last      = ((x0 > x1 ? x0 : x1) + 2048 - 128) >>> 8;
+            row_first = ((y0 < y1 ? y0 : y1) - 2048 + 127) >>> 8;
+            row_last  = ((y0 > y1 ? y0 : y1) + 2048 - 128) >>> 8;
+        end
+        first     = first < 0 ? 0 : first;
+        last      = last > 63 ? 63 : last;
+        row_first = row_first < 0 ? 0 : row_first;
+        row_last  = row_last > 31 ? 31 : row_last;
+        if ((x0 == x1 && y0 == y1) || first > last || row_first > row_last) begin
+            return 0;
+        end
+        return (row_last - row_first + 1) * (last / LANES - first / LANES + 1);
+    endfunction
+
+    // cases
+
+    task automatic load_case(input string name);
+        int tiles;
+        case_name = name;
+        counts[0] = 32'hFFFF_FFFF;
+        counts[1] = 32'hFFFF_FFFF;
+        $readmemh({"tests/cases/", name, "/count.hex"}, counts);
+        if ($isunknown(counts[0]) || $isunknown(counts[1]) || counts[0] == 32'hFFFF_FFFF || counts[1] == 32'hFFFF_FFFF) begin
+            fail($sformatf("case %s: count.hex is missing or unreadable", name));
+            finish_run();
+        end
+        record_count = int'(counts[0]);
+        beat_count   = int'(counts[1]);
+        if (record_count < 1 || record_count > MAX_RECORDS || beat_count < PAIR_BEATS || beat_count > MAX_BEATS
+            || beat_count % PAIR_BEATS != 0 || beat_count / PAIR_BEATS > MAX_TILES) begin
+            fail($sformatf("case %s: %0d records and %0d beats do not fit the bench", name, record_count, beat_count));
+            finish_run();
+        end
+        for (int i = 0; i < 1024; i++) begin
+            table_words[i] = 'x;
+        end
+        for (int i = 0; i < record_count; i++) begin
+            edge_records[i] = 'x;
+        end
+        for (int i = 0; i < beat_count; i++) begin
+            tile_beats[i] = 'x;
+        end
+        $readmemh({"tests/cases/", name, "/table.hex"}, table_words);
+        $readmemh({"tests/cases/", name, "/edges.hex"}, edge_records);
+        $readmemh({"tests/cases/", name, "/tiles.hex"}, tile_beats);
+
+        tile_count = beat_count / PAIR_BEATS;
+        tiles = 0;
+        tile_start[0] = 0;
+        for (int a = 0; a < 64; a++) begin
+            angle_used[a] = 1'b0;
+        end
+        for (int i = 0; i < record_count; i++) begin
+            if ($isunknown(edge_records[i][128:0])) begin
+                fail($sformatf("case %s: edge record %0d is unreadable", name, i));
+                finish_run();
+            end
+            angle_used[edge_records[i][85:80]] = 1'b1;
+            if (edge_records[i][128]) begin
+                tiles++;
+                if (tiles <= MAX_TILES) begin
+                    tile_start[tiles] = i + 1;
+                end
+            end
+        end
+        if (tiles != tile_count || !edge_records[record_count-1][128]) begin
+            fail($sformatf("case %s: %0d tile ends among the records for %0d tile pairs", name, tiles, tile_count));
+            finish_run();
+        end
+        for (int a = 0; a < 64; a++) begin
+            for (int j = 0; j < 16; j++) begin
+                if (angle_used[a] && $isunknown(table_words[16*a + j])) begin
+                    fail($sformatf("case %s: table entry %0d of angle %0d is unreadable", name, j, a));
+                    finish_run();
+                end
+            end
+        end
+        for (int i = 0; i < beat_count; i++) begin
+            if ($isunknown(tile_beats[i][256:0])) begin
+                fail($sformatf("case %s: expected beat %0d is unreadable", name, i));
+                finish_run();
+            end
+        end
+        note($sformatf("case %s: %0d records, %0d tile pairs", name, record_count, tile_count));
+    endtask
+
+    // clocks
+
+    task automatic run_core_clock();
+        clk = 1'b0;
+        forever begin
+            #(clk_period_ns / 2.0);
+            clk = ~clk;
+        end
+    endtask
+
+    task automatic run_ring_clock();
+        ring_clk = 1'b0;
+        #(ring_phase_ns);
+        forever begin
+            #(RING_PERIOD_NS / 2.0);
+            ring_clk = ~ring_clk;
+        end
+    endtask
+
+    // regfile clock pins
+
+    function automatic pin_totals_t pin_totals();
+        pin_totals_t totals;
+        totals.root_cycles  = root_cycles;
+        totals.open_cycles  = open_cycles;
+        totals.gated_cycles = gated_cycles;
+        totals.stray_edges  = stray_edges;
+        totals.missed_edges = missed_edges;
+        return totals;
+    endfunction
+
+    task automatic pin_fault(input string message);
+        pin_faults++;
+        if (pin_faults <= 20) begin
+            fail(message);
+        end else begin
+            error_count++;
+        end
+    endtask
+
+    // Edges at the rise before this sample are judged against the accesses sampled just before that rise. With
+    // the bit set every pin repeats the root gate's output, and with it clear a pin has an edge exactly when its
+    // port is accessed, except while the macro hold acts.
+    task automatic check_pins(input bit held_now);
+        int root_rise;
+        int root_fall;
+        int rise;
+        int fall;
+        int missing;
+        int strays;
+        bit differs;
+        root_rise = gates_open_probes::root_rises - seen_root_rises;
+        root_fall = gates_open_probes::root_falls - seen_root_falls;
+        seen_root_rises = gates_open_probes::root_rises;
+        seen_root_falls = gates_open_probes::root_falls;
+        missing = 0;
+        strays  = 0;
+        differs = 1'b0;
+        for (int p = 0; p < PINS; p++) begin
+            rise = gates_open_probes::pin_rises[p] - seen_rises[p];
+            fall = gates_open_probes::pin_falls[p] - seen_falls[p];
+            seen_rises[p] = gates_open_probes::pin_rises[p];
+            seen_falls[p] = gates_open_probes::pin_falls[p];
+            if (!pins_checked) begin
+                continue;
+            end
+            if (rise > 1 || fall > 1) begin
+                pin_fault($sformatf("%s: %0d rises and %0d falls in one cycle", gates_open_probes::pin_names[p], rise,
+                                    fall));
+            end
+            if (access_before[p] === 1'b1 && rise == 0) begin
+                pin_fault($sformatf("%s: access without an edge", gates_open_probes::pin_names[p]));
+            end
+            if (rise > root_rise || fall > root_fall) begin
+                pin_fault($sformatf("%s: edge without an edge of the root gate", gates_open_probes::pin_names[p]));
+            end
+            if (root_rise > 0 && rise == 0) begin
+                missing++;
+            end
+            if (rise > 0 && access_before[p] !== 1'b1) begin
+                strays++;
+            end
+            if (rise != root_rise || fall != root_fall) begin
+                differs = 1'b1;
+            end
+            if (gates_expect == EXPECT_OPEN && (rise != root_rise || fall != root_fall)) begin
+                pin_fault($sformatf("%s: %0d rises and %0d falls where the root gate's output had %0d and %0d",
+                                    gates_open_probes::pin_names[p], rise, fall, root_rise, root_fall));
+            end
+            if (gates_expect == EXPECT_GATED && !held_before && rise > 0 && access_before[p] !== 1'b1) begin
+                pin_fault($sformatf("%s: edge without an access", gates_open_probes::pin_names[p]));
+            end
+        end
+        for (int p = 0; p < PINS; p++) begin
+            access_before[p] = gates_open_probes::pin_access[p];
+        end
+        if (pins_checked) begin
+            if (root_rise > 1 || root_fall > 1) begin
+                pin_fault($sformatf("root gate's output: %0d rises and %0d falls in one cycle", root_rise, root_fall));
+            end
+            root_cycles  += int'(root_rise > 0);
+            open_cycles  += int'(root_rise > 0 && !differs);
+            gated_cycles += int'(missing > 0);
+            missed_edges += missing;
+            if (!held_before) begin
+                stray_edges += strays;
+            end
+        end
+        held_before = held_now;
+    endtask
+
+    // core domain
+
+    task automatic report_beat(input int index);
+        logic [259:0] expected;
+        int           shown;
+        beat_reports++;
+        if (beat_reports > 4) begin
+            return;
+        end
+        expected = tile_beats[index];
+        $display("    beat %0d of case %s: tile pair %0d, %s, row %0d; tuser %b tlast %b", index, case_name,
+                 index / PAIR_BEATS, ((index / 128) % 2) != 0 ? "quartz" : "chrome", (index % 128) / 4, tile_tuser,
+                 tile_tlast);
+        shown = 0;
+        for (int j = 0; j < 16; j++) begin
+            if (tile_tdata[16*j +: 16] !== expected[16*j +: 16] && shown < 6) begin
+                $display("    pixel %0d expected %h got %h", 16 * (index % 4) + j, expected[16*j +: 16],
+                         tile_tdata[16*j +: 16]);
+                shown++;
+            end
+        end
+    endtask
+
+    task automatic take_beat();
+        logic [259:0] expected;
+        if (beat_next >= beat_end) begin
+            fail("tile beat when none is expected");
+            return;
+        end
+        expected = tile_beats[beat_next];
+        if (tile_tdata !== expected[255:0] || tile_tuser !== expected[256] || tile_tlast !== (beat_next % 128 == 127)) begin
+            fail($sformatf("tile beat %0d of case %s differs from the model", beat_next, case_name));
+            report_beat(beat_next);
+        end
+        beats_checked++;
+        beat_next++;
+        if (beat_next % PAIR_BEATS == 0) begin
+            tiles_drained++;
+        end
+    endtask
+
+    task automatic take_edge();
+        edges_accepted++;
+        segments_accepted += band_segments(edge_records[edge_next][127:0]);
+        edge_next++;
+        edge_taken = 1'b1;
+    endtask
+
+    // the source resumes at the first record of the tile pair in progress, which the comparator expects again
+    task automatic restart_pair();
+        beat_next = beat_next - (beat_next % PAIR_BEATS);
+        if (beat_next / PAIR_BEATS <= tile_count) begin
+            edge_next = tile_start[beat_next / PAIR_BEATS];
+        end
+        edge_idle_left     = 2;
+        edges_accepted     = 0;
+        segments_accepted  = 0;
+        tiles_drained      = 0;
+        cycles_since_clear = 0;
+    endtask
+
+    task automatic core_sample();
+        bit in_reset;
+        cycle_count++;
+        cycles_since_clear++;
+        if (core_reset_events != core_reset_handled) begin
+            core_reset_handled = core_reset_events;
+            restart_pair();
+        end
+        in_reset = rst_n !== 1'b1;
+        release_samples = in_reset ? 0 : release_samples + 1;
+        check_pins(in_reset || release_samples <= HOLD_SAMPLES || scan_en !== 1'b0);
+        if (in_reset) begin
+            if (edge_tready !== 1'b0 || tile_tvalid !== 1'b0) begin
+                fail($sformatf("edge_tready %b tile_tvalid %b while rst_n is low", edge_tready, tile_tvalid));
+            end
+            return;
+        end
+        if (tile_tvalid === 1'b1 && tile_tready === 1'b1) begin
+            take_beat();
+        end
+        if (edge_tvalid === 1'b1 && edge_tready === 1'b1) begin
+            take_edge();
+        end
+    endtask
+
+    task automatic core_drive();
+        if (edge_idle_left > 0) begin
+            edge_idle_left--;
+            edge_tvalid = 1'b0;
+        end else if (edge_tvalid !== 1'b1 || edge_taken) begin
+            edge_tvalid = edge_next < edge_limit;
+        end
+        if (edge_tvalid === 1'b1) begin
+            edge_tdata = edge_records[edge_next][127:0];
+            edge_tlast = edge_records[edge_next][128];
+        end else begin
+            edge_tdata = {next_random(STREAM_EDGE), next_random(STREAM_EDGE), next_random(STREAM_EDGE),
+                          next_random(STREAM_EDGE)};
+            edge_tlast = next_random(STREAM_EDGE) % 2 == 1;
+        end
+        edge_taken  = 1'b0;
+        tile_tready = 1'b1;
+    endtask
+
+    task automatic run_core_loop();
+        forever begin
+            @(negedge clk);
+            #(clk_period_ns / 2.0 - SKEW_NS);
+            core_sample();
+            @(posedge clk);
+            #(SKEW_NS);
+            core_drive();
+        end
+    endtask
+
+    // ring domain, with one request of this node at a time and no other traffic
+
+    function automatic bit answers(input logic [47:0] word, input logic [47:0] request);
+        return word[44] === 1'b1 && word[47:45] === request[47:45] && word[43:42] === request[43:42]
+            && word[39:32] === request[39:32];
+    endfunction
+
+    // a word taken in the first three ring cycles after the release of ring_rst_n may be dropped, and is
+    // answered in its own slot if it is not
+    task automatic ring_sample();
+        ring_samples++;
+        ring_release_count = ring_rst_n !== 1'b1 ? 0 : ring_release_count + 1;
+        if (ring_release_count <= 3 && ring_out_valid === 1'b1) begin
+            fail("ring_out_valid is high while the ring domain is in reset");
+        end else if (ring_release_count > 3 && $isunknown(ring_out_valid)) begin
+            fail("ring_out_valid is unknown");
+        end
+
+        if (ring_out_valid === 1'b1) begin
+            if (request_state == REQUEST_TAKEN && answers(ring_out_data, request_word)) begin
+                response_word    = ring_out_data;
+                response_at_once = ring_samples == taken_sample + 1;
+                request_state    = REQUEST_ANSWERED;
+            end else begin
+                fail($sformatf("unexpected ring output %h", ring_out_data));
+            end
+        end
+        if (request_state == REQUEST_TAKEN) begin
+            if (ring_samples == taken_sample + 1 && taken_release_count <= 3) begin
+                request_state = REQUEST_LOST;
+            end else if (ring_samples - taken_sample >= RESPONSE_LIMIT) begin
+                fail($sformatf("no response to request %h in %0d ring cycles", request_word, RESPONSE_LIMIT));
+                request_state = REQUEST_LOST;
+            end
+        end
+
+        // the word on the input now is taken at the coming edge
+        if (request_state == REQUEST_DRIVEN) begin
+            taken_sample        = ring_samples;
+            taken_release_count = ring_release_count;
+            request_state       = REQUEST_TAKEN;
+        end
+    endtask
+
+    task automatic ring_drive();
+        if (request_state == REQUEST_QUEUED) begin
+            ring_in_valid = 1'b1;
+            ring_in_data  = request_word;
+            request_state = REQUEST_DRIVEN;
+        end else begin
+            ring_in_valid = 1'b0;
+            ring_in_data  = 48'({next_random(STREAM_RING), next_random(STREAM_RING)});
+        end
+    endtask
+
+    task automatic run_ring_loop();
+        forever begin
+            @(negedge ring_clk);
+            #(RING_PERIOD_NS / 2.0 - SKEW_NS);
+            ring_sample();
+            @(posedge ring_clk);
+            #(SKEW_NS);
+            ring_drive();
+        end
+    endtask
+
+    task automatic ring_access(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
+                               output logic [1:0] status, output logic [31:0] read_data, output bit lost,
+                               output bit at_once);
+        wait (request_state == REQUEST_NONE);
+        request_word  = {ring_node_id, 1'b0, op, 2'(next_random(STREAM_TEST)), address, data};
+        request_state = REQUEST_QUEUED;
+        ring_accesses++;
+        wait (request_state == REQUEST_ANSWERED || request_state == REQUEST_LOST);
+        lost    = request_state == REQUEST_LOST;
+        at_once = !lost && response_at_once;
+        if (lost) begin
+            status    = 'x;
+            read_data = 'x;
+        end else begin
+            status    = response_word[41:40];
+            read_data = response_word[31:0];
+            if (op == OP_WRITE && status == DONE && read_data !== data) begin
+                fail($sformatf("response %h to write %h does not carry its data", response_word, request_word));
+            end
+        end
+        request_state = REQUEST_NONE;
+    endtask
+
+    task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [1:0] expected);
+        logic [1:0]  status;
+        logic [31:0] value;
+        bit          lost;
+        bit          at_once;
+        ring_access(OP_WRITE, address, data, status, value, lost, at_once);
+        if (lost) begin
+            fail($sformatf("write of %h to register %h got no response", data, address));
+        end else if (status !== expected) begin
+            fail($sformatf("write of %h to register %h answered status %b, expected %b", data, address, status,
+                           expected));
+        end
+    endtask
+
+    task automatic read_register(input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
+        logic [1:0] status;
+        bit         lost;
+        bit         at_once;
+        ring_access(OP_READ, address, data, status, value, lost, at_once);
+        if (lost || status !== DONE || $isunknown(value)) begin
+            fail($sformatf("read of register %h answered lost %b status %b data %h", address, lost, status, value));
+            value = 'x;
+        end
+    endtask
+
+    task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
+        logic [31:0] value;
+        read_register(address, next_random(STREAM_TEST), value);
+        if (value !== expected) begin
+            fail($sformatf("%s reads %0d (%h), expected %0d", name, value, value, expected));
+        end
+    endtask
+
+    task automatic load_table();
+        step = "table load";
+        for (int a = 0; a < 64; a++) begin
+            if (angle_used[a]) begin
+                for (int j = 0; j < 16; j++) begin
+                    write_register(REG_TABLE_STAGE + 8'(j), table_words[16*a + j], DONE);
+                end
+                write_register(REG_TABLE_COMMIT, {next_random(STREAM_TEST)[31:6], 6'(a)}, DONE);
+            end
+        end
+    endtask
+
+    // waits and resets
+
+    task automatic wait_core_cycles(input int cycles);
+        repeat (cycles) @(posedge clk);
+    endtask
+
+    task automatic wait_ring_cycles(input int cycles);
+        repeat (cycles) @(posedge ring_clk);
+    endtask
+
+    task automatic core_phase_delay();
+        @(posedge clk);
+        #(2.0 * SKEW_NS + (clk_period_ns - 5.0 * SKEW_NS) * real'(random_range(STREAM_TEST, 0, 1000)) / 1000.0);
+    endtask
+
+    task automatic ring_phase_delay();
+        @(posedge ring_clk);
+        #(2.0 * SKEW_NS + (RING_PERIOD_NS - 5.0 * SKEW_NS) * real'(random_range(STREAM_TEST, 0, 1000)) / 1000.0);
+    endtask
+
+    task automatic core_reset_assert();
+        rst_n = 1'b0;
+        core_reset_events++;
+        note($sformatf("rst_n asserted, %0d records and %0d beats taken", edge_next, beat_next));
+    endtask
+
+    task automatic core_reset_release();
+        rst_n = 1'b1;
+        note("rst_n released");
+    endtask
+
+    task automatic ring_reset_assert();
+        ring_rst_n = 1'b0;
+        note("ring_rst_n asserted");
+    endtask
+
+    task automatic ring_reset_release();
+        ring_rst_n = 1'b1;
+        note("ring_rst_n released");
+    endtask
+
+    // tiles
+
+    task automatic start_tiles(input int first, input int last);
+        beat_next  = PAIR_BEATS * first;
+        beat_end   = PAIR_BEATS * (last + 1);
+        edge_next  = tile_start[first];
+        edge_limit = tile_start[last + 1];
+    endtask
+
+    task automatic wait_tiles();
+        int start;
+        int limit;
+        int segments;
+        start    = cycle_count;
+        segments = 0;
+        for (int i = edge_next; i < edge_limit; i++) begin
+            segments += band_segments(edge_records[i][127:0]);
+        end
+        limit = 4 * (segments + 8 * (edge_limit - edge_next) + 2 * (beat_end - beat_next)) + 4000;
+        while (beat_next < beat_end) begin
+            @(posedge clk);
+            if (cycle_count - start > limit) begin
+                fail($sformatf("case %s stalled: %0d of %0d records and %0d of %0d beats taken after %0d cycles",
+                               case_name, edge_next, edge_limit, beat_next, beat_end, cycle_count - start));
+                finish_run();
+            end
+        end
+    endtask
+
+    task automatic run_tiles(input int first, input int last);
+        start_tiles(first, last);
+        wait_tiles();
+    endtask
+
+    task automatic settle();
+        wait_core_cycles(30);
+    endtask
+
+    // registers
+
+    task automatic clear_counters_only();
+        write_control(32'h0000_0001);
+    endtask
+
+    // the written state is checked from two core cycles after the response
+    task automatic write_control(input logic [31:0] data);
+        gates_expect = EXPECT_EITHER;
+        write_register(REG_CONTROL, data, DONE);
+        wait_core_cycles(2);
+        gates_expect = data[1] ? EXPECT_OPEN : EXPECT_GATED;
+        if (data[0]) begin
+            edges_accepted     = 0;
+            segments_accepted  = 0;
+            tiles_drained      = 0;
+            cycles_since_clear = 0;
+        end
+        note($sformatf("CONTROL written %h", data));
+    endtask
+
+    // the engine must be idle
+    task automatic check_counters();
+        logic [31:0] busy;
+        int          floor;
+        expect_register(REG_EDGES, 32'(edges_accepted), "EDGES");
+        expect_register(REG_SEGMENTS, 32'(segments_accepted), "SEGMENTS");
+        expect_register(REG_TILES, 32'(tiles_drained), "TILES");
+        read_register(REG_BUSY_CYCLES, next_random(STREAM_TEST), busy);
+        floor = segments_accepted > PAIR_BEATS * tiles_drained ? segments_accepted : PAIR_BEATS * tiles_drained;
+        if (busy < 32'(floor) || busy > 32'(cycles_since_clear)) begin
+            fail($sformatf("BUSY_CYCLES reads %0d, outside %0d to %0d", busy, floor, cycles_since_clear));
+        end
+        expect_register(REG_STATUS, 32'h0, "STATUS with the engine idle");
+    endtask
+
+    // evidence that a stretch of the run showed the pins in the state that it was checked for
+    task automatic require_open(input pin_totals_t from, input int least, input string what);
+        int roots;
+        roots = root_cycles - from.root_cycles;
+        if (roots < least) begin
+            fail($sformatf("%s: %0d cycles with a root gate edge, fewer than the %0d needed", what, roots, least));
+        end else begin
+            note($sformatf("%s: %0d root gate edges, %0d of them at all %0d pins", what, roots,
+                           open_cycles - from.open_cycles, PINS));
+        end
+    endtask
+
+    task automatic require_gated(input pin_totals_t from, input string what);
+        int gated;
+        gated = gated_cycles - from.gated_cycles;
+        if (gated == 0) begin
+            fail($sformatf("%s: no cycle with a root gate edge left a pin without one", what));
+        end else begin
+            note($sformatf("%s: %0d root gate edges, %0d of them gated at some pin, %0d pin edges held back", what,
+                           root_cycles - from.root_cycles, gated, missed_edges - from.missed_edges));
+        end
+    endtask
+
+    // the root gate stops with the engine, and every pin with it
+    task automatic check_idle_clock(input int cycles);
+        int quiet;
+        int waited;
+        int rises;
+        int pin_edges;
+        quiet  = 0;
+        waited = 0;
+        while (quiet < 50 && waited < 2000) begin
+            rises = gates_open_probes::root_rises;
+            @(posedge clk);
+            #(SKEW_NS);
+            quiet = gates_open_probes::root_rises == rises ? quiet + 1 : 0;
+            waited++;
+        end
+        rises     = gates_open_probes::root_rises;
+        pin_edges = 0;
+        for (int p = 0; p < PINS; p++) begin
+            pin_edges -= gates_open_probes::pin_rises[p];
+        end
+        wait_core_cycles(cycles);
+        #(SKEW_NS);
+        for (int p = 0; p < PINS; p++) begin
+            pin_edges += gates_open_probes::pin_rises[p];
+        end
+        rises = gates_open_probes::root_rises - rises;
+        if (quiet < 50 || rises != 0 || pin_edges != 0) begin
+            fail($sformatf("with the engine idle the root gate had %0d edges and the pins %0d over %0d cycles", rises,
+                           pin_edges, cycles));
+        end else begin
+            note($sformatf("engine idle: no edge at the root gate or the pins over %0d cycles", cycles));
+        end
+    endtask
+
+    // Writes of CONTROL from the first ring cycle after a reset until one executes. A write answered at once
+    // with status 10, or dropped by the ring reset, never reached the core, so the bit must have kept its state
+    // through that attempt. From the one that executes, the written state holds.
+    task automatic write_control_after_reset(input logic [31:0] data, input bit open_before, input string reset);
+        logic [1:0]  status;
+        logic [31:0] value;
+        bit          lost;
+        bit          at_once;
+        pin_totals_t from;
+        int          attempts;
+        attempts = 0;
+        forever begin
+            from = pin_totals();
+            gates_expect = EXPECT_EITHER;
+            ring_access(OP_WRITE, REG_CONTROL, data, status, value, lost, at_once);
+            wait_core_cycles(2);
+            attempts++;
+            if (!lost && status === DONE) begin
+                break;
+            end
+            if (!lost && !(status === ABORTED && at_once)) begin
+                fail($sformatf("write of CONTROL after the %s answered status %b %s", reset, status,
+                               at_once ? "at once" : "through the crossing"));
+                break;
+            end
+            if (open_before && missed_edges != from.missed_edges) begin
+                fail($sformatf("%0d pin edges gated during write %0d after the %s, which did not execute",
+                               missed_edges - from.missed_edges, attempts, reset));
+            end
+            if (!open_before && stray_edges != from.stray_edges) begin
+                fail($sformatf("%0d pin edges without an access during write %0d after the %s, which did not execute",
+                               stray_edges - from.stray_edges, attempts, reset));
+            end
+            gates_expect = open_before ? EXPECT_OPEN : EXPECT_GATED;
+            if (attempts == 60) begin
+                fail($sformatf("no write of CONTROL executed in %0d tries after the %s", attempts, reset));
+                break;
+            end
+        end
+        gates_expect = data[1] ? EXPECT_OPEN : EXPECT_GATED;
+        note($sformatf("CONTROL written %h by try %0d after the %s", data, attempts, reset));
+    endtask
+
+    // tests
+
+    task automatic test_open_idle();
+        pin_totals_t from;
+        logic [31:0] value;
+        logic [7:0]  refused [11];
+        refused = '{8'h00, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h09, 8'h11, 8'h21, 8'h3F};
+        load_case("sustained");
+        load_table();
+
+        // every data bit but bit 1, other core registers and reads of CONTROL leave the bit clear
+        step = "accesses that must leave the bit clear";
+        write_control(32'hFFFF_FFFD);
+        foreach (refused[i]) begin
+            write_register(refused[i], 32'hFFFF_FFFF, BAD);
+        end
+        read_register(REG_CONTROL, 32'hFFFF_FFFF, value);
+        if (value !== 32'h0) begin
+            fail($sformatf("CONTROL reads %h", value));
+        end
+
+        step = "tile pair with the bit clear";
+        from = pin_totals();
+        run_tiles(0, 0);
+        require_gated(from, step);
+        settle();
+
+        step = "bit set with the engine idle";
+        check_idle_clock(20);
+        write_control(32'h0000_0002);
+        read_register(REG_CONTROL, 32'hFFFF_FFFD, value);
+        if (value !== 32'h0) begin
+            fail($sformatf("CONTROL reads %h with the bit set", value));
+        end
+
+        step = "sustained workload with the bit set";
+        from = pin_totals();
+        run_tiles(0, tile_count - 1);
+        require_open(from, 5 * PAIR_BEATS, step);
+        if (open_cycles - from.open_cycles != root_cycles - from.root_cycles) begin
+            fail($sformatf("%0d root gate edges missed at some pin", (root_cycles - from.root_cycles)
+                           - (open_cycles - from.open_cycles)));
+        end
+
+        step = "idle with the bit set";
+        settle();
+        check_idle_clock(300);
+        check_counters();
+    endtask
+
+    task automatic test_close();
+        pin_totals_t from;
+        load_case("normal");
+        load_table();
+
+        step = "tiles with the bit set";
+        write_control(32'h0000_0002);
+        from = pin_totals();
+        run_tiles(0, tile_count - 1);
+        require_open(from, PAIR_BEATS, step);
+        settle();
+
+        // bit 0 clear, so the counters run on, and every other bit set
+        step = "tiles with the bit cleared";
+        write_control(32'hFFFF_FFFC);
+        from = pin_totals();
+        run_tiles(0, tile_count - 1);
+        require_gated(from, step);
+        settle();
+        check_counters();
+
+        // scan_en still opens every gate with the bit clear
+        step = "scan_en high with the bit clear";
+        check_idle_clock(20);
+        gates_expect = EXPECT_EITHER;
+        @(posedge clk);
+        #(SKEW_NS);
+        scan_en = 1'b1;
+        wait_core_cycles(2);
+        from = pin_totals();
+        gates_expect = EXPECT_OPEN;
+        wait_core_cycles(40);
+        require_open(from, 38, step);
+        gates_expect = EXPECT_EITHER;
+        @(posedge clk);
+        #(SKEW_NS);
+        scan_en = 1'b0;
+        wait_core_cycles(4);
+        gates_expect = EXPECT_GATED;
+
+        step = "tiles after scan_en";
+        from = pin_totals();
+        run_tiles(0, 0);
+        require_gated(from, step);
+        settle();
+    endtask
+
+    task automatic test_traffic();
+        pin_totals_t from;
+        logic [31:0] data;
+        int          writes;
+        load_case("sustained");
+        load_table();
+        clear_counters_only();
+
+        step = "writes of the bit in mid-traffic";
+        start_tiles(0, tile_count - 1);
+        writes = 0;
+        fork
+            wait_tiles();
+            begin
+                wait (beat_next >= 8);
+                for (int n = 0; n < 8 && beat_end - beat_next > 200; n++) begin
+                    data = next_random(STREAM_TEST) & 32'hFFFF_FFFC | (n % 2 == 0 ? 32'h2 : 32'h0);
+                    write_control(data);
+                    writes++;
+                    from = pin_totals();
+                    wait_core_cycles(random_range(STREAM_TEST, 40, 100));
+                    if (data[1]) begin
+                        require_open(from, 30, $sformatf("set by write %0d", writes));
+                    end else begin
+                        require_gated(from, $sformatf("cleared by write %0d", writes));
+                    end
+                end
+            end
+        join
+        if (writes < 6) begin
+            fail($sformatf("only %0d writes fitted in the traffic", writes));
+        end
+        settle();
+        check_counters();
+    endtask
+
+    task automatic test_resets();
+        pin_totals_t from;
+        load_case("sustained");
+        load_table();
+        clear_counters_only();
+
+        // the last request before the reset is the write that sets the bit
+        step = "core reset in mid-traffic with the bit set";
+        write_control(32'h0000_0002);
+        from = pin_totals();
+        start_tiles(0, tile_count - 1);
+        wait (beat_next >= 40);
+        core_phase_delay();
+        gates_expect = EXPECT_EITHER;
+        core_reset_assert();
+        require_open(from, 20, "before the core reset");
+        wait_ring_cycles(random_range(STREAM_TEST, 5, 8));
+        core_phase_delay();
+        core_reset_release();
+        gates_expect = EXPECT_GATED;
+        from = pin_totals();
+        write_control_after_reset(32'h0000_0002, 1'b0, "core reset");
+        require_gated(from, "after the core reset");
+        from = pin_totals();
+        wait_tiles();
+        require_open(from, 200, "set again after the core reset");
+        settle();
+
+        step = "ring reset in mid-traffic with the bit set";
+        from = pin_totals();
+        start_tiles(0, tile_count - 1);
+        wait (beat_next >= 20);
+        ring_phase_delay();
+        ring_reset_assert();
+        wait_ring_cycles(random_range(STREAM_TEST, 3, 6));
+        ring_phase_delay();
+        ring_reset_release();
+        write_control_after_reset(32'hFFFF_FFFC, 1'b1, "ring reset");
+        require_open(from, 60, "through the ring reset");
+        from = pin_totals();
+        wait_tiles();
+        require_gated(from, "cleared after the ring reset");
+        settle();
+        check_counters();
+    endtask
+
+    task automatic test_counters();
+        pin_totals_t from;
+        load_case("normal");
+        load_table();
+
+        step = "counters with the bit clear";
+        write_control(32'h0000_0001);
+        from = pin_totals();
+        run_tiles(0, tile_count - 1);
+        require_gated(from, step);
+        settle();
+        check_counters();
+
+        step = "clear with bit 1 set";
+        write_control(32'h0000_0003);
+        check_counters();
+        from = pin_totals();
+        run_tiles(0, tile_count - 1);
+        require_open(from, PAIR_BEATS, step);
+        settle();
+        check_counters();
+
+        step = "bit 1 alone";
+        write_control(32'h0000_0002);
+        from = pin_totals();
+        run_tiles(0, tile_count - 1);
+        require_open(from, PAIR_BEATS, step);
+        settle();
+        check_counters();
+
+        step = "clear written as 1 alone";
+        write_control(32'h0000_0001);
+        check_counters();
+        from = pin_totals();
+        run_tiles(0, tile_count - 1);
+        require_gated(from, step);
+        settle();
+        check_counters();
+    endtask
+
+    // watchdog
+
+    initial begin
+        #(1_000_000.0);
+        fail("watchdog expired after 1 ms");
+        finish_run();
+    end
+
+    // main sequence
+
+    initial begin
+        test_name     = "open_idle";
+        seed          = 1;
+        clk_period_ns = 0.68;
+        void'($value$plusargs("test=%s", test_name));
+        void'($value$plusargs("seed=%d", seed));
+        void'($value$plusargs("period_ns=%f", clk_period_ns));
+
+        error_count   = 0;
+        test_complete = 1'b0;
+        run_finished  = 1'b0;
+        step          = "reset";
+        for (int s = 0; s < 3; s++) begin
+            random_state[s] = 32'h9E37_79B9 * (s + 1) ^ (32'(seed) * 32'h85EB_CA6B) ^ 32'h2545_F491;
+            if (random_state[s] == 0) begin
+                random_state[s] = 32'h1;
+            end
+            void'(next_random(s));
+        end
+        ring_phase_ns = real'(random_range(STREAM_TEST, 0, 999)) / 100.0;
+
+        rst_n         = 1'b0;
+        ring_rst_n    = 1'b0;
+        edge_tvalid   = 1'b0;
+        edge_tdata    = '0;
+        edge_tlast    = 1'b0;
+        tile_tready   = 1'b1;
+        ring_in_valid = 1'b0;
+        ring_in_data  = '0;
+        ring_node_id  = 3'(random_range(STREAM_TEST, 0, 7));
+        scan_en       = 1'b0;
+        scan_in       = '0;
+
+        record_count        = 0;
+        tile_count          = 0;
+        edge_next           = 0;
+        edge_limit          = 0;
+        edge_idle_left      = 0;
+        edge_taken          = 1'b0;
+        beat_next           = 0;
+        beat_end            = 0;
+        beat_reports        = 0;
+        cycle_count         = 0;
+        cycles_since_clear  = 0;
+        edges_accepted      = 0;
+        segments_accepted   = 0;
+        tiles_drained       = 0;
+        release_samples     = 0;
+        core_reset_events   = 0;
+        core_reset_handled  = 0;
+        beats_checked       = 0;
+        gates_expect        = EXPECT_GATED;
+        pins_checked        = 1'b0;
+        held_before         = 1'b1;
+        seen_root_rises     = 0;
+        seen_root_falls     = 0;
+        root_cycles         = 0;
+        open_cycles         = 0;
+        gated_cycles        = 0;
+        stray_edges         = 0;
+        missed_edges        = 0;
+        pin_faults          = 0;
+        request_state       = REQUEST_NONE;
+        request_word        = '0;
+        response_word       = '0;
+        response_at_once    = 1'b0;
+        ring_samples        = 0;
+        taken_sample        = 0;
+        taken_release_count = 0;
+        ring_release_count  = 0;
+        ring_accesses       = 0;
+        for (int p = 0; p < PINS; p++) begin
+            access_before[p] = 1'bx;
+            seen_rises[p]    = 0;
+            seen_falls[p]    = 0;
+        end
+        for (int t = 0; t <= MAX_TILES; t++) begin
+            tile_start[t] = 0;
+        end
+
+        note($sformatf("test %s, seed %0d, core clock %0.3f ns, ring node %0d", test_name, seed, clk_period_ns,
+                       ring_node_id));
+        fork
+            run_core_clock();
+            run_ring_clock();
+            run_core_loop();
+            run_ring_loop();
+        join_none
+
+        // both resets from time zero, after which the bit must be clear
+        wait_ring_cycles(3);
+        ring_phase_delay();
+        ring_reset_release();
+        wait_core_cycles(20);
+        core_phase_delay();
+        core_reset_release();
+        wait_core_cycles(CLEAR_CYCLES + 120);
+        if (gates_open_probes::pin_count != PINS || gates_open_probes::root_count != 1) begin
+            fail($sformatf("probes found %0d regfile clock pins and %0d root clock gates, expected %0d and 1",
+                           gates_open_probes::pin_count, gates_open_probes::root_count, PINS));
+            finish_run();
+        end
+        pins_checked = 1'b1;
+
+        case (test_name)
+            "open_idle": test_open_idle();
+            "close":     test_close();
+            "traffic":   test_traffic();
+            "resets":    test_resets();
+            "counters":  test_counters();
+            default: begin
+                fail($sformatf("unknown test %s", test_name));
+            end
+        endcase
+        test_complete = 1'b1;
+        finish_run();
+    end
+
+endmodule

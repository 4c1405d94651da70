--- a/tb/render_engine_tb.sv
+++ b/tb/render_engine_tb.sv
@@ -1,6 +1,6 @@
 `timescale 1ns / 1ps
 
-module render_engine_tb;
+module memory_hold_tb;
 
     // the design's lane count, which the cases are built for
     localparam int LANES = 12;
@@ -1936,6 +1936,118 @@
         $display("FIGURE idle_end_ns %0.3f", $realtime);
     endtask
 
+    // memory hold
+
+    // scan_en is held low in operation. These runs raise it with traffic anyway, because the memory hold must
+    // keep every commit and segment of that time away from the macros, and only the ports can show it.
+    task automatic set_scan_enable(input logic value);
+        @(posedge clk);
+        #(SKEW_NS);
+        scan_en = value;
+        note($sformatf("scan_en set to %b", value));
+    endtask
+
+    task automatic test_hold_table();
+        logic [1:0]  status;
+        logic [31:0] value;
+        bit          lost;
+        int          rows;
+        load_case("normal");
+        load_table();
+        clear_counters();
+        settle();
+
+        // a commit may be answered either way, as long as the noise stays out of the table
+        step = "commits with scan_en high";
+        set_scan_enable(1'b1);
+        rows = 0;
+        for (int a = 0; a < 64; a++) begin
+            if (angle_used[a]) begin
+                stage_row(a, 1'b1);
+                ring_access(OP_WRITE, REG_TABLE_COMMIT, {next_random(STREAM_TEST)[31:6], 6'(a)}, status, value, lost);
+                if (lost || !(status == DONE || status == REFUSED)) begin
+                    fail($sformatf("commit of angle %0d with scan_en high answered lost %b status %b", a, lost, status));
+                end
+                rows++;
+            end
+        end
+        set_scan_enable(1'b0);
+        note($sformatf("%0d rows of noise committed with scan_en high", rows));
+
+        step = "tiles after the held commits";
+        stream_settings(0, 1, 100, 0);
+        run_tiles(0, tile_count - 1);
+        settle();
+        check_counters();
+    endtask
+
+    task automatic test_hold_banks();
+        logic [31:0] value;
+        int          held_records;
+        int          segments;
+        int          polls;
+        load_case("normal");
+        load_table();
+        clear_counters();
+        settle();
+
+        // the first tile without its last record, so no tile ends and nothing drains
+        held_records = tile_start[1] - 1;
+        segments = 0;
+        for (int i = 0; i < held_records; i++) begin
+            segments += band_segments(edge_records[i][127:0]);
+        end
+        if (segments == 0) begin
+            fail($sformatf("the first %0d records of case %s have no segment to hold", held_records, case_name));
+            finish_run();
+        end
+
+        step = "edges with scan_en high";
+        set_scan_enable(1'b1);
+        stream_settings(0, 1, 100, 0);
+        start_tiles(0, 0);
+        edge_limit = held_records;
+        wait (edge_next == edge_limit);
+
+        // A held bank returns unknown read data, so a segment still in flight when scan_en falls would write it
+        // into the tile. Taken records can wait in the ingest, so SEGMENTS must count all of their segments
+        // before a wait that covers the 12 pipeline stages.
+        polls = 0;
+        do begin
+            ring_read(REG_SEGMENTS, value, DONE);
+            polls++;
+        end while (value !== 32'(segments) && polls < 50);
+        if (value !== 32'(segments)) begin
+            fail($sformatf("SEGMENTS reads %0d with scan_en high, %0d segments were taken", value, segments));
+        end
+        wait_core_cycles(64);
+        set_scan_enable(1'b0);
+        note($sformatf("%0d records and %0d segments rendered with scan_en high", held_records, segments));
+
+        // the same buffer takes the tile again from its first record
+        step = "tiles after the held edges";
+        run_tiles(0, tile_count - 1);
+        settle();
+        check_counters();
+    endtask
+
+    // +hold=table or +hold=banks runs one part alone
+    task automatic test_scan_hold();
+        string part;
+        part = "both";
+        void'($value$plusargs("hold=%s", part));
+        if (part != "both" && part != "table" && part != "banks") begin
+            fail($sformatf("unknown part %s of the memory hold test", part));
+            return;
+        end
+        if (part != "banks") begin
+            test_hold_table();
+        end
+        if (part != "table") begin
+            test_hold_banks();
+        end
+    endtask
+
     // watchdog
 
     initial begin
@@ -2090,6 +2202,7 @@
             "ring":         test_ring();
             "backpressure": test_backpressure();
             "workload":     test_workload();
+            "scan_hold":    test_scan_hold();
             default: begin
                 fail($sformatf("unknown test %s", test_name));
             end

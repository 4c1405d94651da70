diff -ru a/rtl/core_registers.sv b/rtl/core_registers.sv
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -13,6 +13,7 @@
     output logic [1:0]   core_reply_status,
     output logic [31:0]  core_reply_data,
     output logic         ring_request_pending,
+    output logic         gates_open,
 
     // engine state and events
     input  logic         busy,
@@ -33,7 +34,7 @@
 );
 
     localparam logic [5:0] STATUS          = 6'h00;
-    localparam logic [5:0] COUNTER_CONTROL = 6'h01;
+    localparam logic [5:0] CONTROL         = 6'h01;
     localparam logic [5:0] BUSY_CYCLES     = 6'h02;
     localparam logic [5:0] SEGMENTS        = 6'h03;
     localparam logic [5:0] EDGES           = 6'h04;
@@ -53,6 +54,7 @@
     logic        edge_event;
     logic        tile_event;
 
+    logic        control_write;
     logic        counter_clear;
     logic        clear_pending;
     logic        commit_start;
@@ -66,11 +68,11 @@
         read_data   = 32'd0;
         bad_request = 1'b0;
         if (core_request_write) begin
-            bad_request = core_request_address != COUNTER_CONTROL && core_request_address != TABLE_COMMIT;
+            bad_request = core_request_address != CONTROL && core_request_address != TABLE_COMMIT;
         end else begin
             case (core_request_address)
                 STATUS:          read_data = {26'd0, buffer1_state, buffer0_state, clear_busy, busy};
-                COUNTER_CONTROL: read_data = 32'd0;
+                CONTROL:         read_data = 32'd0;
                 BUSY_CYCLES:     read_data = busy_cycle_count;
                 SEGMENTS:        read_data = segment_count;
                 EDGES:           read_data = edge_count;
@@ -81,8 +83,8 @@
         end
     end
 
-    assign counter_clear = core_request && core_request_write && core_request_address == COUNTER_CONTROL
-                        && core_request_data[0];
+    assign control_write = core_request && core_request_write && core_request_address == CONTROL;
+    assign counter_clear = control_write && core_request_data[0];
     assign commit_start  = core_request && core_request_write && core_request_address == TABLE_COMMIT;
     assign commit_finish = commit_step == 2'd3 && table_commit_done;
 
@@ -117,6 +119,15 @@
         end
     end
 
+    // bank clock gates held open; a ring reset alone keeps the bit
+    always_ff @(posedge clk) begin
+        if (!reset_n) begin
+            gates_open <= 1'b0;
+        end else if (control_write) begin
+            gates_open <= core_request_data[1];
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (!reset_n || clear_pending) begin
             busy_cycle_count <= 32'd0;
diff -ru a/rtl/render_engine.sv b/rtl/render_engine.sv
--- a/rtl/render_engine.sv
+++ b/rtl/render_engine.sv
@@ -54,6 +54,9 @@
 
     assign memory_hold = scan_en || !core_reset_n;
 
+    // set by software to hold the bank clock gates open
+    logic gates_open;
+
     // root clock gate
     logic engine_enable;
     logic enable_q;
@@ -372,7 +375,7 @@
         .clk                    (gated_clk),
         .reset_n                (core_reset_n),
         .memory_hold            (memory_hold),
-        .test_enable            (scan_en),
+        .test_enable            (scan_en || gates_open),
         .read_valid             (read_valid),
         .read_bank              (read_bank),
         .read_address           (read_address),
@@ -529,6 +532,7 @@
         .core_reply_status    (core_reply_status),
         .core_reply_data      (core_reply_data),
         .ring_request_pending (ring_request_pending),
+        .gates_open           (gates_open),
         .busy                 (engine_busy),
         .clear_busy           (clear_busy),
         .buffer0_state        (buffer0_state),

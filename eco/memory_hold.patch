--- a/rtl/render_engine.sv
+++ b/rtl/render_engine.sv
@@ -48,6 +48,12 @@
         .reset_out_n (ring_reset_n)
     );
 
+    // Macro enables are forced low during scan shift and core reset. The core logic resets
+    // synchronously, so the reset term keeps shifted enables off the macros until a reset edge clears them.
+    logic memory_hold;
+
+    assign memory_hold = scan_en || !core_reset_n;
+
     // root clock gate
     logic engine_enable;
     logic enable_q;
@@ -218,6 +224,7 @@
     table_store u_table (
         .clk                  (gated_clk),
         .reset_n              (core_reset_n),
+        .memory_hold          (memory_hold),
         .desc_valid           (desc_valid),
         .desc_empty           (desc_empty),
         .desc_angle           (desc_angle),
@@ -338,6 +345,7 @@
     ) u_buffers (
         .clk                (gated_clk),
         .reset_n            (core_reset_n),
+        .memory_hold        (memory_hold),
         .read_valid         (read_valid),
         .read_bank          (read_bank),
         .read_address       (read_address),
--- a/rtl/table_store.sv
+++ b/rtl/table_store.sv
@@ -1,6 +1,7 @@
 module table_store (
     input  logic         clk,
     input  logic         reset_n,
+    input  logic         memory_hold,
 
     // head edge descriptor
     input  logic         desc_valid,
@@ -44,6 +45,7 @@
 
     table_sram u_sram (
         .clk          (clk),
+        .hold         (memory_hold),
         .enable       (sram_enable),
         .write_enable (sram_write),
         .address      (sram_address),
--- a/rtl/tile_buffers.sv
+++ b/rtl/tile_buffers.sv
@@ -3,6 +3,7 @@
 ) (
     input  logic                    clk,
     input  logic                    reset_n,
+    input  logic                    memory_hold,
 
     // render read, stage 7
     input  logic [GROUPS-1:0]                   read_valid,
@@ -128,6 +129,7 @@
 
         tile_bank u_bank (
             .clk           (clk),
+            .hold          (memory_hold),
             .read_enable   (read_enable),
             .read_address  (bank_read_address),
             .read_data     (bank_read_data[m]),
--- a/rtl/tile_bank.sv
+++ b/rtl/tile_bank.sv
@@ -1,5 +1,6 @@
 module tile_bank (
     input  logic        clk,
+    input  logic        hold,
     input  logic        read_enable,
     input  logic [6:0]  read_address,
     output logic [63:0] read_data,
@@ -8,14 +9,14 @@
     input  logic [63:0] write_data
 );
 
-    // every write covers a whole word
+    // every write covers a whole word, and hold keeps the macro idle
     fakeregfile_128x64 u_macro (
         .rclk      (clk),
         .wclk      (clk),
-        .ren_in    (read_enable),
+        .ren_in    (read_enable && !hold),
         .raddr_in  (read_address),
         .rdata_out (read_data),
-        .wen_in    (write_enable),
+        .wen_in    (write_enable && !hold),
         .waddr_in  (write_address),
         .wdata_in  (write_data),
         .wmask_in  ({64{1'b1}})
--- a/rtl/table_sram.sv
+++ b/rtl/table_sram.sv
@@ -1,5 +1,6 @@
 module table_sram (
     input  logic         clk,
+    input  logic         hold,
     input  logic         enable,
     input  logic         write_enable,
     input  logic [7:0]   address,
@@ -9,7 +10,7 @@
 
     fakeram_256x128 u_macro (
         .clk     (clk),
-        .ce_in   (enable),
+        .ce_in   (enable && !hold),
         .we_in   (write_enable),
         .addr_in (address),
         .wd_in   (write_data),

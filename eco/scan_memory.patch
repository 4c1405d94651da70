--- a/tb/scan_shift_tb.sv
+++ b/tb/scan_shift_tb.sv
@@ -6,6 +6,11 @@
     localparam real PERIOD_NS    = 10.0;
     localparam int  RESET_CYCLES = 4;
 
+    // memory check
+    localparam int  RELEASE_CYCLES = 8;
+    localparam int  TABLE_WORDS    = 256;
+    localparam int  BANKS          = 16;
+
     // ports
     logic               clk = 1'b0;
     logic               ring_clk = 1'b0;
@@ -50,6 +55,86 @@
     always #(PERIOD_NS / 2) clk = ~clk;
     always #(PERIOD_NS / 2) ring_clk = ~ring_clk;
 
+    // memory macros of the netlist
+    wire             table_enable = dut.\u_table.u_sram.u_macro .ce_in;
+    wire [BANKS-1:0] bank_read;
+    wire [BANKS-1:0] bank_write;
+
+    assign bank_read[0]   = dut.\u_buffers.g_bank[0].u_bank.u_macro .ren_in;
+    assign bank_read[1]   = dut.\u_buffers.g_bank[1].u_bank.u_macro .ren_in;
+    assign bank_read[2]   = dut.\u_buffers.g_bank[2].u_bank.u_macro .ren_in;
+    assign bank_read[3]   = dut.\u_buffers.g_bank[3].u_bank.u_macro .ren_in;
+    assign bank_read[4]   = dut.\u_buffers.g_bank[4].u_bank.u_macro .ren_in;
+    assign bank_read[5]   = dut.\u_buffers.g_bank[5].u_bank.u_macro .ren_in;
+    assign bank_read[6]   = dut.\u_buffers.g_bank[6].u_bank.u_macro .ren_in;
+    assign bank_read[7]   = dut.\u_buffers.g_bank[7].u_bank.u_macro .ren_in;
+    assign bank_read[8]   = dut.\u_buffers.g_bank[8].u_bank.u_macro .ren_in;
+    assign bank_read[9]   = dut.\u_buffers.g_bank[9].u_bank.u_macro .ren_in;
+    assign bank_read[10]  = dut.\u_buffers.g_bank[10].u_bank.u_macro .ren_in;
+    assign bank_read[11]  = dut.\u_buffers.g_bank[11].u_bank.u_macro .ren_in;
+    assign bank_read[12]  = dut.\u_buffers.g_bank[12].u_bank.u_macro .ren_in;
+    assign bank_read[13]  = dut.\u_buffers.g_bank[13].u_bank.u_macro .ren_in;
+    assign bank_read[14]  = dut.\u_buffers.g_bank[14].u_bank.u_macro .ren_in;
+    assign bank_read[15]  = dut.\u_buffers.g_bank[15].u_bank.u_macro .ren_in;
+    assign bank_write[0]  = dut.\u_buffers.g_bank[0].u_bank.u_macro .wen_in;
+    assign bank_write[1]  = dut.\u_buffers.g_bank[1].u_bank.u_macro .wen_in;
+    assign bank_write[2]  = dut.\u_buffers.g_bank[2].u_bank.u_macro .wen_in;
+    assign bank_write[3]  = dut.\u_buffers.g_bank[3].u_bank.u_macro .wen_in;
+    assign bank_write[4]  = dut.\u_buffers.g_bank[4].u_bank.u_macro .wen_in;
+    assign bank_write[5]  = dut.\u_buffers.g_bank[5].u_bank.u_macro .wen_in;
+    assign bank_write[6]  = dut.\u_buffers.g_bank[6].u_bank.u_macro .wen_in;
+    assign bank_write[7]  = dut.\u_buffers.g_bank[7].u_bank.u_macro .wen_in;
+    assign bank_write[8]  = dut.\u_buffers.g_bank[8].u_bank.u_macro .wen_in;
+    assign bank_write[9]  = dut.\u_buffers.g_bank[9].u_bank.u_macro .wen_in;
+    assign bank_write[10] = dut.\u_buffers.g_bank[10].u_bank.u_macro .wen_in;
+    assign bank_write[11] = dut.\u_buffers.g_bank[11].u_bank.u_macro .wen_in;
+    assign bank_write[12] = dut.\u_buffers.g_bank[12].u_bank.u_macro .wen_in;
+    assign bank_write[13] = dut.\u_buffers.g_bank[13].u_bank.u_macro .wen_in;
+    assign bank_write[14] = dut.\u_buffers.g_bank[14].u_bank.u_macro .wen_in;
+    assign bank_write[15] = dut.\u_buffers.g_bank[15].u_bank.u_macro .wen_in;
+
+    // enables high or unknown at each rising edge, by phase
+    typedef enum int {SHIFT, RESET, RELEASE, IDLE} phase_t;
+
+    typedef struct {
+        int table_high;
+        int table_unknown;
+        int read_high;
+        int read_unknown;
+        int write_high;
+        int write_unknown;
+    } enable_count_t;
+
+    localparam string PHASE_NAMES [3] = '{"shift", "reset", "release"};
+
+    phase_t        phase = SHIFT;
+    enable_count_t enables [3];
+
+    // Bank writes after the reset release are the bank clear, so only the table is counted then.
+    always @(posedge clk) begin
+        if (phase != IDLE) begin
+            enables[phase].table_high    += table_enable === 1'b1;
+            enables[phase].table_unknown += $isunknown(table_enable);
+        end
+        if (phase == SHIFT || phase == RESET) begin
+            enables[phase].read_high     += $countbits(bank_read, 1'b1);
+            enables[phase].read_unknown  += $countbits(bank_read, 1'bx, 1'bz);
+            enables[phase].write_high    += $countbits(bank_write, 1'b1);
+            enables[phase].write_unknown += $countbits(bank_write, 1'bx, 1'bz);
+        end
+    end
+
+    // preload words, a hash of the address in each lane
+    logic [127:0] table_copy [TABLE_WORDS];
+
+    function automatic logic [127:0] table_word(int address);
+        logic [127:0] word;
+        for (int lane = 0; lane < 4; lane++) begin
+            word[32*lane +: 32] = (address + 1) * 32'h9e3779b9 ^ lane * 32'h85ebca6b;
+        end
+        return word;
+    endfunction
+
     // chains as traced in the netlist
     int length [CHAINS];
     int parity [CHAINS];
@@ -74,6 +159,9 @@
     initial begin
         int shifts;
         int failed;
+        int changed_words;
+        int unknown_words;
+        string problems;
 
         for (int chain = 0; chain < CHAINS; chain++) begin
             if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
@@ -88,6 +176,12 @@
         end
         shifts = 3 * longest;
 
+        // table preload
+        for (int address = 0; address < TABLE_WORDS; address++) begin
+            table_copy[address] = table_word(address);
+            dut.\u_table.u_sram.u_macro .memory[address] = table_copy[address];
+        end
+
         // reset with scan_en high, then release
         repeat (RESET_CYCLES) @(negedge clk);
         rst_n = 1'b1;
@@ -136,6 +230,55 @@
             $fatal(1, "scan shift: %0d of %0d chains fail", failed, CHAINS);
         end
         $display("scan shift: all %0d chains pass", CHAINS);
+
+        // core reset in function mode, then its release
+        phase = RESET;
+        rst_n = 1'b0;
+        scan_en = 1'b0;
+        repeat (RESET_CYCLES) @(negedge clk);
+        phase = RELEASE;
+        rst_n = 1'b1;
+        repeat (RELEASE_CYCLES) @(negedge clk);
+        phase = IDLE;
+        if (dut.\u_core_reset.reset_stage2$_DFF_PN0_ .QN !== 1'b0) begin
+            $fatal(1, "scan shift: the core reset is still asserted %0d cycles after rst_n rose", RELEASE_CYCLES);
+        end
+
+        // memory report
+        problems = "";
+        for (int index = SHIFT; index <= RELEASE; index++) begin
+            enable_count_t count;
+            count = enables[index];
+            if (index == RELEASE) begin
+                $display("scan shift: enables in %s  table ce_in %0d high %0d unknown",
+                         PHASE_NAMES[index], count.table_high, count.table_unknown);
+            end else begin
+                $display("scan shift: enables in %s  table ce_in %0d high %0d unknown, bank reads %0d high %0d unknown, bank writes %0d high %0d unknown",
+                         PHASE_NAMES[index], count.table_high, count.table_unknown, count.read_high, count.read_unknown,
+                         count.write_high, count.write_unknown);
+            end
+            if (count.table_high + count.table_unknown + count.read_high + count.read_unknown
+                    + count.write_high + count.write_unknown != 0) begin
+                problems = {problems, problems == "" ? "" : ", ", $sformatf("macro enables in %s", PHASE_NAMES[index])};
+            end
+        end
+
+        // table against its preload
+        for (int address = 0; address < TABLE_WORDS; address++) begin
+            logic [127:0] word;
+            word = dut.\u_table.u_sram.u_macro .memory[address];
+            changed_words += word !== table_copy[address];
+            unknown_words += $isunknown(word);
+        end
+        $display("scan shift: table words  %0d of %0d changed, %0d unknown", changed_words, TABLE_WORDS, unknown_words);
+        if (changed_words != 0) begin
+            problems = {problems, problems == "" ? "" : ", ", $sformatf("%0d table words changed", changed_words)};
+        end
+
+        if (problems != "") begin
+            $fatal(1, "scan shift: memory check fails, %s", problems);
+        end
+        $display("scan shift: memory check pass");
         $finish;
     end
 

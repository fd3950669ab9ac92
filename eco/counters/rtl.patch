diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-26 13:16:57.214417930 +0000
+++ b/design.json	2026-12-26 13:16:57.222608569 +0000
@@ -9,6 +9,7 @@
     "rtl/ere_align.sv",
     "rtl/ere_bist.sv",
     "rtl/ere_packer.sv",
+    "rtl/ere_counters.sv",
     "rtl/ere_regs.sv",
     "rtl/masirah_ere.sv"
   ],
diff -ruN a/rtl/ere_counters.sv b/rtl/ere_counters.sv
--- a/rtl/ere_counters.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/ere_counters.sv	2026-12-26 13:16:57.450220196 +0000
@@ -0,0 +1,55 @@
+// Event counters of the read ports, read over AXI4-Lite.
+module ere_counters #(
+  parameter int NUM_DATA_BANKS = 10,
+  localparam int BANK_BITS = $clog2(NUM_DATA_BANKS)
+) (
+  input  logic                 clk,
+  input  logic                 reset,
+  input  logic                 clear,
+  input  logic                 request0_accept,
+  input  logic [BANK_BITS-1:0] request0_bank,
+  input  logic                 request1_accept,
+  input  logic [BANK_BITS-1:0] request1_bank,
+  output logic [31:0]          read_count0,
+  output logic [31:0]          read_count1,
+  output logic [31:0]          rebuild_count
+);
+
+  // EVENTS (H)
+  // The events are registered here, at the edge that loads the request registers, so that each count
+  // starts from a flop beside its increment. Taken from the request registers, which lie across the
+  // strip, the rebuild decision and the 32-bit increment did not fit in one cycle after placement.
+  // Port 1's cell is rebuilt when both requests name one data bank, the same decision as every bank's.
+  logic request0_event_q;
+  logic request1_event_q;
+  logic rebuild_event_q;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      request0_event_q <= 1'b0;
+      request1_event_q <= 1'b0;
+      rebuild_event_q <= 1'b0;
+    end else begin
+      request0_event_q <= request0_accept;
+      request1_event_q <= request1_accept;
+      rebuild_event_q <= request0_accept && request1_accept && request0_bank == request1_bank
+                         && (32'(request0_bank) < NUM_DATA_BANKS);
+    end
+  end
+
+  // COUNTERS
+  // clear comes from a register on the synchronous axi_clk and is high for two clk cycles, so both
+  // edges write zero and the events counted at them are lost.
+  always_ff @(posedge clk) begin
+    if (reset || clear) begin
+      read_count0 <= '0;
+      read_count1 <= '0;
+      rebuild_count <= '0;
+    end else begin
+      read_count0 <= read_count0 + 32'(request0_event_q);
+      read_count1 <= read_count1 + 32'(request1_event_q);
+      rebuild_count <= rebuild_count + 32'(rebuild_event_q);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/ere_regs.sv b/rtl/ere_regs.sv
--- a/rtl/ere_regs.sv	2026-12-26 13:16:57.214075325 +0000
+++ b/rtl/ere_regs.sv	2026-12-26 13:16:57.223094878 +0000
@@ -1,4 +1,4 @@
-// AXI4-Lite slave and register file for identification and memory BIST.
+// AXI4-Lite slave and register file for identification, memory BIST and event counters.
 
 module ere_regs #(
   parameter int NUM_DATA_BANKS = 10,
@@ -29,7 +29,11 @@
   input  logic                      bist_done,
   input  logic                      bist_fail,
   input  logic [NUM_MACROS-1:0]     bist_fail_map,
-  input  logic [8*NUM_MACROS-1:0]   bist_fail_addr
+  input  logic [8*NUM_MACROS-1:0]   bist_fail_addr,
+  output logic                      counter_clear_pulse,
+  input  logic [31:0]               read_count0,
+  input  logic [31:0]               read_count1,
+  input  logic [31:0]               rebuild_count
 );
 
   // REGISTER MAP
@@ -41,6 +45,10 @@
   localparam logic [9:0] WORD_BIST_CTRL = 10'h004;
   localparam logic [9:0] WORD_BIST_STATUS = 10'h005;
   localparam logic [9:0] WORD_BIST_FAIL_MAP = 10'h006;
+  localparam logic [9:0] WORD_COUNTER_CTRL = 10'h008;
+  localparam logic [9:0] WORD_READ_COUNT0 = 10'h009;
+  localparam logic [9:0] WORD_READ_COUNT1 = 10'h00a;
+  localparam logic [9:0] WORD_REBUILD_COUNT = 10'h00b;
   localparam logic [9:0] WORD_BIST_FAIL_ADDR = 10'h040;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -52,6 +60,7 @@
              || word == WORD_BIST_CTRL
              || word == WORD_BIST_STATUS
              || word == WORD_BIST_FAIL_MAP
+             || (word >= WORD_COUNTER_CTRL && word <= WORD_REBUILD_COUNT)
              || (word >= WORD_BIST_FAIL_ADDR && word < WORD_BIST_FAIL_ADDR + 10'(NUM_MACROS));
   endfunction
 
@@ -132,6 +141,7 @@
       bvalid <= 1'b0;
       bresp <= RESP_OKAY;
       bist_start_pulse <= 1'b0;
+      counter_clear_pulse <= 1'b0;
     end else begin
       if (aw_handshake)
         awready_reg <= 1'b0;
@@ -161,10 +171,13 @@
       end
 
       bist_start_pulse <= write_go && write_word == WORD_BIST_CTRL && write_start;
+      counter_clear_pulse <= write_go && write_word == WORD_COUNTER_CTRL && write_start;
     end
   end
 
   // READ CHANNEL
+  // The counters are core registers on the synchronous clk, read without a copy, so the whole count
+  // is taken at the one edge that loads the read data.
   logic        ar_handshake;
   logic        ar_held;
   logic [9:0]  read_word;
@@ -188,6 +201,12 @@
         read_value = {29'd0, fail_copy, done_copy, busy_copy};
       WORD_BIST_FAIL_MAP:
         read_value = 32'(fail_map_copy);
+      WORD_READ_COUNT0:
+        read_value = read_count0;
+      WORD_READ_COUNT1:
+        read_value = read_count1;
+      WORD_REBUILD_COUNT:
+        read_value = rebuild_count;
       default:
         for (int m = 0; m < NUM_MACROS; m++) begin
           if (read_word == WORD_BIST_FAIL_ADDR + 10'(m))
diff -ruN a/rtl/masirah_ere.sv b/rtl/masirah_ere.sv
--- a/rtl/masirah_ere.sv	2026-12-26 13:16:57.214224167 +0000
+++ b/rtl/masirah_ere.sv	2026-12-26 13:17:03.419857704 +0000
@@ -445,6 +445,27 @@
     .eg_eop_pos(eg1_eop_pos)
   );
 
+  // EVENT COUNTERS
+  logic        counter_clear_pulse;
+  logic [31:0] read_count0;
+  logic [31:0] read_count1;
+  logic [31:0] rebuild_count;
+
+  ere_counters #(
+    .NUM_DATA_BANKS(NUM_DATA_BANKS)
+  ) u_counters (
+    .clk             (clk),
+    .reset           (core_reset),
+    .clear           (counter_clear_pulse),
+    .request0_accept (request0_accept),
+    .request0_bank   (rd0_addr[BANK_BITS-1:0]),
+    .request1_accept (request1_accept),
+    .request1_bank   (rd1_addr[BANK_BITS-1:0]),
+    .read_count0     (read_count0),
+    .read_count1     (read_count1),
+    .rebuild_count   (rebuild_count)
+  );
+
   // REGISTER FILE
   ere_regs #(
     .NUM_DATA_BANKS(NUM_DATA_BANKS)
@@ -474,7 +495,11 @@
     .bist_done       (bist_done),
     .bist_fail       (bist_fail),
     .bist_fail_map   (bist_fail_map),
-    .bist_fail_addr  (bist_fail_addr)
+    .bist_fail_addr  (bist_fail_addr),
+    .counter_clear_pulse(counter_clear_pulse),
+    .read_count0     (read_count0),
+    .read_count1     (read_count1),
+    .rebuild_count   (rebuild_count)
   );
 
   // SCAN

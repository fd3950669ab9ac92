diff -ruN a/tb/masirah_ere_tb.sv b/tb/masirah_ere_tb.sv
--- a/tb/masirah_ere_tb.sv	2026-12-26 09:07:08.380485155 +0000
+++ b/tb/masirah_ere_tb.sv	2026-12-26 10:12:53.446508928 +0000
@@ -304,8 +304,33 @@
   logic [31:0] last_rdata = '0;
   logic [1:0]  last_rresp = '0;
   bit          axi_start_now = 1'b0;
+  int          axi_edge_seen = 0;          // some rising edge of axi_clk, for the parity of the others
+  int          ar_edge = 0;                // edge of the last AR handshake
+  int          write_edge = 0;             // edge of the later of the last AW and W handshakes
+  int          core_release_edge = 0;      // R0 of the last core reset
+  int          axi_release_edge = 0;       // G0 of the last register reset
   localparam int AXI_RESPONSE_TICKS = 8;
 
+  // EVENT COUNTER MODEL
+  // A read is judged against count_before as it stands when axi_rvalid rises (Y), and a CLEAR zeroes the two
+  // edges after axi_bvalid rises (X). Both are keyed to the response edges that the design shows, and those
+  // edges are checked on their own against the handshakes, so that a late response is reported as such.
+  logic [31:0] count [COUNTERS] = '{default: '0};
+  logic [31:0] count_before [COUNTERS] = '{default: '0};
+  bit          count_pending [COUNTERS] = '{default: 1'b0};   // accepted at the latest edge
+  int          clear_edges_left = 0;
+  bit          bvalid_before = 1'b0;
+  bit          rvalid_before = 1'b0;
+  int          r_counter = -1;
+  bit          r_counter_taken = 1'b0;
+  logic [31:0] r_counter_expected = '0;
+  int          clears_done = 0;
+  int          clears_lost = 0;            // CLEAR writes dropped by a register reset before their B
+  int          clears_in_reset = 0;        // CLEAR edges that fell while the core was in reset
+  int          lost_to_clear [COUNTERS] = '{default: 0};      // accepted at X+1 of a clear
+  int          kept_after_clear [COUNTERS] = '{default: 0};   // accepted at X+2 of a clear
+  int          counter_reads = 0;
+
   // AXI MASTER
   typedef struct packed {
     logic [11:0] addr;
@@ -349,6 +374,7 @@
     bit axi_edge_next;
     axi_edge_next = (axi_clk == 1'b0);
     check_core_outputs();
+    sample_counter_access();
     drive_core_inputs();
     if (axi_edge_next) axi_cycle();
     step_core();
@@ -785,6 +811,14 @@
 
       slot = (slot + 1) % 4;
     end
+    if (core_known) begin
+      bit rebuild;
+      rebuild = take_read[0] && take_read[1] && rd_addr[0][BANK_BITS-1:0] == rd_addr[1][BANK_BITS-1:0]
+                && int'(rd_addr[0][BANK_BITS-1:0]) < NUM_DATA_BANKS;
+      count_edge(in_reset, '{take_read[0], take_read[1], rebuild});
+    end
+    if (sample && !rst_history[0]) core_release_edge = edge_number;
+
     axi_start_now = 1'b0;
     bist_start_previous = bist_start;
     rst_history = {rst_history[2:0], sample};
@@ -792,6 +826,47 @@
     expected_rd_ready = core_known && rst_history[3:1] == 3'b111 && !bist_mode_latched && slot != 1;
   endtask
 
+  // EVENT COUNTERS
+  task automatic count_edge(input bit in_reset, input bit events [COUNTERS]);
+    if (in_reset && clear_edges_left > 0) clears_in_reset++;
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      count_before[counter] = count[counter];
+      if (!in_reset && clear_edges_left == 1 && count_pending[counter]) lost_to_clear[counter]++;
+      if (!in_reset && clear_edges_left == 1 && events[counter]) kept_after_clear[counter]++;
+      count[counter] = in_reset || clear_edges_left > 0 ? 32'd0 : count[counter] + 32'(count_pending[counter]);
+      count_pending[counter] = events[counter] && !in_reset;
+    end
+    if (clear_edges_left > 0) clear_edges_left--;
+  endtask
+
+  // Runs after each rising edge of clk, ahead of the model's step to the next one.
+  task automatic sample_counter_access();
+    bit bvalid;
+    bit rvalid;
+    bvalid = axi_bvalid === 1'b1;
+    rvalid = axi_rvalid === 1'b1;
+    if (axi_known && core_known) begin
+      if (bvalid && !bvalid_before && aw_taken && w_taken && register_at(aw_taken_addr) == REG_COUNTER_CTRL
+          && w_taken_strb[0] && w_taken_data[0]) begin
+        clear_edges_left = 2;
+        clears_done++;
+        if (cycle != write_edge + 2) report_error($sformatf("COUNTER_CTRL B rose %0d clk edges after the write, expected 2", cycle - write_edge));
+      end
+      if (rvalid && !rvalid_before && ar_taken && r_counter >= 0) begin
+        r_counter_taken = 1'b1;
+        r_counter_expected = count_before[r_counter];
+        counter_reads++;
+        if (cycle != ar_edge + 2) report_error($sformatf("%s R rose %0d clk edges after its AR, expected 2", counter_name(r_counter), cycle - ar_edge));
+      end
+    end
+    bvalid_before = bvalid;
+    rvalid_before = rvalid;
+  endtask
+
+  function automatic int next_axi_edge(input int edge_number);
+    return edge_number + ((edge_number - axi_edge_seen) % 2 + 2) % 2;
+  endfunction
+
   // AXI MODEL AND MASTER
   // axi_cycle runs before each rising edge of axi_clk (edge F). A ready must be low while its channel has a
   // transfer outstanding or a reset forbids one, and high otherwise. Either value is legal at the three edges
@@ -808,6 +883,8 @@
       REG_ID: value = ID_VALUE;
       REG_PARAMS: value = params_value();
       REG_CTRL: value = '0;
+      REG_COUNTER_CTRL: value = '0;
+      REG_COUNT: checked = 1'b0;
       REG_STATUS: begin
         value = {29'd0, result_fail, result_done, result_busy};
         checked = cycle + 1 >= status_event_at + STATUS_DELAY;
@@ -891,6 +968,10 @@
           if (r_checked && r_stamp == status_event_at && rdata !== r_expected) begin
             report_error($sformatf("axi_rdata is %h, expected %h", rdata, r_expected));
           end
+          if (r_counter >= 0 && !r_counter_taken) report_error($sformatf("%s answered without a rise of axi_rvalid", counter_name(r_counter)));
+          if (r_counter >= 0 && r_counter_taken && rdata !== r_counter_expected) begin
+            report_error($sformatf("%s is %0d, expected %0d", counter_name(r_counter), rdata, r_counter_expected));
+          end
         end
         if (r_shown && (rdata !== r_shown_data || rresp !== r_shown_resp)) report_error("axi_rdata changed while axi_rvalid waited");
         r_shown = 1'b1;
@@ -951,7 +1032,13 @@
 
     if (gate) begin
       // the register domain is cleared at F, and the master starts its transfers again
+      if (aw_taken && w_taken && !b_shown && register_at(aw_taken_addr) == REG_COUNTER_CTRL && w_taken_strb[0]
+          && w_taken_data[0]) begin
+        clears_lost++;
+      end
       axi_known = 1'b1;
+      r_counter = -1;
+      r_counter_taken = 1'b0;
       aw_taken = 1'b0;
       w_taken = 1'b0;
       ar_taken = 1'b0;
@@ -984,6 +1071,7 @@
         w_sent = 1'b1;
       end
       if ((aw_handshake || w_handshake) && aw_taken && w_taken) begin
+        write_edge = cycle + 1;
         b_expected = register_at(aw_taken_addr) == REG_NONE ? RESP_SLVERR : RESP_OKAY;
         b_due = axi_tick + AXI_RESPONSE_TICKS;
         if (register_at(aw_taken_addr) == REG_CTRL && w_taken_strb[0] && w_taken_data[0]) axi_start_now = 1'b1;
@@ -1006,11 +1094,16 @@
         ar_taken = 1'b1;
         ar_sent = 1'b1;
         register_expect(axi_araddr, r_expected, r_expected_resp, r_checked);
+        r_counter = counter_at(axi_araddr);
+        r_counter_taken = 1'b0;
+        ar_edge = cycle + 1;
         r_stamp = status_event_at;
         r_due = axi_tick + AXI_RESPONSE_TICKS;
       end
       if (r_handshake) begin
         ar_taken = 1'b0;
+        r_counter = -1;
+        r_counter_taken = 1'b0;
         r_shown = 1'b0;
         last_rdata = rdata;
         last_rresp = rresp;
@@ -1021,6 +1114,8 @@
         reads_done++;
       end
     end
+    if (axi_rst_request && !axi_rst_history[0]) axi_release_edge = cycle + 1;
+    axi_edge_seen = cycle + 1;
     axi_rst_n = axi_rst_request;
     axi_rst_history = {axi_rst_history[0], axi_rst_request};
   endtask
@@ -1204,6 +1299,62 @@
     expect_value("ID", value, ID_VALUE);
   endtask
 
+  // COUNTER ACCESS
+  // Every value read is compared with the model as it arrives, so these only queue or wait.
+  task automatic read_counters();
+    for (int counter = 0; counter < COUNTERS; counter++) axi_read_start(counter_address(counter));
+  endtask
+
+  task automatic check_counters();
+    read_counters();
+    axi_wait();
+  endtask
+
+  task automatic clear_counters(input int aw_delay = 0, input int w_delay = 0);
+    axi_write_start(ADDR_COUNTER_CTRL, 32'h1, 4'b0001, aw_delay, w_delay);
+  endtask
+
+  // Applies the core reset, the register reset or both with traffic running, presents a counter read while
+  // they are low, and checks that it is taken at the first edge that the resets allow. A clear_at of 0 or
+  // more also writes CLEAR that many cycles after the resets fall.
+  task automatic counter_read_after_reset(input bit core, input bit registers, input int counter, input int low_cycles,
+                                          input int skew = 0, input int clear_at = -1);
+    int first;
+    axi_wait();
+    if (core) rst_request = 1'b0;
+    if (registers) axi_rst_request = 1'b0;
+    if (clear_at >= 0) begin
+      cycles(clear_at);
+      clear_counters();
+    end
+    cycles(clear_at >= 0 ? low_cycles - clear_at : low_cycles);
+    axi_read_start(counter_address(counter));
+    if (skew > 0) begin
+      if (core) rst_request = 1'b1;
+      cycles(skew);
+    end else if (skew < 0) begin
+      if (registers) axi_rst_request = 1'b1;
+      cycles(-skew);
+    end
+    rst_request = 1'b1;
+    axi_rst_request = 1'b1;
+    axi_wait();
+    first = 0;
+    if (core) first = next_axi_edge(core_release_edge + 4);
+    if (registers && axi_release_edge + 4 > first) first = axi_release_edge + 4;
+    if (ar_edge != first) begin
+      report_error($sformatf("%s read after the reset taken at edge %0d, expected %0d", counter_name(counter), ar_edge, first));
+    end
+    read_counters();
+  endtask
+
+  task automatic expect_clear_boundaries(input string where);
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      if (lost_to_clear[counter] == 0) report_error($sformatf("%s: no %s event accepted at X+1 of a clear", where, counter_name(counter)));
+      if (kept_after_clear[counter] == 0) report_error($sformatf("%s: no %s event accepted at X+2 of a clear", where, counter_name(counter)));
+    end
+  endtask
+
   // TEST: WORKLOAD
   task automatic load_cells(input bit conflict, input int count);
     int row0;
@@ -1238,12 +1389,18 @@
     end
   endtask
 
+  // Counters are read every 8 frames and cleared every 32, with the clear moved by one axi_clk cycle each time
+  // so that its edges fall in every slot.
   task automatic measure(input int frames, output real figure);
     int total_before;
     int stripes_before;
     total_before = accepted_reads[0] + accepted_reads[1];
     stripes_before = accepted_stripes;
-    cycles(4 * frames);
+    for (int frame = 0; frame < frames; frame++) begin
+      if (frame % 8 == 3) read_counters();
+      if (frame % 32 == 17) clear_counters((frame / 32) % 4);
+      cycles(4);
+    end
     figure = real'(accepted_reads[0] + accepted_reads[1] - total_before) / real'(4 * frames);
     if (accepted_stripes - stripes_before != frames) begin
       report_error($sformatf("%0d stripes accepted in %0d frames", accepted_stripes - stripes_before, frames));
@@ -1266,6 +1423,8 @@
     measure(frames, mixed_figure);
     while (stripe_queue.size() > (stripe_presenting ? 1 : 0)) void'(stripe_queue.pop_back());
     drain();
+    check_counters();
+    expect_clear_boundaries("workload");
     $display("cell reads per cycle: %0.3f all-conflict, %0.3f mixed", conflict_figure, mixed_figure);
     if (conflict_figure < 1.5 || mixed_figure < 1.5) report_error("sustained load below 1.5 cell reads per cycle");
     reads_per_cycle = conflict_figure < mixed_figure ? conflict_figure : mixed_figure;
@@ -1379,6 +1538,8 @@
       drain();
     end
 
+    check_counters();
+
     // both ports on one bank: different rows, then one address
     for (int bank = 0; bank < NUM_DATA_BANKS; bank++) begin
       read_cell(0, 40 + bank % 8, bank, 32, 1'b1, 1'b0);
@@ -1398,6 +1559,7 @@
       end
     end
     drain();
+    check_counters();
 
     // a bank field of N or more, where N is not a power of two
     if (NUM_DATA_BANKS < (1 << BANK_BITS)) begin
@@ -1412,6 +1574,7 @@
         read_cell(1, 47, 0, 32, 1'b0, 1'b1);
       end
       drain();
+      check_counters();
     end else begin
       $display("NOTE: N = %0d fills the bank field, so no out-of-range bank exists", NUM_DATA_BANKS);
     end
@@ -1422,7 +1585,10 @@
       read_cell(0, 40 + random_below(4), random_below(NUM_DATA_BANKS), 32, index % 2 == 0, index % 2 == 1);
       read_cell(1, 40 + random_below(4), random_below(NUM_DATA_BANKS), 32, index % 2 == 0, index % 2 == 1);
     end
+    cycles(100);
+    read_counters();
     drain();
+    check_counters();
   endtask
 
   // TEST: RESETS
@@ -1465,18 +1631,30 @@
     end
     drain();
 
-    // a stripe and both requests held through a reset are taken at R0+4
+    // counters read in the first cycle after a core reset in mid-traffic
     for (int phase = 0; phase < 4; phase++) begin
-      wait_slot(phase);
+      traffic(30, 60, 16);
+      cycles(24 + 3 * phase);
+      counter_read_after_reset(1'b1, 1'b0, phase % COUNTERS, RESET_MIN_CYCLES + phase);
+      drain();
+      refresh_rows(60, 16);
+      check_counters();
+    end
+
+    // a stripe and both requests held through a reset are taken at R0+4, with a counter read waiting too
+    // A CLEAR written as the reset falls must clear inside the reset, so the pair taken at R0+4 is counted.
+    for (int phase = 0; phase < 8; phase++) begin
+      wait_slot(phase % 4);
       stripe(61, random_stripe());
       read_cell(0, 61, 2, 32, 1'b1, 1'b0);
       read_cell(1, 61, 2, 32, 1'b1, 1'b0);
       read_cell(0, 61, 3, 3, 1'b0, 1'b1);
       read_cell(1, 61, 4, 3, 1'b0, 1'b1);
-      core_reset(RESET_MIN_CYCLES + phase);
+      counter_read_after_reset(1'b1, 1'b0, (phase + 2) % COUNTERS, RESET_MIN_CYCLES + phase % 4, 0, phase < 4 ? -1 : phase - 4);
       drain();
       refresh_rows(60, 16);
     end
+    if (clears_in_reset == 0) report_error("no CLEAR fell inside a core reset");
     axi_read(ADDR_ID, value);
     expect_value("ID after the resets", value, ID_VALUE);
   endtask
@@ -1486,11 +1664,13 @@
     write_rows(80, 8);
 
     // register reset alone, with core traffic running and AXI transfers attempted in every cycle
+    // The second write is a CLEAR, which the reset catches before or after its B in different phases.
     for (int phase = 0; phase < 8; phase++) begin
       traffic(45, 80, 8);
       for (int index = 0; index < 6; index++) begin
-        axi_read_start(index % 2 == 0 ? ADDR_ID : ADDR_PARAMS, 0, index % 3);
-        axi_write_start(index % 2 == 0 ? ADDR_BIST_STATUS : 12'h0f0, random32(), 4'hf, index % 3, 2 - index % 3, index % 2);
+        axi_read_start(index % 2 == 0 ? ADDR_ID : index % 3 == 0 ? ADDR_PARAMS : counter_address(phase % COUNTERS), 0, index % 3);
+        if (index == 1) clear_counters(phase % 3, 0);
+        else axi_write_start(index % 2 == 0 ? ADDR_BIST_STATUS : 12'h0f0, random32(), 4'hf, index % 3, 2 - index % 3, index % 2);
       end
       cycles(10 + phase);
       axi_rst_request = 1'b0;
@@ -1500,6 +1680,19 @@
       drain();
       axi_read(ADDR_ID, value);
       expect_value("ID after the register reset", value, ID_VALUE);
+      check_counters();
+    end
+    if (clears_lost == 0 || clears_done == 0) begin
+      report_error($sformatf("register resets met %0d CLEAR writes before their B and %0d after", clears_lost, clears_done));
+    end
+
+    // counters read in the first cycle after a register reset, counting on through it
+    for (int phase = 0; phase < 4; phase++) begin
+      traffic(30, 80, 8);
+      cycles(12 + phase);
+      counter_read_after_reset(1'b0, 1'b1, phase % COUNTERS, 2 * RESET_MIN_CYCLES + phase % 2);
+      drain();
+      check_counters();
     end
 
     // a BIST run carries on through a register reset, and its result is read after it
@@ -1563,26 +1756,46 @@
       refresh_rows(100, 8);
     end
 
+    // counters read in the first cycle after both resets, released together and apart
+    for (int skew = -3; skew <= 3; skew += 3) begin
+      traffic(30, 100, 8);
+      cycles(15);
+      counter_read_after_reset(1'b1, 1'b1, (skew + 3) / 3, 2 * RESET_MIN_CYCLES, skew);
+      drain();
+      refresh_rows(100, 8);
+      check_counters();
+    end
+
     // core reset in each clk cycle of an AXI4-Lite transfer
     for (int offset = 0; offset < 10; offset++) begin
-      axi_write_start(offset % 2 == 0 ? ADDR_BIST_STATUS : 12'h020, random32(), 4'hf, offset % 3, (offset + 1) % 3, 1);
-      axi_read_start(offset % 2 == 0 ? ADDR_ID : 12'h008, offset % 2, 1);
+      traffic(15, 100, 8);
+      cycles(6);
+      axi_write_start(offset % 2 == 0 ? ADDR_BIST_STATUS : offset % 4 == 1 ? 12'h030 : ADDR_COUNTER_CTRL, random32() | 32'h1,
+                      4'hf, offset % 3, (offset + 1) % 3, 1);
+      axi_read_start(offset % 2 == 0 ? ADDR_ID : offset % 4 == 1 ? 12'h008 : counter_address(offset % COUNTERS), offset % 2, 1);
       cycles(offset);
       core_reset(RESET_MIN_CYCLES);
       axi_wait();
       cycles(3);
+      drain();
+      refresh_rows(100, 8);
     end
 
     // register reset in each clk cycle of an AXI4-Lite transfer
     for (int offset = 0; offset < 10; offset++) begin
-      axi_write_start(ADDR_BIST_CTRL, 32'h0, 4'hf, (offset + 2) % 3, offset % 3, 1);
-      axi_read_start(ADDR_PARAMS, offset % 2, 2);
+      traffic(15, 100, 8);
+      cycles(6);
+      if (offset % 2 == 0) axi_write_start(ADDR_BIST_CTRL, 32'h0, 4'hf, (offset + 2) % 3, offset % 3, 1);
+      else axi_write_start(ADDR_COUNTER_CTRL, 32'h1, 4'hf, (offset + 2) % 3, offset % 3, 1);
+      axi_read_start(offset % 2 == 0 ? ADDR_PARAMS : counter_address(offset % COUNTERS), offset % 2, 2);
       cycles(offset);
       axi_rst_request = 1'b0;
       cycles(2 * RESET_MIN_CYCLES);
       axi_rst_request = 1'b1;
       axi_wait();
       cycles(3);
+      drain();
+      check_counters();
     end
 
     // rst_n held low, axi_rst_n released and bist_mode high: a BIST start written now must wait for the core
@@ -1654,6 +1867,17 @@
                  response_name(read_result_resp), macro_name(macro), value[31] ? "fail" : "pass", value[7:0]);
       end
     end
+
+    // counters, compared with the model as each read arrives
+    if (show) begin
+      axi_read(ADDR_COUNTER_CTRL, value);
+      expect_value({"COUNTER_CTRL ", when}, value, 32'h0);
+      $display("READ %03h COUNTER_CTRL %08h %s", ADDR_COUNTER_CTRL, value, response_name(read_result_resp));
+      for (int counter = 0; counter < COUNTERS; counter++) begin
+        axi_read(counter_address(counter), value);
+        $display("READ %03h %s %08h %s", counter_address(counter), counter_name(counter), value, response_name(read_result_resp));
+      end
+    end
   endtask
 
   task automatic test_bist();
@@ -1679,6 +1903,7 @@
     read_cell(0, 1, 1, 32, 1'b1, 1'b0);
     read_cell(1, 1, 1, 32, 1'b1, 1'b0);
     cycles(20);
+    check_counters();
 
     // a START without its byte strobe, then a real one
     axi_write(ADDR_BIST_CTRL, 32'hffff_ffff, 4'b1110);
@@ -1692,8 +1917,11 @@
     axi_read(ADDR_BIST_CTRL, value);
     expect_value("BIST_CTRL", value, 32'h0);
 
-    // a second start during the run is ignored
+    // a second start during the run is ignored, and the counters hold through the run and a CLEAR in it
     cycles(600);
+    check_counters();
+    clear_counters();
+    check_counters();
     bist_start_request = 1'b1;
     cycles(3);
     bist_start_request = 1'b0;
@@ -1820,6 +2048,13 @@
     if (read_result_resp !== RESP_SLVERR) report_error("a read of 0xffc was not SLVERR");
     axi_read(12'(ADDR_BIST_FAIL_ADDR + 4 * MACROS), value);
     if (read_result_resp !== RESP_SLVERR) report_error("a read past the last BIST_FAIL_ADDR was not SLVERR");
+    for (int index = 0; index < 2; index++) begin
+      address = index == 0 ? ADDR_COUNTER_CTRL - 12'h004 : ADDR_READ_COUNT0 + 4 * COUNTERS;
+      axi_read(address, value);
+      if (read_result_resp !== RESP_SLVERR) report_error($sformatf("a read of 0x%03h was not SLVERR", address));
+      axi_write(address, 32'h1);
+      if (write_result !== RESP_SLVERR) report_error($sformatf("a write to 0x%03h was not SLVERR", address));
+    end
 
     // writes: read-only registers are OKAY and unchanged, unmapped addresses SLVERR
     axi_write(ADDR_ID, 32'h0);
@@ -1856,9 +2091,47 @@
     // core traffic alongside
     write_rows(0, 4);
     traffic(90, 0, 4);
-    for (int index = 0; index < 30; index++) axi_read_start(12'(4 * random_below(8)), random_below(2), random_below(2));
+    for (int index = 0; index < 30; index++) axi_read_start(12'(4 * random_below(12)), random_below(2), random_below(2));
     axi_wait();
     drain();
+
+    // event counters: CLEAR reads 0, counters are read-only, and only bit 0 with its strobe clears
+    axi_read(ADDR_COUNTER_CTRL, value);
+    if (read_result_resp !== RESP_OKAY || value !== 32'h0) report_error("COUNTER_CTRL did not read 0 with OKAY");
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      if (count[counter] == 0) report_error($sformatf("%s is 0 before the write checks", counter_name(counter)));
+      axi_write(counter_address(counter), 32'h0);
+      if (write_result !== RESP_OKAY) report_error($sformatf("a write to %s was not OKAY", counter_name(counter)));
+      axi_write(counter_address(counter), 32'hffff_ffff, 4'hf, counter, 0, 1);
+      if (write_result !== RESP_OKAY) report_error($sformatf("a write to %s was not OKAY", counter_name(counter)));
+    end
+    check_counters();
+    axi_write(ADDR_COUNTER_CTRL, 32'hffff_fffe);
+    axi_write(ADDR_COUNTER_CTRL, 32'h1, 4'b1110);
+    axi_write(ADDR_COUNTER_CTRL, 32'h0);
+    if (write_result !== RESP_OKAY) report_error("a write to COUNTER_CTRL was not OKAY");
+    check_counters();
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      if (count[counter] == 0) report_error($sformatf("%s cleared by a write without CLEAR", counter_name(counter)));
+    end
+    clear_counters();
+    axi_wait();
+    cycles(4);
+    check_counters();
+
+    // a CLEAR against a stream of conflicting pairs, moved over both axi_clk phases and every slot
+    for (int shift = 0; shift < 8; shift++) begin
+      wait_slot(shift % 4);
+      for (int index = 0; index < 12; index++) begin
+        read_cell(0, index % 4, index % NUM_DATA_BANKS, 32, index % 2 == 0, index % 2 == 1);
+        read_cell(1, 3 - index % 4, index % NUM_DATA_BANKS, 32, index % 2 == 0, index % 2 == 1);
+      end
+      cycles(shift / 4);
+      clear_counters(shift % 2, 0);
+      drain();
+      check_counters();
+    end
+    expect_clear_boundaries("axi");
   endtask
 
   // TEST: ILLEGAL PACKET SHAPES
@@ -1931,11 +2204,16 @@
     endcase
     drain();
     axi_wait();
+    check_counters();
     if (print_throughput) $display("FIGURE cell_reads_per_cycle %0.3f", reads_per_cycle);
     if (print_latency) $display("FIGURE first_beat_latency_cycles %0d", latency_max);
     $display("FIGURE cycles %0d", cycle);
     $display("%0d reads, %0d stripes, %0d and %0d beats (%0d with unknown bytes), %0d core reset edges, %0d AXI accepts",
              accepted_reads[0] + accepted_reads[1], accepted_stripes, beats[0], beats[1], unknown_beats, reset_edges, axi_accepts);
+    $display("%0d counter reads checked, %0d clears (%0d lost to a register reset, %0d clear edges in a core reset)", counter_reads,
+             clears_done, clears_lost, clears_in_reset);
+    $display("events at X+1 lost %0d %0d %0d, at X+2 kept %0d %0d %0d", lost_to_clear[0], lost_to_clear[1], lost_to_clear[2],
+             kept_after_clear[0], kept_after_clear[1], kept_after_clear[2]);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
     $finish;
diff -ruN a/tb/masirah_ere_tb_pkg.sv b/tb/masirah_ere_tb_pkg.sv
--- a/tb/masirah_ere_tb_pkg.sv	2026-12-26 09:07:08.380618053 +0000
+++ b/tb/masirah_ere_tb_pkg.sv	2026-12-26 09:10:54.579542913 +0000
@@ -30,12 +30,17 @@
   localparam logic [11:0] ADDR_BIST_CTRL = 12'h010;
   localparam logic [11:0] ADDR_BIST_STATUS = 12'h014;
   localparam logic [11:0] ADDR_BIST_FAIL_MAP = 12'h018;
+  localparam logic [11:0] ADDR_COUNTER_CTRL = 12'h020;
+  localparam logic [11:0] ADDR_READ_COUNT0 = 12'h024;      // then READ_COUNT1 and REBUILD_COUNT
   localparam logic [11:0] ADDR_BIST_FAIL_ADDR = 12'h100;
   localparam logic [31:0] ID_VALUE = 32'h4552_4501;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
-  typedef enum int {REG_NONE, REG_ID, REG_PARAMS, REG_CTRL, REG_STATUS, REG_MAP, REG_FAIL_ADDR} register_t;
+  localparam int COUNTERS = 3;
+
+  typedef enum int {REG_NONE, REG_ID, REG_PARAMS, REG_CTRL, REG_STATUS, REG_MAP, REG_FAIL_ADDR, REG_COUNTER_CTRL,
+                    REG_COUNT} register_t;
 
   function automatic register_t register_at(input logic [11:0] address);
     logic [11:0] word;
@@ -45,10 +50,28 @@
     if (word == ADDR_BIST_CTRL) return REG_CTRL;
     if (word == ADDR_BIST_STATUS) return REG_STATUS;
     if (word == ADDR_BIST_FAIL_MAP) return REG_MAP;
+    if (word == ADDR_COUNTER_CTRL) return REG_COUNTER_CTRL;
+    if (word >= ADDR_READ_COUNT0 && int'(word) < int'(ADDR_READ_COUNT0) + 4 * COUNTERS) return REG_COUNT;
     if (word >= ADDR_BIST_FAIL_ADDR && int'(word) < int'(ADDR_BIST_FAIL_ADDR) + 4 * MACROS) return REG_FAIL_ADDR;
     return REG_NONE;
   endfunction
 
+  // 0 for READ_COUNT0, 1 for READ_COUNT1, 2 for REBUILD_COUNT, -1 elsewhere
+  function automatic int counter_at(input logic [11:0] address);
+    if (register_at(address) != REG_COUNT) return -1;
+    return (int'({address[11:2], 2'b00}) - int'(ADDR_READ_COUNT0)) / 4;
+  endfunction
+
+  function automatic logic [11:0] counter_address(input int counter);
+    return 12'(int'(ADDR_READ_COUNT0) + 4 * counter);
+  endfunction
+
+  function automatic string counter_name(input int counter);
+    if (counter == 0) return "READ_COUNT0";
+    if (counter == 1) return "READ_COUNT1";
+    return "REBUILD_COUNT";
+  endfunction
+
   function automatic logic [31:0] params_value();
     return {16'h0000, 8'(MACROS), 8'(NUM_DATA_BANKS)};
   endfunction

--- a/tb/kvc_bench.sv
+++ b/tb/kvc_bench.sv
@@ -248,6 +248,7 @@
 
     // Scoreboard and figures
     longint inputs;
+    longint codebook_transfers [$];
     longint outputs;
     longint last_output_cycle;
     longint ready_low_cycle;
@@ -259,6 +260,8 @@
     int timed_latencies;
     int latency_max;
     int latency_min;
+    int status_in_flight;
+    int status_held_cycles;
     longint admissions [$];
 
     function new(virtual kvc_ports bench_ports, string test_name);
@@ -308,6 +311,8 @@
       timed_latencies = 0;
       latency_max = 0;
       latency_min = 1000000;
+      status_in_flight = 0;
+      status_held_cycles = 0;
     endfunction
 
     // Failures and the verdict
@@ -430,6 +435,10 @@
       held_addr = view.out_addr;
       if (holding)
         held_cycles++;
+      if (holding && applied.in_valid && applied.in_tag[15] && applied.in_tag[14:12] == CMD_REGISTER &&
+          model.expected.size() > 0 && model.expected[0].part == PART_NOTE &&
+          model.expected[0].data[7:0] == NOTE_STATUS)
+        status_held_cycles++;
       if (applied.in_valid && !view.in_ready)
         waiting_cycles++;
 
@@ -491,6 +500,8 @@
       end
       inputs++;
       in_taken = 1;
+      if (applied.in_tag[15] && applied.in_tag[14:12] == CMD_CODEBOOK)
+        codebook_transfers.push_back(cycle);
       model.accept(applied.in_data, applied.in_tag, cycle);
       while (model.problems.size() > 0)
         fail({"bench fault: ", model.problems.pop_front()});
@@ -533,6 +544,12 @@
                    want.data[39:16], want.data[44:40]);
           $display("  kind %0d, layer-head %0d, page %h, fill %0d seen", seen[7:0], seen[15:8], seen[39:16],
                    seen[44:40]);
+          if (seen[255:121] !== want.data[255:121]) begin
+            $display("  PAGE_BASE %h, NOTIFY_ADDR %h, RING_LOW %h, bits 255:217 %h expected", want.data[167:128],
+                     want.data[207:168], want.data[216:208], want.data[255:217]);
+            $display("  PAGE_BASE %h, NOTIFY_ADDR %h, RING_LOW %h, bits 255:217 %h seen", seen[167:128], seen[207:168],
+                     seen[216:208], seen[255:217]);
+          end
         end
       endcase
     endfunction
@@ -712,6 +729,11 @@
     endtask
 
     task request_status(bit clear_counters);
+      foreach (model.expected[i])
+        if (model.expected[i].token >= 0) begin
+          status_in_flight++;
+          break;
+        end
       send(random_beat(), config_tag(CMD_STATUS, {7'b0, clear_counters}));
     endtask
 
@@ -970,11 +992,15 @@
       require(model.seen_drops == 1, "a drop decided at a late beat 7");
     endtask
 
-    // Codebook changes: a thinner codebook over the first, a load behind a running pass, partial loads
+    // Codebook changes: a thinner codebook over the first, a load behind a running pass, partial loads, a
+    // load into an idle block
     task run_codebook();
       codebook_image first = random_codebook();
       codebook_image second = thinned_codebook(first);
       codebook_image third = random_codebook();
+      int late = 0;
+      int first_late = 0;
+      longint first_gap = 0;
       setup(first, 16);
       for (int n = 0; n < 3; n++)
         send_token(make_token(60 + n, KEY_NEAR, VALUE_SCALED));
@@ -988,8 +1014,25 @@
       send(codebook_beat(first, 255, 0), codebook_tag(255, 0));
       send_token(make_token(62, KEY_NEAR, VALUE_SCALED));
       send_token(make_token(62, KEY_NEAR, VALUE_SCALED));
+
+      // With no token-head in flight and the output drained, a codebook beat has nothing to wait for and is
+      // written in one cycle, so the beats of a load must transfer in consecutive cycles
       idle(PASS_CYCLES + 40);
+      drain();
+      codebook_transfers.delete();
       load_codebook(first);
+      require(codebook_transfers.size() == 512, "a whole codebook loaded into an idle block");
+      for (int n = 1; n < codebook_transfers.size(); n++)
+        if (codebook_transfers[n] - codebook_transfers[n - 1] != 1) begin
+          if (late == 0) begin
+            first_late = n;
+            first_gap = codebook_transfers[n] - codebook_transfers[n - 1];
+          end
+          late++;
+        end
+      if (late > 0)
+        fail($sformatf("codebook beat %0d of an idle load taken %0d cycles after the one before (%0d of %0d beats late)",
+                       first_late, first_gap, late, codebook_transfers.size() - 1));
       send_token(make_token(63, KEY_NEAR, VALUE_SCALED));
       require(model.seen_codebook == 3 * 512 + 2 * 16 + 2, "every codebook beat taken");
     endtask
@@ -1070,7 +1113,7 @@
                          admissions[n] - admissions[n - 1], PASS_CYCLES));
     endtask
 
-    // Table clears and status requests
+    // Table clears, status requests and the register readback
     task run_clear();
       codebook_image book = random_codebook();
       token_head partial;
@@ -1108,6 +1151,116 @@
       request_status(1);
       require(model.seen_cleared == 6, "six pages cleared");
       require(model.seen_full == 1 && model.seen_clear_after_close == 1, "a clear right after a page closed");
+      run_readback();
+    endtask
+
+    // PAGE_BASE, NOTIFY_ADDR and RING_LOW in the STATUS beat
+    task run_readback();
+      logic [ADDR_BITS-1:0] patterns [4] = '{40'hFF_FFFF_FFFF, 40'h00_0000_0000, 40'hAA_AAAA_AAAA, 40'h55_5555_5555};
+      logic [ADDR_BITS-1:0] held_values [3][3] = '{'{40'h15_0000_0041, 40'h2A_0000_0082, 40'h1F0},
+                                                    '{40'h0C_3000_0123, 40'h03_C000_0456, 40'h00F},
+                                                    '{40'h70_0000_0789, 40'h0E_0000_0ABC, 40'h111}};
+      logic [88:0] readable = {9'h1FF, 35'h7_FFFF_FFFF, 5'h0, 35'h7_FFFF_FFFF, 5'h0};
+      int at_reset;
+      int changed;
+      int in_flight;
+      int full = model.seen_full;
+      int cleared = model.seen_cleared;
+      int drops = model.seen_drops;
+      int cuts = model.seen_cuts;
+      token_head partial;
+
+      // Reset values, after other values were written
+      drain();
+      write_register(REG_PAGE_BASE, 40'h3C_0F0F_F0E0);
+      write_register(REG_RING_LOW, 40'h107);
+      request_status(0);
+      pulse_reset(2);
+      wait_in_ready();
+      at_reset = model.seen_status_at_reset;
+      changed = model.seen_status_changed;
+      in_flight = status_in_flight;
+      request_status(0);
+      require(model.seen_status_at_reset == at_reset + 1, "a status request after reset, before any register write");
+      refill(7);
+
+      // Every bit of each field high and low, with the fields apart so that a swap shows
+      model.readback_high = '0;
+      model.readback_low = '0;
+      for (int n = 0; n < 4; n++) begin
+        write_register(REG_PAGE_BASE, patterns[n]);
+        write_register(REG_NOTIFY_ADDR, ~patterns[n]);
+        write_register(REG_RING_LOW, patterns[(n + 2) % 4]);
+        request_status(1'(n % 2));
+      end
+      require(model.readback_high === readable && model.readback_low === '1,
+              "every readable bit of PAGE_BASE, NOTIFY_ADDR and RING_LOW high and low in a STATUS beat");
+
+      // One register at a time between two status requests
+      write_register(REG_PAGE_BASE, 40'h81_0204_0810);
+      request_status(0);
+      write_register(REG_NOTIFY_ADDR, 40'h7E_FDFB_F7EF);
+      request_status(0);
+      write_register(REG_RING_LOW, 40'h0FE);
+      request_status(0);
+      write_register(3, '1);
+      request_status(0);
+
+      // Token-heads in flight, with a register write on either side of the status request
+      send_token(make_token(20, KEY_NEAR, VALUE_SCALED));
+      send_token(make_token(21, KEY_NEAR, VALUE_SCALED));
+      request_status(0);
+      write_register(REG_RING_LOW, 40'h003);
+      write_register(REG_PAGE_BASE, 40'hC0_0000_1000);
+      send_token(make_token(20, KEY_NEAR, VALUE_SCALED));
+      write_register(REG_NOTIFY_ADDR, 40'h00_FEDC_BA80);
+      request_status(0);
+      send_token(make_token(22, KEY_NEAR, VALUE_SCALED));
+      request_status(0);
+      write_register(REG_NOTIFY_ADDR, 40'h01_0000_0020);
+      require(status_in_flight - in_flight >= 3, "three status requests behind token-heads in flight");
+
+      // A held STATUS beat with register writes waiting behind it, each register written first once
+      for (int first = 0; first < 3; first++) begin
+        drain();
+        ready_mode = READY_LOW;
+        request_status(0);
+        fork
+          begin
+            repeat (40) @(negedge ports.clk);
+            ready_mode = READY_RANDOM;
+            ready_percent = 30;
+          end
+        join_none
+        for (int k = 0; k < 3; k++)
+          write_register((first + k) % 3, held_values[first][(first + k) % 3]);
+        request_status(0);
+      end
+      send_token(make_token(23, KEY_NEAR, VALUE_SCALED));
+      request_status(1);
+      write_register(REG_PAGE_BASE, 40'h00_0000_0040);
+      drain();
+      require(status_held_cycles >= 90, "STATUS beats held with a register write waiting behind them");
+      require(model.seen_status_changed - changed >= 12, "twelve STATUS beats with register values new since the last");
+
+      // Other beats, with all register bits set
+      write_register(REG_PAGE_BASE, '1);
+      write_register(REG_NOTIFY_ADDR, '1);
+      write_register(REG_RING_LOW, '1);
+      for (int n = 0; n < 16; n++)
+        send_token(make_token(33, KEY_NEAR, VALUE_SCALED));
+      send_token(make_token(30, KEY_NEAR, VALUE_SCALED));
+      send_token(make_token(31, KEY_NEAR, VALUE_SCALED));
+      send_token(make_token(32, KEY_NEAR, VALUE_SCALED));
+      partial = make_token(34, KEY_NEAR, VALUE_SCALED);
+      send_beats(partial, 0, 5);
+      clear_table();
+      request_status(0);
+      require(model.seen_full == full + 1 && model.seen_drops == drops + 1 && model.seen_cuts == cuts + 1 &&
+              model.seen_cleared == cleared + 6,
+              "PAGE_FULL, DROP, MALFORMED and six PAGE_CLEARED notifications after the registers were set");
+      $display("kvc_tb: %0d STATUS beats, %0d behind token-heads in flight, %0d cycles held before a register write",
+               model.seen_status, status_in_flight, status_held_cycles);
     endtask
 
     // Malformed token-heads and stray beats
--- a/tb/kvc_model.sv
+++ b/tb/kvc_model.sv
@@ -158,6 +158,13 @@
     int seen_crossings;
     int crossing_gap_min;
     int seen_clear_after_close;
+    int seen_status_at_reset;
+    int seen_status_changed;
+    bit registers_written;
+    bit status_since_reset;
+    logic [88:0] last_readback;
+    logic [88:0] readback_high;
+    logic [88:0] readback_low;
 
     function new();
       foreach (centroid[i])
@@ -185,6 +192,10 @@
       seen_crossings = 0;
       crossing_gap_min = 1 << 30;
       seen_clear_after_close = 0;
+      seen_status_at_reset = 0;
+      seen_status_changed = 0;
+      readback_high = '0;
+      readback_low = '0;
       reset(0);
     endfunction
 
@@ -208,6 +219,8 @@
       page_base = '0;
       notify_addr = '0;
       ring_low = int'(RING_LOW_RESET);
+      registers_written = 0;
+      status_since_reset = 0;
       open = 0;
       open_layer = 0;
       open_beats = 0;
@@ -343,6 +356,7 @@
         REG_RING_LOW: ring_low = int'(data[8:0]);
         default: ;
       endcase
+      registers_written = 1;
       seen_registers++;
     endfunction
 
@@ -364,9 +378,23 @@
       data[95:80] = malformed_count[15:0];
       data[111:96] = overflow_count[15:0];
       data[120:112] = ring.size();
+      data[167:128] = page_base;
+      data[207:168] = notify_addr;
+      data[216:208] = ring_low[8:0];
+
+      // Cases reached by the readback
+      if (!registers_written)
+        seen_status_at_reset++;
+      if (status_since_reset && data[216:128] != last_readback)
+        seen_status_changed++;
+      status_since_reset = 1;
+      last_readback = data[216:128];
+      readback_high |= data[216:128];
+      readback_low |= ~data[216:128];
+
       push(data, notify_addr, -1, 0, PART_NOTE,
-           $sformatf("STATUS (drops %0d, malformed %0d, overflow %0d, ring %0d)", drop_count, malformed_count,
-                     overflow_count, ring.size()));
+           $sformatf("STATUS (drops %0d, malformed %0d, overflow %0d, ring %0d, registers %h %h %0d)", drop_count,
+                     malformed_count, overflow_count, ring.size(), page_base, notify_addr, ring_low));
       if (clear_counters) begin
         drop_count = 0;
         malformed_count = 0;

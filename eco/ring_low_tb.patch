--- a/tb/kvc_model.sv
+++ b/tb/kvc_model.sv
@@ -230,8 +230,9 @@
       expected.delete();
     endfunction
 
+    // Revision A1: high at RING_LOW pages too
     function bit ring_low_level();
-      return ring.size() < ring_low;
+      return ring.size() <= ring_low;
     endfunction
 
     function bit subvector_known(int subvector);
--- a/tb/kvc_bench.sv
+++ b/tb/kvc_bench.sv
@@ -1005,6 +1005,7 @@
     task run_pages();
       codebook_image book = random_codebook();
       setup(book, 0);
+      run_ring_low();
       write_register(REG_PAGE_BASE, 40'hFF_FFFF_F007);
       write_register(REG_NOTIFY_ADDR, 40'h12_3456_789F);
       write_register(3, 40'h55_5555_5555);
@@ -1030,6 +1031,9 @@
       send_token(make_token(51, KEY_NEAR, VALUE_SCALED));
       request_status(1);
       write_register(REG_RING_LOW, 0);
+      drain();
+      idle(SETTLE_CYCLES + 8);
+      require(now.irq_ring_low === 1'b1 && model.ring.size() == 0, "irq_ring_low high at an empty ring with RING_LOW 0");
 
       // Overfill the ring
       for (int n = 0; n < 33; n++)
@@ -1037,7 +1041,12 @@
       request_status(0);
       write_register(REG_RING_LOW, 300);
       idle(SETTLE_CYCLES + 8);
+      require(now.irq_ring_low === 1'b1 && model.ring.size() == RING_PAGES,
+              "irq_ring_low high at a full ring with RING_LOW 300");
       write_register(REG_RING_LOW, 256);
+      idle(SETTLE_CYCLES + 8);
+      require(now.irq_ring_low === 1'b1 && model.ring.size() == RING_PAGES,
+              "irq_ring_low high at a full ring with RING_LOW 256");
       send_token(make_token(50, KEY_NEAR, VALUE_SCALED));
       write_register(REG_PAGE_BASE, 40'h00_0000_0020);
       send_token(make_token(51, KEY_NEAR, VALUE_SCALED));
@@ -1063,6 +1072,76 @@
                          admissions[n] - admissions[n - 1], PASS_CYCLES));
     endtask
 
+    // irq_ring_low at RING_LOW - 1, RING_LOW and RING_LOW + 1 pages, each reached by a push, by a pop and by
+    // a write of RING_LOW. The ring holds at most 256 pages, so RING_LOW 256 has no count above it, and for
+    // 511 the top two counts stand in for the three. RING_LOW 0 has no count below it, and no push reaches
+    // its own count (an empty ring). Starts from an empty ring and leaves the block just out of reset.
+    task run_ring_low();
+      int lows [5] = '{5, 0, 255, 256, 511};
+      foreach (lows[i]) begin
+        int low = lows[i];
+        int first = low > RING_PAGES ? RING_PAGES - 1 : (low > 0 ? low - 1 : 0);
+        int last = low < RING_PAGES ? low + 1 : RING_PAGES;
+        write_register(REG_RING_LOW, low);
+
+        // Pushes, up
+        ring_pages(first > 0 ? first - 1 : 0);
+        for (int pages = first > 0 ? first : 1; pages <= last; pages++) begin
+          refill(1);
+          expect_ring_low(pages, low, "a push");
+        end
+
+        // Pops, down
+        for (int pages = last < RING_PAGES ? last : last - 1; pages >= first; pages--) begin
+          ring_pages(pages + 1);
+          pop_page();
+          expect_ring_low(pages, low, "a pop");
+        end
+
+        // RING_LOW written while the count stands, after a value that gives the other level. At an empty
+        // ring every value gives a high level.
+        for (int pages = first; pages <= last; pages++) begin
+          int other = pages > low ? pages : (pages > 0 ? pages - 1 : 511);
+          ring_pages(pages);
+          write_register(REG_RING_LOW, other);
+          expect_ring_low(pages, other, "a write of RING_LOW");
+          write_register(REG_RING_LOW, low);
+          expect_ring_low(pages, low, "a write of RING_LOW");
+        end
+
+        pulse_reset(2);
+        wait_in_ready();
+      end
+    endtask
+
+    // The level once the ring and RING_LOW have settled, against the rule rather than the model
+    task expect_ring_low(int pages, int low, string how);
+      bit want = pages <= low;
+      drain();
+      idle(SETTLE_CYCLES + 8);
+      require(model.ring.size() == pages && model.ring_low == low,
+              $sformatf("%0d pages in the ring and RING_LOW %0d, by %s", pages, low, how));
+      if (now.irq_ring_low !== want)
+        fail($sformatf("irq_ring_low is %b, not %b, with %0d pages in the ring and RING_LOW %0d, reached by %s",
+                       now.irq_ring_low, want, pages, low, how));
+    endtask
+
+    // Refills or pops until the ring holds the given count
+    task ring_pages(int pages);
+      if (model.ring.size() < pages)
+        refill(pages - model.ring.size());
+      while (model.ring.size() > pages)
+        pop_page();
+    endtask
+
+    // A token-head of a layer-head without an open page takes the page at the head of the ring
+    task pop_page();
+      int layer = 0;
+      while (model.page_open[layer])
+        layer++;
+      send_token(make_token(layer, KEY_NEAR, VALUE_SCALED));
+    endtask
+
     // Table clears, status requests and the register readback
     task run_clear();
       codebook_image book = random_codebook();

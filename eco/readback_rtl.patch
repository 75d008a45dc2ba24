--- a/rtl/kvc_page_manager.sv
+++ b/rtl/kvc_page_manager.sv
@@ -455,6 +455,14 @@
     note_data[95:80] = note_malformed;
     note_data[111:96] = note_overflows;
     note_data[120:112] = note_ring;
+    // Register readback of release 1.2. The registers are read directly: from the status request until
+    // its STATUS beat has left, the page manager waits for the note to be taken and the parser holds the
+    // input until the packer is idle, so no later register write can take effect before the beat leaves.
+    if (note_status) begin
+      note_data[167:128] = {page_base, 5'd0};
+      note_data[207:168] = {notify_base, 5'd0};
+      note_data[216:208] = ring_low;
+    end
   end
 
   // Checks

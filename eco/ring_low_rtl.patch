--- a/rtl/kvc_page_manager.sv
+++ b/rtl/kvc_page_manager.sv
@@ -297,7 +297,8 @@
         ring_count <= ring_count - 9'd1;
       end
 
-      ring_low_level <= (ring_count < ring_low);
+      // Revision A1: high while the ring holds at most RING_LOW pages (in every other design, fewer)
+      ring_low_level <= (ring_count <= ring_low);
     end
   end
 

Revision field 0x01 of the metal-only trial: bit 1 moves to its low tie cell.

--- a/rtl/flm_stats.v
+++ b/rtl/flm_stats.v
@@ -255,7 +255,7 @@
   wire [7:0] revision;
 
   flm_revision #(
-    .VALUE(8'h03)
+    .VALUE(8'h01)
   ) u_revision (
     .revision(revision)
   );

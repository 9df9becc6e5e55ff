Revision field 0x06 of the metal-only trial: bit 1 moves to its high tie cell.

--- a/rtl/flm_stats.v
+++ b/rtl/flm_stats.v
@@ -255,7 +255,7 @@
   wire [7:0] revision;
 
   flm_revision #(
-    .VALUE(8'h04)
+    .VALUE(8'h06)
   ) u_revision (
     .revision(revision)
   );

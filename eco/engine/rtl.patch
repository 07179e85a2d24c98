diff --git a/rtl/top/xeng_dedisp.sv b/rtl/top/xeng_dedisp.sv
index fbfe89b..5922a98 100644
--- a/rtl/top/xeng_dedisp.sv
+++ b/rtl/top/xeng_dedisp.sv
@@ -100,8 +100,12 @@ module xeng_dedisp (
         end
     end
 
+    // A head is dropped at once when it is older than the current dump, or
+    // when it is of the current dump and its slice is done with that dump:
+    // the slice's snapshot was scattered, or the slice offered a newer dump.
+    // Such a head can never be offered, so it would stop the engine.
     assign engine_started = state != ENGINE_INIT && state != ENGINE_ALIGN;
-    assign head_drop  = engine_started ? (pwr_valid & head_older) : 4'b0000;
+    assign head_drop  = engine_started ? (pwr_valid & (head_older | (head_same & slice_done))) : 4'b0000;
     assign head_newer = pwr_valid & ~head_older & ~head_same;
     assign head_offer = pwr_valid & head_same & ~slice_done;
 
@@ -130,7 +134,8 @@ module xeng_dedisp (
     end
 
     // SNAPSHOT SELECTION
-    // Beats of an older dump are dropped from every slice at once, so that
+    // Beats of an older dump, and beats of the current dump from a slice
+    // that is done with it, are dropped from every slice at once, so that
     // no slice holds a stale snapshot and loses its next one. The slices
     // that offer the current dump are scattered one after another, in the
     // order their snapshots arrive, and a slice that offers a newer dump

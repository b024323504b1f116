diff -ruN a/rtl/part/filter_sequencer.sv b/rtl/part/filter_sequencer.sv
--- a/rtl/part/filter_sequencer.sv
+++ b/rtl/part/filter_sequencer.sv
@@ -271,9 +271,10 @@
           commit_state <= COMMIT_FLAG;
         end
 
-        // The slot's own write flag alone enables its two history writes.
+        // The slot's own write flag alone enables its two history writes. A failing
+        // entry leaves it clear, so it writes nothing and the pointer holds.
         COMMIT_FLAG: begin
-          commit_write_flag[commit_slot] <= commit_take[commit_slot];
+          commit_write_flag[commit_slot] <= commit_take[commit_slot] & sample_ok;
           commit_state <= COMMIT_WRITE_LOW;
         end
 

diff -ruN a/tb/audio_shuffle_tb.sv b/tb/audio_shuffle_tb.sv
--- a/tb/audio_shuffle_tb.sv
+++ b/tb/audio_shuffle_tb.sv
@@ -124,6 +124,7 @@
 
   // Case files
   string case_name;
+  string case_root;
   string case_path;
   logic [63:0] stimulus [STIM_DEPTH];
   logic [11:0] expected [STREAMS * EXPECT_DEPTH];
@@ -241,7 +242,9 @@
       fail("no +case=NAME given");
       return;
     end
-    case_path = {"tests/cases/", case_name, "/"};
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases";
+    case_path = {case_root, "/", case_name, "/"};
 
     for (int index = 0; index < STIM_DEPTH; index++)
       stimulus[index] = '1;

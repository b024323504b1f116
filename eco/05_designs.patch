diff -ruN a/designs/audio_part.json b/designs/audio_part.json
--- a/designs/audio_part.json
+++ b/designs/audio_part.json
@@ -52,6 +52,7 @@
     "plusargs": [
       "+case=bad_packets",
       "+case=coef_reload",
+      "+case=failed_hold",
       "+case=hd_1080p24_gap",
       "+case=house_phase",
       "+case=interp_edge",
diff -ruN a/designs/audio_shuffle.json b/designs/audio_shuffle.json
--- a/designs/audio_shuffle.json
+++ b/designs/audio_shuffle.json
@@ -52,6 +52,7 @@
     "plusargs": [
       "+case=bad_packets",
       "+case=coef_reload",
+      "+case=failed_hold",
       "+case=hd_1080p24_gap",
       "+case=house_phase",
       "+case=interp_edge",

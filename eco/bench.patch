diff --git a/tests/run_bench.sh b/tests/run_bench.sh
index 38b7fcb..14927a3 100755
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -19,6 +19,7 @@ RUNS=(
   "+test=reset_both +seed=9"
   "+test=config_wait +seed=10"
   "+test=box_room +seed=11"
+  "+test=width_rule +seed=12"
   "+test=packet_start +seed=13"
 )
 

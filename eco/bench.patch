diff --git a/design.json b/design.json
index 4ae15a2..391baca 100644
--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
       "+test=reset_both +seed=9",
       "+test=config_wait +seed=10",
       "+test=box_room +seed=11",
-      "+test=packet_start +seed=13"
+      "+test=packet_start +seed=13",
+      "+test=width_rule +seed=12"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/design_180.json b/design_180.json
index d05c2fa..da6cf4b 100644
--- a/design_180.json
+++ b/design_180.json
@@ -68,7 +68,8 @@
       "+test=reset_both +seed=9",
       "+test=config_wait +seed=10",
       "+test=box_room +seed=11",
-      "+test=packet_start +seed=13"
+      "+test=packet_start +seed=13",
+      "+test=width_rule +seed=12"
     ]
   },
   "spec": "doc/spec.rst",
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
 

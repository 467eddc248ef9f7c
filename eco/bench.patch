diff --git a/design.json b/design.json
index 70b47d9..c62f1d0 100644
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=reset_clk +seed=8",
       "+test=reset_both +seed=9",
       "+test=config_wait +seed=10",
-      "+test=box_room +seed=11"
+      "+test=box_room +seed=11",
+      "+test=width_rule +seed=12"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/design_180.json b/design_180.json
--- a/design_180.json
+++ b/design_180.json
@@ -67,7 +67,8 @@
       "+test=reset_clk +seed=8",
       "+test=reset_both +seed=9",
       "+test=config_wait +seed=10",
-      "+test=box_room +seed=11"
+      "+test=box_room +seed=11",
+      "+test=width_rule +seed=12"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tests/run_bench.sh b/tests/run_bench.sh
index 6da0c1f..9873bd9 100755
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -19,6 +19,7 @@ RUNS=(
   "+test=reset_both +seed=9"
   "+test=config_wait +seed=10"
   "+test=box_room +seed=11"
+  "+test=width_rule +seed=12"
 )
 
 # RANDOM START

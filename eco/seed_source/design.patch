--- a/design.json
+++ b/design.json
@@ -34,7 +34,7 @@
     "top": "fme_tb",
     "files": ["tb/fme_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["eco/seed_source/cases"],
     "seconds": 10,
     "plusargs": [
       "+test=workload",
@@ -45,7 +45,7 @@
       "+test=seeds",
       "+test=order",
       "+test=reset_core +seed=1",
-      "+test=reset_core +seed=2",
+      "+test=seed_source",
       "+test=reset_both +seed=4",
       "+test=reset_fabric +seed=5",
       "+test=fab_release +seed=6"

--- a/design.json	2026-12-26 06:41:44.147597135 +0000
+++ b/design.json	2026-12-26 06:43:29.645760018 +0000
@@ -39,13 +39,13 @@
     "plusargs": [
       "+test=workload",
       "+test=mixed +seed=1",
-      "+test=mixed +seed=2",
       "+test=config",
       "+test=framing +seed=3 +hold_win_tag=2b +block_res_tag=ea",
       "+test=seeds",
       "+test=order",
       "+test=reset_core +seed=1",
       "+test=seed_source",
+      "+test=layers",
       "+test=reset_both +seed=4",
       "+test=reset_fabric +seed=5",
       "+test=fab_release +seed=6"

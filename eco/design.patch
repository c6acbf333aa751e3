--- a/design.json	2026-12-21 23:31:02.780637842 +0000
+++ b/design.json	2026-12-21 23:32:14.167851707 +0000
@@ -67,7 +67,8 @@
       "+test=reset_core",
       "+test=reset_lock",
       "+test=reset_capture",
-      "+test=pll"
+      "+test=pll",
+      "+test=dropped"
     ]
   },
   "spec": "doc/plan.rst",

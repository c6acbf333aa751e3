--- a/design.json	2026-12-22 18:10:03.216115399 +0000
+++ b/design.json	2026-12-22 18:12:23.542260254 +0000
@@ -57,7 +57,7 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
+      "+test=workload_134",
       "+test=sizes",
       "+test=settings",
       "+test=restart",

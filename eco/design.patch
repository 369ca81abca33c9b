diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -117,7 +117,8 @@
       "+test=link",
       "+test=sample_gaps",
       "+test=history_reads",
-      "+test=loop_writes"
+      "+test=loop_writes",
+      "+test=loop_epochs"
     ],
     "timescale": "1ns/1ps"
   },

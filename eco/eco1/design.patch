--- a/design.json
+++ b/design.json
@@ -73,7 +73,7 @@
       "+test=stagger",
       "+test=xprop",
       "+test=saturate",
-      "+test=mbist"
+      "+test=mbist +mbist_case=all+address"
     ]
   },
   "spec": "doc/spec.rst",
--- a/designs/rsd_part.json
+++ b/designs/rsd_part.json
@@ -59,7 +59,8 @@
       "+test=overrun",
       "+test=stagger",
       "+test=xprop",
-      "+test=mbist"
+      "+test=mbist",
+      "+test=mbist +mbist_case=address"
     ]
   },
   "spec": "doc/spec.rst",

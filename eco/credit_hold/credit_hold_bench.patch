Release 1.4's bench: the reset runs with the credit hold's 15 cycles (+credit_hold=15),
which the bench's check of the credits from below after reset takes

--- a/design.json
+++ b/design.json
@@ -58,10 +58,10 @@
       "+test=sram_rewrite",
       "+test=stall",
       "+test=backpressure",
-      "+test=reset",
+      "+test=reset +credit_hold=15",
       "+test=codebook_order",
       "+test=xcheck",
-      "+test=reset_random",
+      "+test=reset_random +credit_hold=15",
       "+test=backlog"
     ]
   },

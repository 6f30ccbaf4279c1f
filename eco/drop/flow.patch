Final revision: the final revision's partition sizing in the own target check (TARGET_VARIANT)

--- a/Makefile
+++ b/Makefile
@@ -43,7 +43,7 @@
 
 # The revision whose sizing the own target check holds the partitions to
 # (scripts/report_targets.py); the final revision's patches set drop.
-TARGET_VARIANT := base
+TARGET_VARIANT := drop
 
 # The second ECO round writes eco.odb, or eco_views.odb where the flat hold
 # round follows it and writes eco.odb

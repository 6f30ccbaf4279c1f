Final revision: one clock step ahead of each register of the core reset synchronizer at the top, the
top's hold round against flat timing (FLAT_HOLD_ECO), and the final revision's partition sizing in the
own target check (TARGET_VARIANT)

--- a/flow/balance.tcl
+++ b/flow/balance.tcl
@@ -235,6 +235,22 @@
 }
 
 # ----------------------------------------------------------------------------
+# Reset synchronizer (final revision)
+# ----------------------------------------------------------------------------
+
+# Sign-off holds every register on a port path within 5% of the period of
+# the mean clock arrival of the top's registers. The synchronizer of
+# core_rst_n hangs on the APB tap's ungated branch, about 30 ps before the
+# gated registers that set the tap's mean. Built without this step, the final
+# revision's top had it 49 ps before the mean at every corner (47.05 ps
+# allowed), so each of its two registers takes one step ahead of its clock
+# pin.
+foreach name {u_reset.u_core_sync.meta$_DFF_PN0_ u_reset.u_core_sync.sync$_DFF_PN0_} {
+  add_step $name/CLK
+}
+puts "Reset synchronizer: one step ahead of each of its two registers"
+
+# ----------------------------------------------------------------------------
 # Scan enable into the partitions
 # ----------------------------------------------------------------------------
 

--- a/Makefile
+++ b/Makefile
@@ -40,11 +40,11 @@
 # The top's hold repair against flat timing (flow/flat_hold.tcl), a third
 # round on the routed database after the two on the views. The base's top
 # meets hold in flat timing without it; the final revision's patches set it.
-FLAT_HOLD_ECO := no
+FLAT_HOLD_ECO := yes
 
 # The revision whose sizing the own target check holds the partitions to
 # (scripts/report_targets.py); the final revision's patches set drop.
-TARGET_VARIANT := base
+TARGET_VARIANT := drop
 
 # The second ECO round writes eco.odb, or eco_views.odb where the flat hold
 # round follows it and writes eco.odb

Release 1.2: ID with metal revision 1, STATUS bit 8 in the registers run, clear against set in the collisions run

--- a/tb/rte_tb_pkg.sv
+++ b/tb/rte_tb_pkg.sv
@@ -27,7 +27,8 @@
 
   localparam int STATUS_ACTIVE_TABLE = 2;
 
-  localparam logic [15:0] DEVICE_CODE = 16'h5254;
+  localparam logic [15:0] DEVICE_CODE    = 16'h5254;
+  localparam logic [3:0]  METAL_REVISION = 4'h1;
 
   // ==========================================================================
   // Timing of the core
--- a/tb/rte_core_tb.sv
+++ b/tb/rte_core_tb.sv
@@ -12,7 +12,8 @@
 
   localparam int N = rte_pkg::NUM_SCATTERERS;
 
-  localparam logic [31:0] ID_VALUE = {DEVICE_CODE, rte_pkg::REVISION, 8'(N)};
+  // ID[11:8] is the base-layer revision of the tree, 2 where the final revision's patches apply
+  localparam logic [31:0] ID_VALUE = {DEVICE_CODE, METAL_REVISION, 4'(rte_pkg::REVISION), 8'(N)};
 
   // ==========================================================================
   // Clocks
@@ -1726,6 +1727,71 @@
   endtask
 
   // ==========================================================================
+  // Clamp bits against a clear in the same cycle
+  // ==========================================================================
+
+  // Every record of the scene is enabled with a delay above 1,984, so both clamp bits are set at
+  // the same edges, and a write of 0x101 clears both at one edge. A set wins over a clear in
+  // either bit, so the two bits read alike whichever edge the write meets. The trigger follows
+  // the write's setup edge by one more cycle in each trial, and the sweep is repeated at other
+  // phases of the APB clock, so that some trial meets the last record's edge.
+  localparam int CLAMP_FIRST_LAG = 4;
+  localparam int CLAMP_LAGS      = 20;
+  localparam int CLAMP_ROUNDS    = 4;
+
+  task automatic test_clamp_clear();
+    logic [31:0] status;
+    int          active_table;
+    int          trigger_edge;
+    int          set_count = 0;
+    int          clear_count = 0;
+    record_t     record;
+
+    // Every record clamped
+    read_status(status);
+    active_table = int'(status[STATUS_ACTIVE_TABLE]);
+    for (int k = 0; k < N; k++) begin
+      record        = static_record(0, k);
+      record.enable = 1'b1;
+      record.delay  = 11'(1985 + 8 * k);
+      write_record(1 - active_table, k, record);
+    end
+    apb_write(ADDR_SCENE_COUNT, 32'h0);
+    apb_write(ADDR_SWAP, 32'h1);
+    trigger_edge = core_edge + 20;
+    schedule_trigger(trigger_edge);
+    wait_edge(trigger_edge + SWITCH_CYCLES + 2);
+    apb_check(ADDR_STATUS, 32'h101, 32'h101);
+
+    // Clear swept across the record reads
+    for (int trial = 0; trial < CLAMP_LAGS * CLAMP_ROUNDS; trial++) begin
+      fork
+        apb_write(ADDR_STATUS, 32'h101);
+        begin
+          capture_setup_edge();
+          trigger_edge = setup_edge + CLAMP_FIRST_LAG + trial % CLAMP_LAGS;
+          schedule_trigger(trigger_edge);
+        end
+      join
+      wait_edge(trigger_edge + 40);
+      read_status(status);
+      if (status[0] !== status[8]) begin
+        report_error($sformatf("clamp clear at lag %0d: STATUS %08h, the clamp bits differ",
+                               trigger_edge - setup_edge, status));
+      end else if (status[0]) begin
+        set_count++;
+      end else begin
+        clear_count++;
+      end
+      wait_edge(trigger_edge + SWITCH_CYCLES + 2);
+    end
+    $display("[%0t] clamp clear sweep: %0d set, %0d cleared", $realtime, set_count, clear_count);
+    if (set_count == 0 || clear_count == 0) begin
+      report_error("clamp clear sweep did not reach both outcomes");
+    end
+  endtask
+
+  // ==========================================================================
   // Registers
   // ==========================================================================
 
@@ -1742,11 +1808,12 @@
     reset_both();
     run_case("registers");
 
+    // The case leaves both clamp bits set, so this reset must clear them
     reset_both();
 
     // Reset values
     apb_check(ADDR_ID, ID_VALUE);
-    apb_check(ADDR_STATUS, 32'h0, 32'hFF);
+    apb_check(ADDR_STATUS, 32'h0, 32'h1FF);
     apb_check(ADDR_CONTROL, 32'h0, 32'h1);
     apb_check(ADDR_SWAP, 32'h0, 32'h1);
     apb_check(ADDR_SCENE_COUNT, 32'h0, 32'hF);
@@ -1778,7 +1845,7 @@
     apb_write(ADDR_ID, 32'h0);
     apb_check(ADDR_ID, ID_VALUE);
     apb_write(ADDR_STATUS, 32'hFFFF_FFFE);
-    apb_check(ADDR_STATUS, 32'h0, 32'hF7);
+    apb_check(ADDR_STATUS, 32'h0, 32'h1F7);
 
     // Address bits 1:0 ignored
     apb_check(ADDR_ID + 16'h3, ID_VALUE);
@@ -1883,17 +1950,19 @@
     apb_check(table_address(0) + 16'h4, record[63:32]);
     apb_check(ADDR_SCENE_COUNT, 32'h0, 32'hF);
 
-    // Swap and sticky clamp bit
+    // Swap and sticky clamp bits. Record 0 is enabled and sets PLAYED_CLAMPED too.
     trigger_edge = first_trigger_edge();
     schedule_trigger(trigger_edge);
     wait_edge(trigger_edge + SWITCH_CYCLES + 20);
     apb_check(ADDR_SWAP, 32'h0, 32'h1);
-    apb_check(ADDR_STATUS, 32'h0F, 32'hFF);
+    apb_check(ADDR_STATUS, 32'h10F, 32'h1FF);
     apb_check(ADDR_DROPPED_TRIGGERS, 32'h0, 32'hFFFF);
     apb_write(ADDR_STATUS, 32'h0);
-    apb_check(ADDR_STATUS, 32'h0F, 32'hFF);
+    apb_check(ADDR_STATUS, 32'h10F, 32'h1FF);
     apb_write(ADDR_STATUS, 32'h1);
-    apb_check(ADDR_STATUS, 32'h0E, 32'hFF);
+    apb_check(ADDR_STATUS, 32'h10E, 32'h1FF);
+    apb_write(ADDR_STATUS, 32'h100);
+    apb_check(ADDR_STATUS, 32'h00E, 32'h1FF);
 
     // Shadow table 0
     apb_check(ADDR_SCENE_COUNT, 32'h0, 32'hF);
@@ -2019,6 +2088,7 @@
       "collisions": begin
         watchdog_limit = 500us;
         test_collisions();
+        test_clamp_clear();
       end
       "registers": begin
         watchdog_limit = 300us;

Release 1.2, metal-only change: STATUS.PLAYED_CLAMPED in the scene, metal revision 1 in ID[15:12] at the top

--- a/rtl/rte_scene.sv
+++ b/rtl/rte_scene.sv
@@ -98,6 +98,7 @@
   logic                      trigger_enable;
   logic                      swap_request;
   logic                      clamp_clear;
+  logic                      played_clear;
   logic                      dropped_clear;
   logic [3:0]                scene_last0;
   logic [3:0]                scene_last1;
@@ -109,6 +110,7 @@
   logic                      active_table;
   logic                      filled;
   logic                      delay_clamped;
+  logic                      played_clamped;
   logic [3:0]                scene;
   logic [15:0]               dropped_count;
   logic [10:0]               stage_delay;
@@ -132,6 +134,7 @@
     .trigger_enable   (trigger_enable),
     .swap_request     (swap_request),
     .clamp_clear      (clamp_clear),
+    .played_clear     (played_clear),
     .dropped_clear    (dropped_clear),
     .scene_last0      (scene_last0),
     .scene_last1      (scene_last1),
@@ -143,6 +146,7 @@
     .active_table     (active_table),
     .filled           (filled),
     .delay_clamped    (delay_clamped),
+    .played_clamped   (played_clamped),
     .scene            (scene),
     .dropped_count    (dropped_count),
     .tap_valid        (tap_valid),
@@ -192,17 +196,20 @@
     .write            (cfg_write_q),
     .address          (cfg_address),
     .wdata            (cfg_wdata_q[3:0]),
+    .wdata_played     (cfg_wdata_q[8]),
     .swap_pending     (swap_pending),
     .table_valid      (table_valid),
     .active_table     (active_table),
     .filled           (filled),
     .delay_clamped    (delay_clamped),
+    .played_clamped   (played_clamped),
     .scene            (scene),
     .dropped_count    (dropped_count),
     .table_data       (config_data),
     .trigger_enable   (trigger_enable),
     .swap_request     (swap_request),
     .clamp_clear      (clamp_clear),
+    .played_clear     (played_clear),
     .dropped_clear    (dropped_clear),
     .scene_last0      (scene_last0),
     .scene_last1      (scene_last1),
--- a/rtl/rte_scene_registers.sv
+++ b/rtl/rte_scene_registers.sv
@@ -11,17 +11,20 @@
   input  logic        write,
   input  logic [12:2] address,
   input  logic [3:0]  wdata,
+  input  logic        wdata_played,
   input  logic        swap_pending,
   input  logic        table_valid,
   input  logic        active_table,
   input  logic        filled,
   input  logic        delay_clamped,
+  input  logic        played_clamped,
   input  logic [3:0]  scene,
   input  logic [15:0] dropped_count,
   input  logic [63:0] table_data,
   output logic        trigger_enable,
   output logic        swap_request,
   output logic        clamp_clear,
+  output logic        played_clear,
   output logic        dropped_clear,
   output logic [3:0]  scene_last0,
   output logic [3:0]  scene_last1,
@@ -73,6 +76,7 @@
 
   assign swap_request     = write_accepted & hit_swap & wdata[0];
   assign clamp_clear      = write_accepted & hit_status & wdata[0];
+  assign played_clear     = write_accepted & hit_status & wdata_played;
   assign dropped_clear    = write_accepted & hit_dropped;
   assign table_read       = accepted & !write & hit_table;
   assign table_write_low  = write_accepted & hit_table & !address[2];
@@ -143,7 +147,7 @@
       register_data[3:0] = active_table ? scene_last0 : scene_last1;
     end
     if (hit_status) begin
-      register_data[7:0] = {scene, filled, active_table, table_valid, delay_clamped};
+      register_data[8:0] = {played_clamped, scene, filled, active_table, table_valid, delay_clamped};
     end
     if (hit_dropped) begin
       register_data[15:0] = dropped_count;
--- a/rtl/rte_scene_sequencer.sv
+++ b/rtl/rte_scene_sequencer.sv
@@ -14,6 +14,7 @@
   input  logic                      trigger_enable,
   input  logic                      swap_request,
   input  logic                      clamp_clear,
+  input  logic                      played_clear,
   input  logic                      dropped_clear,
   input  logic [3:0]                scene_last0,
   input  logic [3:0]                scene_last1,
@@ -25,6 +26,7 @@
   output logic                      active_table,
   output logic                      filled,
   output logic                      delay_clamped,
+  output logic                      played_clamped,
   output logic [3:0]                scene,
   output logic [15:0]               dropped_count,
   output logic                      tap_valid,
@@ -240,6 +242,18 @@
     end
   end
 
+  // Release 1.2: the same clamp, counted only for records that play. The
+  // tables are not reset, so a disabled record's delay is arbitrary.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      played_clamped <= 1'b0;
+    end else if (record_stage && over_range && record_data[63]) begin
+      played_clamped <= 1'b1;
+    end else if (played_clear) begin
+      played_clamped <= 1'b0;
+    end
+  end
+
   // Tap k takes the staged values at edge T + 6 + k
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/rte_top_apb_slave.sv
+++ b/rtl/rte_top_apb_slave.sv
@@ -26,7 +26,10 @@
   input  logic        core_in_reset
 );
 
-  localparam logic [31:0] IDENTIFICATION = {DEVICE_CODE, REVISION, 8'(NUM_SCATTERERS)};
+  // Bits 15:12 count the metal-only changes of the part (1 from release
+  // 1.2 on); bits 11:8 keep the base-layer revision
+  localparam logic [3:0]  METAL_REVISION = 4'h1;
+  localparam logic [31:0] IDENTIFICATION = {DEVICE_CODE, METAL_REVISION, REVISION[3:0], 8'(NUM_SCATTERERS)};
 
   logic        core_pending;
   logic        take;

Final revision: elevation term and two-angle pattern index in the channel steering engine, revision 02

--- a/rtl/rte_pkg.sv
+++ b/rtl/rte_pkg.sv
@@ -18,6 +18,6 @@
 
   // Identification
   localparam logic [15:0] DEVICE_CODE = 16'h5254;
-  localparam logic [7:0]  REVISION    = 8'h01;
+  localparam logic [7:0]  REVISION    = 8'h02;
 
 endpackage
--- a/rtl/rte_channel.sv
+++ b/rtl/rte_channel.sv
@@ -15,10 +15,7 @@
   input  logic [3:0]           rec_index,
   input  logic [9:0]           rec_amplitude,
   input  logic [11:0]          rec_az_sine,
-  // Elevation is read only by the final revision
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [11:0]          rec_el_sine,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic                 cfg_req,
   input  logic                 cfg_write,
   // Byte lanes of the address are ignored
@@ -75,6 +72,7 @@
   // ==========================================================================
 
   logic [1:0][11:0] position;
+  logic [1:0][11:0] height;
   logic [1:0][3:0]  out_shift;
   logic             engine_read;
   logic [7:0]       engine_address;
@@ -98,6 +96,7 @@
     .cfg_error       (cfg_error),
     .cfg_rdata       (cfg_rdata),
     .position        (position),
+    .height          (height),
     .out_shift       (out_shift),
     .engine_read     (engine_read),
     .engine_address  (engine_address),
@@ -134,7 +133,9 @@
     .rec_index       (rec_index),
     .rec_amplitude   (rec_amplitude),
     .rec_az_sine     (rec_az_sine),
+    .rec_el_sine     (rec_el_sine),
     .position        (position),
+    .height          (height),
     .pattern_word    (pattern_word),
     .pattern_read    (engine_read),
     .pattern_address (engine_address),
--- a/rtl/rte_channel_registers.sv
+++ b/rtl/rte_channel_registers.sv
@@ -15,6 +15,7 @@
   output logic             cfg_error,
   output logic [31:0]      cfg_rdata,
   output logic [1:0][11:0] position,
+  output logic [1:0][11:0] height,
   output logic [1:0][3:0]  out_shift,
   input  logic             engine_read,
   input  logic [7:0]       engine_address,
@@ -83,7 +84,6 @@
   // Registers
   // ==========================================================================
 
-  logic [1:0][11:0] height;
   logic [31:0]      staging;
   logic             shift_clk;
   logic             staging_clk;
@@ -110,7 +110,6 @@
       end
     end
 
-    // Vertical positions are kept for the final revision
     rte_clock_gate u_height_gate (
       .clk       (clk),
       .enable    ((register_write & select_height[a]) | ~rst_n),
--- a/rtl/rte_channel_steering.sv
+++ b/rtl/rte_channel_steering.sv
@@ -13,7 +13,9 @@
   input  logic [3:0]                              rec_index,
   input  logic [9:0]                              rec_amplitude,
   input  logic [11:0]                             rec_az_sine,
+  input  logic [11:0]                             rec_el_sine,
   input  logic [1:0][11:0]                        position,
+  input  logic [1:0][11:0]                        height,
   input  logic [33:0]                             pattern_word,
   output logic                                    pattern_read,
   output logic [7:0]                              pattern_address,
@@ -30,6 +32,7 @@
   logic [3:0]  record_index;
   logic [9:0]  record_amplitude;
   logic [11:0] record_sine;
+  logic [11:0] record_elevation;
   logic        pass_start;
   logic        pass_end;
   logic        pass_open;
@@ -46,11 +49,12 @@
     record_index     <= rec_index;
     record_amplitude <= rec_amplitude;
     record_sine      <= rec_az_sine;
+    record_elevation <= rec_el_sine;
   end
 
-  // One pattern entry a record, indexed by the azimuth sine
+  // One pattern entry a record, indexed by both sines
   assign pattern_read    = record_valid;
-  assign pattern_address = record_sine[11:4];
+  assign pattern_address = {record_sine[11:8], record_elevation[11:8]};
 
   // Pass window from the first scatterer to the last
   // Configuration access to the pattern table waits for the whole pass, so
@@ -79,7 +83,9 @@
   logic [3:0]       fetch_index;
   logic [9:0]       fetch_amplitude;
   logic [11:0]      fetch_sine;
+  logic [11:0]      fetch_elevation;
   logic [1:0][11:0] pass_position;
+  logic [1:0][11:0] pass_height;
 
   rte_clock_gate u_fetch_gate (
     .clk       (clk),
@@ -92,6 +98,7 @@
     fetch_index     <= record_index;
     fetch_amplitude <= record_amplitude;
     fetch_sine      <= record_sine;
+    fetch_elevation <= record_elevation;
   end
 
   // Antenna positions, taken once at the start of each pass
@@ -104,6 +111,7 @@
 
   always_ff @(posedge position_clk) begin
     pass_position <= position;
+    pass_height   <= height;
   end
 
   // ==========================================================================
@@ -146,10 +154,14 @@
   for (genvar a = 0; a < 2; a++) begin : g_antenna
 
     logic [11:0] position_x;
+    logic [11:0] position_y;
     logic [8:0]  tilt_low;
     logic [8:0]  tilt_high;
+    logic [8:0]  elevation_low;
+    logic [8:0]  elevation_high;
     logic [8:0]  gain;
     logic [7:0]  tilt;
+    logic [7:0]  elevation;
     logic [7:0]  pattern_phase;
     logic [14:0] gain_low;
     logic [13:0] gain_high;
@@ -159,17 +171,25 @@
     // The steering phase wraps at one turn and needs only product bits 14:7,
     // so each half keeps product bits 14:6 and nothing above.
     assign position_x = pass_position[a];
+    assign position_y = pass_height[a];
 
     always_ff @(posedge partial_clk) begin
       tilt_low  <= 9'((15'($signed(position_x)) * 15'({1'b0, fetch_sine[5:0]})) >> 6);
       tilt_high <= 9'(15'($signed(position_x)) * 15'($signed(fetch_sine[11:6])));
     end
 
+    // Height times elevation sine, split the same way and floored on its own
+    always_ff @(posedge partial_clk) begin
+      elevation_low  <= 9'((15'($signed(position_y)) * 15'({1'b0, fetch_elevation[5:0]})) >> 6);
+      elevation_high <= 9'(15'($signed(position_y)) * 15'($signed(fetch_elevation[11:6])));
+    end
+
     // Pattern gain and phase, then amplitude times gain in halves
     assign gain = pattern_word[17*a +: 9];
 
     always_ff @(posedge final_clk) begin
       tilt          <= 8'(9'(tilt_low + tilt_high) >> 1);
+      elevation     <= 8'(9'(elevation_low + elevation_high) >> 1);
       pattern_phase <= pattern_word[17*a + 9 +: 8];
       gain_low      <= 15'(partial_amplitude) * 15'(gain[4:0]);
       gain_high     <= 14'(partial_amplitude) * 14'(gain[8:5]);
@@ -177,7 +197,7 @@
 
     // Steering phase and effective amplitude, saturated at 1023
     assign scaled_amplitude    = 11'((19'(gain_low) + (19'(gain_high) << 5)) >> 8);
-    assign steering_result[a]  = tilt + pattern_phase;
+    assign steering_result[a]  = tilt + elevation + pattern_phase;
     assign amplitude_result[a] = scaled_amplitude[10] ? 10'd1023 : scaled_amplitude[9:0];
 
   end

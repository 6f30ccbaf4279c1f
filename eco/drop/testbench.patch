Final revision: testbench reference with elevation steering, cases read from the final revision's tree

--- a/tb/rte_tb_pkg.sv
+++ b/tb/rte_tb_pkg.sv
@@ -155,10 +155,13 @@
   // Steering and amplitude
   // ==========================================================================
 
+  // Each product is floored on its own before the sum
   function automatic logic [7:0] steering_phase(input logic [11:0] position, input logic [11:0] az_sine,
+                                                input logic [11:0] height, input logic [11:0] el_sine,
                                                 input logic [7:0] pattern_phase);
-    int product = int'(signed'(position)) * int'(signed'(az_sine));
-    return 8'((product >>> 7) + int'(pattern_phase));
+    int azimuth   = int'(signed'(position)) * int'(signed'(az_sine));
+    int elevation = int'(signed'(height)) * int'(signed'(el_sine));
+    return 8'((azimuth >>> 7) + (elevation >>> 7) + int'(pattern_phase));
   endfunction
 
   function automatic int effective_amplitude(input record_t record, input logic [8:0] gain);
@@ -219,6 +222,7 @@
     record_t     tables    [2][16][MAX_SCATTERERS];
     pattern_t    patterns  [4][256];
     logic [11:0] positions [8];
+    logic [11:0] heights   [8];
     logic [3:0]  shifts    [8];
 
     function new(input int count);
@@ -231,6 +235,7 @@
       end
       foreach (positions[g]) begin
         positions[g] = '0;
+        heights[g]   = '0;
         shifts[g]    = '0;
       end
     endfunction
@@ -251,11 +256,12 @@
 
       for (int k = 0; k < scatterers; k++) begin
         record        = tables[table_index][scene][k];
-        entry         = patterns[partition][record.az_sine[11:4]];
+        entry         = patterns[partition][{record.az_sine[11:8], record.el_sine[11:8]}];
         gain          = local_antenna ? entry.gain1 : entry.gain0;
         pattern_phase = local_antenna ? entry.phase1 : entry.phase0;
         amplitude     = effective_amplitude(record, gain);
-        phase         = input_phase + steering_phase(position, record.az_sine, pattern_phase);
+        phase         = input_phase + steering_phase(position, record.az_sine, heights[antenna], record.el_sine,
+                                                     pattern_phase);
         sum_i        += cosine10(phase) * amplitude;
         sum_q        += sine10(phase) * amplitude;
       end
--- a/tb/rte_core_tb.sv
+++ b/tb/rte_core_tb.sv
@@ -636,7 +636,8 @@
 
   // One case, start to end
   task automatic run_case(input string name);
-    string folder = {"tests/cases/", name, "/"};
+    // Cases of the final revision are regenerated into its own tree
+    string folder = {"build/drop/tests/cases/", name, "/"};
     int    latency_max = 0;
     int    latency_min = 1 << 30;
     int    fewest_beats = 1 << 30;
@@ -782,7 +783,7 @@
     int delays [12] = '{0, 1, 2, 1800, 1984, 700, 300, 1500, 64, 1000, 5, 1200};
     record_t record;
     record.enable    = (k != N - 2);
-    record.el_sine   = 12'(100 * k + 7 * scene);
+    record.el_sine   = {PATTERN_INDEX[(k + scene) % PATTERN_ENTRIES][3:0], 8'(100 * k + 7 * scene)};
     record.az_sine   = {PATTERN_INDEX[(k + scene) % PATTERN_ENTRIES], 4'(3 * k + 5 * scene)};
     record.amplitude = 10'(40 + 23 * k + 61 * scene);
     record.increment = '0;
@@ -813,6 +814,7 @@
       apb_write(channel_address(g / 2, (g % 2) ? OFFSET_ANT_X1 : OFFSET_ANT_X0), {20'b0, POSITION[g]});
       apb_write(channel_address(g / 2, (g % 2) ? OFFSET_ANT_Y1 : OFFSET_ANT_Y0), 32'(12'h0F0 + 12'(g)));
       reference.positions[g] = POSITION[g];
+      reference.heights[g]   = 12'h0F0 + 12'(g);
       reference.shifts[g]    = SHIFT[g];
     end
     for (int p = 0; p < 4; p++) begin
@@ -837,7 +839,7 @@
 
   // Window check
   task automatic check_window(input int first_edge, input int last_edge, input logic [27:0] expected [8],
-                              input string label);
+                              input string label, input int skip_antenna = -1);
     int failures = 0;
 
     if (core_edge + 1 > first_edge) begin
@@ -850,7 +852,7 @@
       wait_edge(e - 1);
       @(negedge core_clk);
       for (int g = 0; g < 8; g++) begin
-        if (rx_tdata[g] !== expected[g] && failures < 4) begin
+        if (g != skip_antenna && rx_tdata[g] !== expected[g] && failures < 4) begin
           failures++;
           report_error($sformatf("%s edge %0d rx%0d: got %s, expected %s", label, e, g,
                                  word_text(rx_tdata[g]), word_text(expected[g])));
@@ -860,12 +862,12 @@
   endtask
 
   task automatic check_static(input int first_edge, input int last_edge, input int table_index, input int scene,
-                              input logic [23:0] iq, input string label);
+                              input logic [23:0] iq, input string label, input int skip_antenna = -1);
     logic [27:0] expected [8];
     for (int g = 0; g < 8; g++) begin
       expected[g] = reference.word(g, table_index, scene, iq, reference.positions[g]);
     end
-    check_window(first_edge, last_edge, expected, label);
+    check_window(first_edge, last_edge, expected, label, skip_antenna);
   endtask
 
   task automatic check_zero(input int first_edge, input int last_edge, input string label);
@@ -1126,8 +1128,10 @@
     fork
       begin
         check_static(core_edge + 2, reset_trigger + COMMIT_OUTPUT - 1, 1, 0, IQ_BEFORE, "APB reset, scene 0");
+        // The abandoned write below may or may not reach the core, and either height steers rx4, so
+        // rx4 is checked only after the height has been read back.
         check_static(reset_trigger + COMMIT_OUTPUT, reset_trigger + COMMIT_OUTPUT + 200, 1, 1, IQ_BEFORE,
-                     "APB reset, scene 1");
+                     "APB reset, scene 1", 4);
       end
       begin
         // Abandoned write
@@ -1176,6 +1180,7 @@
         if (error || (data[11:0] !== vertical && data[11:0] !== pending_value)) begin
           report_error($sformatf("ANT_Y0 of partition 2 after the abandoned write: %03h", data[11:0]));
         end
+        reference.heights[4] = data[11:0];
       end else begin
         apb_check(channel_address(g / 2, (g % 2) ? OFFSET_ANT_Y1 : OFFSET_ANT_Y0), 32'(vertical), 32'hFFF);
       end

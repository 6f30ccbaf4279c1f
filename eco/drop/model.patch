Final revision: steering phase and pattern entry from both angles in the model and its cases, revision 02

--- a/model/rte_model.py
+++ b/model/rte_model.py
@@ -35,7 +35,7 @@
 OUTPUT_MAX        = 8191
 OUTPUT_MIN        = -8192
 DEVICE_CODE       = 0x5254
-REVISION          = 0x01
+REVISION          = 0x02
 DROPPED_MAX       = 0xFFFF
 
 CORDIC_ANGLES = (512, 302, 160, 81, 41, 20, 10, 5, 3)
@@ -139,9 +139,14 @@
     return (gain0 & 0x1FF) | ((phase0 & 0xFF) << 9) | ((gain1 & 0x1FF) << 17) | ((phase1 & 0xFF) << 26)
 
 
-def steering_phase(position, az_sine, pattern_phase):
-    product = to_signed(position, 12) * to_signed(az_sine, 12)
-    return ((product >> 7) + pattern_phase) % 256
+def steering_phase(position_x, az_sine, position_y, el_sine, pattern_phase):
+    azimuth = to_signed(position_x, 12) * to_signed(az_sine, 12)
+    elevation = to_signed(position_y, 12) * to_signed(el_sine, 12)
+    return ((azimuth >> 7) + (elevation >> 7) + pattern_phase) % 256
+
+
+def pattern_entry(az_sine, el_sine):
+    return (((az_sine >> 8) & 0xF) << 4) | ((el_sine >> 8) & 0xF)
 
 
 def effective_amplitude(amplitude, gain):
@@ -457,14 +462,15 @@
             delays.append(delay)
             increments.append(record.doppler)
             bus_amplitude = record.amplitude if record.enable else 0
-            entry = (record.az_sine >> 4) & 0xFF
+            entry = pattern_entry(record.az_sine, record.el_sine)
             for output in range(OUTPUT_COUNT):
                 channel, antenna = divmod(output, 2)
                 word = self.pattern[channel][entry]
                 if word is None:
                     raise ModelError(f"edge {self.edge()}: pattern entry {entry} of channel {channel} never written")
                 gain, pattern_phase = pattern_fields(word, antenna)
-                steer[k, output] = steering_phase(self.ant_x[output], record.az_sine, pattern_phase)
+                steer[k, output] = steering_phase(self.ant_x[output], record.az_sine,
+                                                  self.ant_y[output], record.el_sine, pattern_phase)
                 amp[k, output] = effective_amplitude(bus_amplitude, gain)
         self.pending_commit = (cycle + SWITCH_CYCLES, delays, increments, steer, amp)
 
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -49,9 +49,14 @@
 
 def check_steering_and_output():
     # 600 * 117 = 70200, >>> 7 = 548, + 16 = 564, mod 256 = 52
-    check("steering positive", model.steering_phase(600, 117, 16), 52)
+    check("steering positive", model.steering_phase(600, 117, 0, 0, 16), 52)
     # -1500 * 117 = -175500, >>> 7 = -1372, mod 256 = 164
-    check("steering negative", model.steering_phase(-1500, 117, 0), 164)
+    check("steering negative", model.steering_phase(-1500, 117, 0, 0, 0), 164)
+    # 600 * 117 >>> 7 = 548, -1500 * 117 >>> 7 = -1372, 548 - 1372 + 16 = -808, mod 256 = 216
+    check("steering both angles", model.steering_phase(600, 117, -1500, 117, 16), 216)
+    # 1 * -1 >>> 7 = -1 twice: each product is floored on its own, so 254 and not 255
+    check("steering floors each product", model.steering_phase(1, -1, 1, -1, 0), 254)
+    check("pattern entry", model.pattern_entry(model.to_signed(0xA5F, 12), 0x3C0), 0xA3)
     check("amplitude 1023 gain 511", model.effective_amplitude(1023, 511), 1023)
     check("amplitude 600 gain 511", model.effective_amplitude(600, 511), 1023)
     check("amplitude 1023 gain 256", model.effective_amplitude(1023, 256), 1023)
@@ -79,7 +84,7 @@
 # Closed-form check of one scene sequence
 # ----------------------------------------------------------------------------
 
-def closed_form_outputs(num, stimulus, commits, scenes, positions, shifts, pattern):
+def closed_form_outputs(num, stimulus, commits, scenes, positions, heights, shifts, pattern):
     # Held phase of every input beat
     held = []
     phase = None
@@ -112,7 +117,8 @@
                 sample = held[beat - 25 - min(record.delay, model.DELAY_MAX)]
                 gain, pattern_phase = model.pattern_fields(pattern[channel], antenna)
                 amplitude = model.effective_amplitude(record.amplitude if record.enable else 0, gain)
-                steer = model.steering_phase(positions[output], record.az_sine, pattern_phase)
+                steer = model.steering_phase(positions[output], record.az_sine, heights[output], record.el_sine,
+                                             pattern_phase)
                 total = (sample + ((accumulator % (1 << 24)) >> 16) + steer) % 256
                 sum_i += model.cos10(total) * amplitude
                 sum_q += model.sin10(total) * amplitude
@@ -130,13 +136,14 @@
     pattern_fields = gen_cases.unity_pattern(phases=(3, 50, 90, 130, 170, 210, 250, 20),
                                              gains=(256, 511, 200, 300, 256, 100, 400, 256))
     positions = [0, 100, -100, 2047, -2048, 7, 600, -37]
+    heights = [-37, 0, 2047, -2048, 5, -100, 100, 1]
     shifts = [8, 9, 10, 8, 9, 10, 8, 9]
     scenes = [gen_cases.random_records(rng, num, [entry], doppler=60000) for _ in range(2)]
     scenes[0][0].delay = 0
     scenes[1][1].delay = 2047
     scenes[1][2].enable = False
 
-    accesses = gen_cases.enable_triggers() + gen_cases.antenna_writes(positions)
+    accesses = gen_cases.enable_triggers() + gen_cases.antenna_writes(positions) + gen_cases.height_writes(heights)
     accesses += gen_cases.shift_writes(shifts) + gen_cases.pattern_writes({entry: pattern_fields})
     for scene, records in enumerate(scenes):
         accesses += gen_cases.scene_writes(scene, records)
@@ -151,7 +158,7 @@
     commits = [trigger + 256 for trigger in triggers]
     played = [scenes[0], scenes[1], scenes[0]]
     pattern = [model.pattern_word(*fields) for fields in pattern_fields]
-    expected = closed_form_outputs(num, case.stimulus, commits, played, positions, shifts, pattern)
+    expected = closed_form_outputs(num, case.stimulus, commits, played, positions, heights, shifts, pattern)
     mismatches = [cycle for cycle in range(case.cycles) if expected[cycle] != case.result.outputs[cycle]]
     check("closed-form mismatches", mismatches[:5], [])
     return case.cycles
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -87,6 +87,15 @@
     return accesses
 
 
+def height_writes(heights):
+    accesses = []
+    for output, height in enumerate(heights):
+        channel, antenna = divmod(output, 2)
+        offset = model.OFFSET_ANT_Y1 if antenna else model.OFFSET_ANT_Y0
+        accesses.append(write(channel_address(channel, offset), height & 0xFFF))
+    return accesses
+
+
 def shift_writes(shifts):
     return [write(channel_address(channel, model.OFFSET_OUT_SHIFT),
                   shifts[2 * channel] | (shifts[2 * channel + 1] << 4))
@@ -110,10 +119,15 @@
             for channel in range(model.CHANNEL_COUNT)]
 
 
+# The pattern entry is {az_sine[11:8], el_sine[11:8]}
 def azimuth(entry, low=0):
     return model.to_signed((entry << 4) | low, 12)
 
 
+def elevation(entry, low=0):
+    return model.to_signed(((entry & 0xF) << 8) | low, 12)
+
+
 def enable_triggers():
     return [write(model.ADDR_CONTROL, 1)]
 
@@ -307,14 +321,15 @@
             delay=int(delays[k]) if delays is not None else int(rng.integers(1, model.DELAY_MAX)),
             doppler=sign * int(rng.integers(40, doppler)),
             amplitude=int(rng.integers(*amplitude)),
-            az_sine=azimuth(entries[k % len(entries)], int(rng.integers(0, 16)))))
+            az_sine=azimuth(entries[k % len(entries)], int(rng.integers(0, 16))),
+            el_sine=elevation(entries[k % len(entries)], int(rng.integers(0, 256)))))
     return records
 
 
 def standard_setup(case, positions, shifts, pattern, tables):
     accesses = enable_triggers()
     if positions is not None:
-        accesses += antenna_writes(positions)
+        accesses += antenna_writes(positions) + height_writes(HEIGHTS)
     accesses += shift_writes(shifts) + pattern_writes(pattern)
     for scene, records in enumerate(tables):
         accesses += scene_writes(scene, records)
@@ -323,6 +338,7 @@
 
 
 POSITIONS = [0, 8, 24, 40, -72, 600, -1500, 2047]
+HEIGHTS   = [0, -8, 16, 1000, -2048, 2047, 56, -600]
 
 
 # ----------------------------------------------------------------------------
@@ -355,7 +371,7 @@
     scene_c = random_records(rng, num, entries, amplitude=(300, 900), doppler=90000)
     probe_scene = [Record(delay=0, doppler=0, amplitude=900, az_sine=azimuth(0x00))]
     probe_scene += [Record(delay=int(rng.integers(0, model.DELAY_MAX)), doppler=1000, amplitude=500,
-                           az_sine=azimuth(0x07), enable=False) for _ in range(num - 1)]
+                           az_sine=azimuth(0x07), el_sine=elevation(0x07), enable=False) for _ in range(num - 1)]
     load = scene_writes(0, scene_c) + scene_writes(1, probe_scene) + set_scene_count(2)
     end = case.batch(first + 300, load)
 
@@ -659,7 +675,7 @@
     end = case.batch(end + 750, [dropped_read(), read(model.ADDR_STATUS, 0xFF), read(model.ADDR_SWAP, 0x1)])
 
     shifts = [9, 8, 9, 8, 9, 8, 9, 8]
-    end = case.batch(end, antenna_writes(POSITIONS) + shift_writes(shifts))
+    end = case.batch(end, antenna_writes(POSITIONS) + height_writes(HEIGHTS) + shift_writes(shifts))
 
     first = max(end + 50, FIRST_TRIGGER_MIN)
     for step in range(3):

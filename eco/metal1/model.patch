Release 1.2: STATUS.PLAYED_CLAMPED and ID metal revision 1 in the model, clamps in both tables in the registers case

--- a/model/rte_model.py
+++ b/model/rte_model.py
@@ -39,4 +39,7 @@
 DROPPED_MAX       = 0xFFFF
 
+# ID[15:12] counts the metal-only changes, 1 from release 1.2 on
+METAL_REVISION    = 0x1
+
 CORDIC_ANGLES = (512, 302, 160, 81, 41, 20, 10, 5, 3)
 
@@ -219,6 +222,7 @@
         self.active_table = 0
         self.table_valid = False
         self.delay_clamped = False
+        self.played_clamped = False
         self.dropped = 0
         self.scene = 0
         self.tables = [[None] * TABLE_DEPTH for _ in range(2)]
@@ -288,7 +292,8 @@
                  | (int(self.table_valid) << 1)
                  | (self.active_table << 2)
                  | (int(bool(filled)) << 3)
-                 | ((self.scene & 15) << 4))
+                 | ((self.scene & 15) << 4)
+                 | (int(self.played_clamped) << 8))
         known = 0xFFFFFFFF if filled is not None else 0xFFFFFFF7
         return value, known
 
@@ -330,6 +335,8 @@
         elif address == ADDR_STATUS:
             if data & 1:
                 self.delay_clamped = False
+            if data & 0x100:
+                self.played_clamped = False
         elif address == ADDR_DROPPED_TRIGGERS:
             self.dropped = 0
         else:
@@ -366,7 +373,8 @@
         """Returns (PSLVERR, PRDATA, mask of the PRDATA bits that are known)."""
         address &= 0xFFFC
         if address == ADDR_ID:
-            return False, (DEVICE_CODE << 16) | (REVISION << 8) | self.num, 0xFFFFFFFF
+            identification = (DEVICE_CODE << 16) | (METAL_REVISION << 12) | (REVISION << 8) | self.num
+            return False, identification, 0xFFFFFFFF
         if address < 0x0100:
             if address == ADDR_CONTROL:
                 return False, self.trig_enable, 0x1
@@ -376,7 +384,7 @@
                 return False, self.scene_count[self.shadow_table()], 0xF
             if address == ADDR_STATUS:
                 value, known = self.status_word()
-                return False, value, known & 0xFF
+                return False, value, known & 0x1FF
             if address == ADDR_DROPPED_TRIGGERS:
                 return False, self.dropped, 0xFFFF
             return True, 0, 0
@@ -457,6 +465,8 @@
             if delay > DELAY_MAX:
                 delay = DELAY_MAX
                 self.delay_clamped = True
+                if record.enable:
+                    self.played_clamped = True
             delays.append(delay)
             increments.append(record.doppler)
             bus_amplitude = record.amplitude if record.enable else 0
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -127,7 +127,7 @@
 
 
 def status_read():
-    return read(model.ADDR_STATUS, 0xFF)
+    return read(model.ADDR_STATUS, 0x1FF)
 
 
 def dropped_read():
@@ -316,6 +316,18 @@
     return records
 
 
+# Records in range but for those given as {k: (delay, enable)}, where k = -1
+# is the last record. The amplitudes stay small because the registers case
+# plays them with OUT_SHIFT at 0.
+def clamp_scene(num, given):
+    records = []
+    for k in range(num):
+        delay, enable = given.get(k, given.get(k - num, (150 * k + 11, True)))
+        records.append(Record(delay=delay, doppler=97 * (k + 1), amplitude=1 + k % 2,
+                              az_sine=azimuth(0x00, k), enable=enable))
+    return records
+
+
 def standard_setup(case, positions, shifts, pattern, tables):
     accesses = enable_triggers()
     if positions is not None:
@@ -578,7 +590,7 @@
 
     # Reset values
     accesses = [read(model.ADDR_ID, 0xFFFFFFFF), read(model.ADDR_CONTROL, 0x1), read(model.ADDR_SWAP, 0x1),
-                read(model.ADDR_SCENE_COUNT, 0xF), read(model.ADDR_STATUS, 0xF7),
+                read(model.ADDR_SCENE_COUNT, 0xF), read(model.ADDR_STATUS, 0x1F7),
                 read(model.ADDR_DROPPED_TRIGGERS, 0xFFFF)]
     for channel in (0, 3):
         accesses += [read(channel_address(channel, offset), 0xFFF)
@@ -628,7 +640,7 @@
     # Trigger with no valid table and nothing pending is dropped
     dropped_at = max(end + 50, FIRST_TRIGGER_MIN)
     case.trigger(dropped_at)
-    end = case.batch(dropped_at + 300, [dropped_read(), read(model.ADDR_STATUS, 0xFF)])
+    end = case.batch(dropped_at + 300, [dropped_read(), status_read()])
 
     # Refused writes while a swap is pending, and a trigger ignored while disabled
     accesses = request_swap() + [read(model.ADDR_SWAP, 0x1)]
@@ -637,16 +649,56 @@
                  write(model.ADDR_CONTROL, 0)]
     end = case.batch(end + 50, accesses)
     case.trigger(end + 50)
-    end = case.batch(end + 100, [read(model.ADDR_SWAP, 0x1), read(model.ADDR_STATUS, 0xFF),
+    end = case.batch(end + 100, [read(model.ADDR_SWAP, 0x1), status_read(),
                                  write(model.ADDR_CONTROL, 1)])
 
     # Accepted swap, then the counter clear and the new shadow table
     accepted = end + 50
     case.trigger(accepted)
-    end = case.batch(accepted + 300, [read(model.ADDR_SWAP, 0x1), read(model.ADDR_STATUS, 0xFF),
+    end = case.batch(accepted + 300, [read(model.ADDR_SWAP, 0x1), status_read(),
                                       dropped_read(), write(model.ADDR_DROPPED_TRIGGERS, 0x1234), dropped_read(),
                                       read(model.ADDR_SCENE_COUNT, 0xF)])
     case.window(accepted + COMMIT_TO_OUTPUT, accepted + COMMIT_TO_OUTPUT + 100)
+
+    # Clamps in table 0. The second scene ends on an enabled record above
+    # DELAY_MAX, which stays in the read register after the records are staged.
+    disabled_over = clamp_scene(num, {0: (model.DELAY_MAX, True), 1: (2047, False),
+                                      2: (model.DELAY_MAX, False), 3: (model.DELAY_MAX + 1, False)})
+    enabled_last = clamp_scene(num, {0: (model.DELAY_MAX, False), 1: (model.DELAY_MAX, True),
+                                     -1: (model.DELAY_MAX + 1, True)})
+    load = scene_writes(0, disabled_over) + scene_writes(1, enabled_last) + set_scene_count(2) + request_swap()
+    end = case.batch(end + 50, load)
+    trigger = end + 50
+    case.trigger(trigger)
+    end = case.batch(trigger + 300, [status_read(), write(model.ADDR_STATUS, 0x100), status_read()])
+    trigger = end + 50
+    case.trigger(trigger)
+    end = case.batch(trigger + 300, [status_read(), write(model.ADDR_STATUS, 0x1), status_read()])
+
+    # Table 1 is loaded while PLAYED_CLAMPED is set, and many of its words
+    # have bit 8 high. The last write leaves a clear of bit 8 on the bus while
+    # the next scene plays.
+    enabled_first = clamp_scene(num, {0: (2047, True), 1: (model.DELAY_MAX + 1, False),
+                                      2: (model.DELAY_MAX, True), 3: (model.DELAY_MAX, False)})
+    disabled_last = clamp_scene(num, {0: (model.DELAY_MAX, True), 1: (model.DELAY_MAX, False),
+                                      -1: (2047, False)})
+    load = scene_writes(0, enabled_first) + scene_writes(1, disabled_last) + set_scene_count(2) + request_swap()
+    load += [status_read(), write(model.ADDR_STATUS, 0x100), status_read(), write(model.ADDR_STATUS, 0x100)]
+    end = case.batch(end + 50, load)
+
+    # Clamps in table 1
+    trigger = end + 50
+    case.trigger(trigger)
+    end = case.batch(trigger + 300, [status_read(), write(model.ADDR_STATUS, 0x100), status_read(),
+                                     write(model.ADDR_STATUS, 0x1), status_read()])
+    trigger = end + 50
+    case.trigger(trigger)
+    end = case.batch(trigger + 300, [status_read()])
+
+    # The case ends with both bits set, for the bench's check of the reset
+    trigger = end + 50
+    case.trigger(trigger)
+    end = case.batch(trigger + 300, [status_read()])
     case.close(end + 100)
     return case
 

diff -ruN a/model/rsp_model.py b/model/rsp_model.py
--- a/model/rsp_model.py	2026-12-23 19:15:08.852913752 +0000
+++ b/model/rsp_model.py	2026-12-23 19:23:15.169092895 +0000
@@ -73,6 +73,15 @@
     return code
 
 
+# THRESHOLD: factor in bits 7:0, FLOOR in bits 15:8 (release 1.1)
+def threshold_word(factor, floor=0):
+    return (floor << 8) | factor
+
+
+def threshold_fields(word):
+    return word & 0xFF, (word >> 8) & 0xFF
+
+
 def descriptor_word(bank, responder, symbols, offset):
     return (OPCODE_SLOT << 30) | (bank << 28) | (responder << 23) | (symbols << 12) | (offset << 3)
 
@@ -134,10 +143,10 @@
     arrival: int
 
 
-def search(window, threshold_register):
+def search(window, threshold_register, floor_register=0):
     magnitudes = [magnitude(real, imag) for real, imag in window]
     noise = sum(magnitudes) >> 6
-    threshold = min(MAGNITUDE_MAX, (noise * threshold_register) >> 3)
+    threshold = max(16 * floor_register, min(MAGNITUDE_MAX, (noise * threshold_register) >> 3))
 
     # Take the lowest tap of the largest magnitude
     peak = magnitudes.index(max(magnitudes))
@@ -237,10 +246,10 @@
         return result_word(responder, self.timestamp(start_tag), self.power, self.status, self.quality)
 
 
-def process_slot(groups, code, symbols, offset, estimate, threshold_register, scale):
+def process_slot(groups, code, symbols, offset, estimate, threshold_register, scale, floor_register=0):
     folded = fold(groups, symbols)
     window = correlate(folded, code, offset)
-    found = search(window, threshold_register)
+    found = search(window, threshold_register, floor_register)
 
     position = (128 * offset + found.arrival) % POSITION_MODULUS
     symbol = resolve(position, estimate)
@@ -266,6 +275,6 @@
     )
 
 
-def process_words(sample_words, code, symbols, offset, estimate, threshold_register, scale):
+def process_words(sample_words, code, symbols, offset, estimate, threshold_register, scale, floor_register=0):
     groups = [unpack_group(word) for word in sample_words]
-    return process_slot(groups, code, symbols, offset, estimate, threshold_register, scale)
+    return process_slot(groups, code, symbols, offset, estimate, threshold_register, scale, floor_register)
diff -ruN a/model/test_rsp_model.py b/model/test_rsp_model.py
--- a/model/test_rsp_model.py	2026-12-23 19:15:08.852956773 +0000
+++ b/model/test_rsp_model.py	2026-12-23 19:26:24.882195041 +0000
@@ -144,6 +144,91 @@
         report("done")
 
 
+class Floor(unittest.TestCase):
+
+    # A quiet window whose spike at tap 24 leads the path at thr = 36
+    def test_floor_moves_edge(self):
+        print("\nFLOOR moves the leading edge", flush=True)
+        magnitudes = [3] * 64
+        magnitudes[24:28] = [50, 45, 120, 400]
+        for floor, threshold, edge, arrival in ((0, 36, 23, 3033), (2, 36, 23, 3033), (3, 48, 25, 3205),
+                                                (4, 64, 25, 3232), (25, 400, 26, 3456)):
+            found = model.search(window_of(magnitudes), 24, floor)
+            self.assertEqual(found.noise, 12)
+            self.assertEqual(found.threshold, threshold)
+            self.assertEqual((found.status, found.peak, found.edge, found.arrival),
+                             (model.STATUS_FOUND, 27, edge, arrival))
+            report(f"FLOOR {floor:2d}: thr {found.threshold}, edge {found.edge}, a {found.arrival}")
+
+    def test_floor_above_peak(self):
+        print("\nFLOOR above the peak", flush=True)
+        magnitudes = [3] * 64
+        magnitudes[24:28] = [50, 45, 120, 400]
+        found = model.search(window_of(magnitudes), 24, 26)
+        self.assertEqual(found.threshold, 416)
+        self.assertEqual((found.status, found.peak, found.edge, found.arrival),
+                         (model.STATUS_BELOW_THRESHOLD, 27, None, 3456))
+        report(f"FLOOR 26: thr {found.threshold}, status 2, a {found.arrival}")
+
+    def test_floor_full_scale(self):
+        print("\nFLOOR 255", flush=True)
+        magnitudes = [100] * 64
+        magnitudes[30:33] = [3000, 4500, 6000]
+        found = model.search(window_of(magnitudes), 24, 255)
+        self.assertEqual((found.noise, found.threshold), (306, 4080))
+        self.assertEqual((found.status, found.edge, found.arrival), (model.STATUS_FOUND, 30, 3932))
+        self.assertEqual(model.search(window_of(magnitudes), 24, 254).arrival, 3930)
+
+        # The clamp still wins over the floor
+        found = model.search([(4194303, 0)] * 64, 255, 255)
+        self.assertEqual(found.threshold, model.MAGNITUDE_MAX)
+        report(f"thr 4080, edge {found.edge}, a 3932; clamp {model.MAGNITUDE_MAX}")
+
+    def test_floor_zero_is_release_1_0(self):
+        print("\nFLOOR 0 against the old threshold", flush=True)
+        windows = [
+            window_of([100] * 40 + [110] + [100] * 23),
+            window_of([200, 210, 400] + [0] * 61),
+            window_of([4] * 21 + [40, 250] + [4] * 41),
+            [(4194303, 0)] * 64,
+        ]
+        for window in windows:
+            for threshold in (0, 9, 24, 255):
+                found = model.search(window, threshold, 0)
+                self.assertEqual(found, model.search(window, threshold))
+                noise = sum(found.magnitudes) >> 6
+                self.assertEqual(found.threshold, min(model.MAGNITUDE_MAX, (noise * threshold) >> 3))
+        report(f"{len(windows)} windows at four factors")
+
+    # The planted path of PlantedPaths: mag[P] = 350 and thr = 15 without a floor
+    def test_floor_in_slot(self):
+        print("\nFLOOR through process_slot", flush=True)
+        groups = planted_groups(SPARSE_CODE, 290, (20, -10), 64)
+        estimate = ((128 * 289 + 5) >> 9) + 127 * 7 - 20
+        plain = model.process_slot(groups, SPARSE_CODE, 64, 250, estimate, 24, 7)
+        same = model.process_slot(groups, SPARSE_CODE, 64, 250, estimate, 24, 7, 0)
+        self.assertEqual((same.low_word, same.position, same.profile), (plain.low_word, plain.position, plain.profile))
+        self.assertEqual((plain.status, plain.position), (model.STATUS_FOUND, 36997))
+
+        raised = model.process_slot(groups, SPARSE_CODE, 64, 250, estimate, 24, 7, 21)
+        self.assertEqual((raised.search.threshold, raised.status, raised.position), (336, model.STATUS_FOUND, 37114))
+        below = model.process_slot(groups, SPARSE_CODE, 64, 250, estimate, 24, 7, 22)
+        self.assertEqual((below.search.threshold, below.status, below.position), (352, model.STATUS_BELOW_THRESHOLD,
+                                                                                  37120))
+        for slot in (raised, below):
+            self.assertEqual((slot.power, slot.quality, slot.symbol), (plain.power, plain.quality, plain.symbol))
+            self.assertEqual(slot.profile, plain.profile)
+        report(f"A {plain.position} at FLOOR 0, {raised.position} at 21, {below.position} with status 2 at 22")
+
+    def test_threshold_word(self):
+        print("\nTHRESHOLD fields", flush=True)
+        self.assertEqual(model.threshold_word(24), 24)
+        self.assertEqual(model.threshold_word(0x18, 0xA5), 0xA518)
+        self.assertEqual(model.threshold_fields(0xFFFFFFFF), (255, 255))
+        self.assertEqual(model.threshold_fields(0x12345678), (0x78, 0x56))
+        report("done")
+
+
 class Resolution(unittest.TestCase):
 
     # Candidates lie 127 groups apart, an odd number, so two of them are never equally near an estimate

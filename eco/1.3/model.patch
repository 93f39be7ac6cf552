--- a/model/bdu_model.py
+++ b/model/bdu_model.py
@@ -458,8 +458,10 @@
         value = pos
     clamped = bool(found and calib_enable and (total < 0 or total > RANGE_LIMIT))
     weak = bool(found and calib_enable and qmax < min_quality)
+    uncalibrated = bool(found and not calib_enable)
     return (value << 40) | (qmax << 32) | ((beam & 0xFF) << 24) | ((ping & 0xFFFF) << 8) \
-        | (count << 5) | (int(clamped) << 3) | (int(weak) << 2) | (dropped << 1) | found
+        | (count << 5) | (int(uncalibrated) << 4) | (int(clamped) << 3) | (int(weak) << 2) \
+        | (dropped << 1) | found
 
 
 def monitor_record(re, im):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,6 +1,6 @@
 #!/usr/bin/env python3
 # ======================================================================
-# gen_cases.py : writes tests/cases/eco; never edit its output by hand
+# gen_cases.py : writes tests/cases/metal_eco; never edit its output by hand
 # ======================================================================
 
 import argparse
@@ -18,7 +18,7 @@
 
 # The patched copy of the model lies under build/, so paths are taken
 # from the project's root, the folder the generator is run from.
-CASES_DIR = os.path.join("tests", "cases", "eco")
+CASES_DIR = os.path.join("tests", "cases", "metal_eco")
 SCRATCH_DIR = os.path.join("build", "model")
 CASE_FILES = ("config.hex", "config2.hex", "calib2.hex", "pairs.hex", "det.hex",
               "det_alt.hex", "mon.hex", "mon_at.hex", "count.hex", "slices.hex")
@@ -538,6 +538,10 @@
     return bool(record & 8)
 
 
+def uncalibrated(record):
+    return bool(record & 16)
+
+
 def case_clamp(out_dir):
     rng = np.random.default_rng(1313)
     count = 16
@@ -580,6 +584,10 @@
 
     off, on = result.det[:bm.BEAMS], result.det[bm.BEAMS:2 * bm.BEAMS]
     require(not any(clamped(r) for r in off), "clamp: no flag with calibration off")
+    require(all(uncalibrated(r) == bool(r & 1) for r in off), "clamp: found records of ping 0 uncalibrated")
+    require(not any(uncalibrated(r) for r in result.det[bm.BEAMS:]), "clamp: none uncalibrated from ping 1")
+    require(any(not r & 1 for r in off) and any(clamped(r) for r in on),
+            "clamp: ping 0 has records not found, ping 1 clamped records")
     for beam in range(bm.BEAMS):
         found = bool(off[beam] & 1)
         total = record_range(off[beam]) + bm.to_signed(calib[beam], 24)
@@ -657,6 +665,11 @@
     require(flags[16] == (bm.RANGE_LIMIT, False) and flags[24] == (bm.RANGE_LIMIT, True),
             "hub_clamp: high boundary")
     require(not any(clamped(r) for r in det[bm.BEAMS:]), "hub_clamp: no flag with calibration off or dropped")
+    require(not any(uncalibrated(r) for r in det[:bm.BEAMS]), "hub_clamp: none uncalibrated with calibration on")
+    require(all(uncalibrated(r) == bool(r & 1) for r in det[bm.BEAMS:2 * bm.BEAMS]),
+            "hub_clamp: found records uncalibrated with calibration off")
+    require(not any(uncalibrated(r) for r in det[2 * bm.BEAMS:]), "hub_clamp: dropped records not uncalibrated")
+    require(not any(clamped(r) and uncalibrated(r) for r in det), "hub_clamp: never clamped and uncalibrated")
     return None
 
 
@@ -708,7 +721,7 @@
 
 def main():
     parser = argparse.ArgumentParser(description="Write the testbench cases.")
-    parser.add_argument("--out", default=CASES_DIR, help="case folder (default tests/cases/eco)")
+    parser.add_argument("--out", default=CASES_DIR, help="case folder (default tests/cases/metal_eco)")
     parser.add_argument("--check", action="store_true",
                         help="regenerate in a scratch folder and compare with the case folder")
     args = parser.parse_args()
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,6 +5,7 @@
 
 import math
 import os
+import random
 import sys
 
 sys.dont_write_bytecode = True
@@ -299,8 +300,8 @@
     calib = bm.calib_word(-0x1235, 0x81)
     check(bm.detection_record(record, 7, 3, True, calib) == 0x000000_80_07_0003_4D,
           "calibration clamps at 0 and flags weak")
-    check(bm.detection_record(record, 7, 65539, False, calib) == 0x001234_80_07_0003_41,
-          "calibration off, ping wraps at 65536")
+    check(bm.detection_record(record, 7, 65539, False, calib) == 0x001234_80_07_0003_51,
+          "calibration off flags uncalibrated, ping wraps at 65536")
     calib = bm.calib_word(0x10, 0x80)
     check(bm.detection_record(record, 255, 1, True, calib) == 0x001244_80_FF_0001_41,
           "calibration offset, quality equal to min_quality")
@@ -364,6 +365,46 @@
     check(value == 0x000000_20_C8_0009_6D, "clamped record with weak flag and count 3")
 
 
+def flags(record):
+    return record & 0x1F
+
+
+def test_uncalibrated_flag():
+    # Found, calibration off: raw range and bit 4 alone of the calibration flags
+    calib = bm.calib_word(-0x800000, 0xFF)
+    record = found_record(0x000100, qmax=0x10)
+    value = bm.detection_record(record, 5, 0, False, calib)
+    check(value >> 40 == 0x000100 and flags(value) == 0x11, "calibration off: raw range, uncalibrated")
+
+    # Found, calibration on: clamped and weak, never uncalibrated
+    value = bm.detection_record(record, 5, 0, True, calib)
+    check(value >> 40 == 0 and flags(value) == 0x0D, "calibration on: clamped and weak, not uncalibrated")
+
+    # Not found or dropped: no flag of calibration
+    empty = bm.slice_record(bm.BeamState())
+    state = bm.BeamState()
+    state.found, state.pos = True, 0x000100
+    dropped = bm.slice_record(state, dropped=True)
+    for enable in (True, False):
+        check(flags(bm.detection_record(empty, 5, 0, enable, calib)) == 0,
+              "not found, calibration %d: no flag" % enable)
+        check(flags(bm.detection_record(dropped, 5, 0, enable, calib)) == 0x02,
+              "dropped, calibration %d: dropped flag alone" % enable)
+
+    # Bits 3 and 4 never both set
+    rng = random.Random(17)
+    for _ in range(2000):
+        record = found_record(rng.randrange(1 << 24), qmax=rng.randrange(256))
+        calib = bm.calib_word(rng.randrange(-(1 << 23), 1 << 23), rng.randrange(256))
+        enable = rng.random() < 0.5
+        value = bm.detection_record(record, 0, 0, enable, calib)
+        if (value >> 3) & 3 == 3 or ((value >> 4) & 1) != (not enable):
+            check(False, "random record: bit 4 is calibration off, never with bit 3")
+            break
+    else:
+        check(True, "random records: bit 4 is calibration off, never with bit 3")
+
+
 # ======================================================================
 # Framing
 # ======================================================================

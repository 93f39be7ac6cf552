--- a/model/bdu_model.py
+++ b/model/bdu_model.py
@@ -449,15 +449,17 @@
     count = (record >> 28) & 0x3
     offset = to_signed(calib & 0xFFFFFF, 24)
     min_quality = (calib >> 24) & 0xFF
+    total = pos + offset
     if not found:
         value = 0
     elif calib_enable:
-        value = min(max(pos + offset, 0), RANGE_LIMIT)
+        value = min(max(total, 0), RANGE_LIMIT)
     else:
         value = pos
+    clamped = bool(found and calib_enable and (total < 0 or total > RANGE_LIMIT))
     weak = bool(found and calib_enable and qmax < min_quality)
     return (value << 40) | (qmax << 32) | ((beam & 0xFF) << 24) | ((ping & 0xFFFF) << 8) \
-        | (count << 5) | (int(weak) << 2) | (dropped << 1) | found
+        | (count << 5) | (int(clamped) << 3) | (int(weak) << 2) | (dropped << 1) | found
 
 
 def monitor_record(re, im):
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,6 +1,6 @@
 #!/usr/bin/env python3
 # ======================================================================
-# gen_cases.py : writes tests/cases; never edit its output by hand
+# gen_cases.py : writes tests/cases/eco; never edit its output by hand
 # ======================================================================
 
 import argparse
@@ -16,10 +16,12 @@
 
 import numpy as np  # noqa: E402
 
-ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
-CASES_DIR = os.path.join(ROOT, "tests", "cases")
+# The patched copy of the model lies under build/, so paths are taken
+# from the project's root, the folder the generator is run from.
+CASES_DIR = os.path.join("tests", "cases", "eco")
+SCRATCH_DIR = os.path.join("build", "model")
 CASE_FILES = ("config.hex", "config2.hex", "calib2.hex", "pairs.hex", "det.hex",
-              "det_alt.hex", "mon.hex", "mon_at.hex", "count.hex")
+              "det_alt.hex", "mon.hex", "mon_at.hex", "count.hex", "slices.hex")
 FULL_GATE = bm.gate_word(0, 0xFFFF)
 GATE_BITS = 16
 
@@ -528,10 +530,141 @@
     return result
 
 
+def record_range(record):
+    return record >> 40
+
+
+def clamped(record):
+    return bool(record & 8)
+
+
+def case_clamp(out_dir):
+    rng = np.random.default_rng(1313)
+    count = 16
+    pings = 6
+    quiet = [beam for beam in range(bm.BEAMS) if beam % 16 == 7]
+    gate = bm.gate_word(0, count - 1)
+
+    # Pings 0 and 1 carry the same echoes
+    data = []
+    for ping in range(pings - 1):
+        centers = [4 + (beam * 5 + ping * 3) % 9 for beam in range(bm.BEAMS)]
+        data.append(beam_echoes(rng, count, centers, quiet=quiet))
+    data.insert(1, data[0])
+    words = []
+    for ping_data in data:
+        words += ping_words(ping_data)
+
+    # Offsets from the positions of ping 0, which calibration leaves alone
+    plain = bm.run(words, bm.Config(bm.control_word(), gate, 32))
+    offsets = []
+    for beam in range(bm.BEAMS):
+        record = plain.det[beam]
+        pos = record_range(record)
+        kind = (beam // bm.SLICES) % 8
+        if not record & 1 or kind == 3:
+            offsets.append(-0x800000)
+        elif kind in (0, 1, 2):
+            offsets.append(-pos - 1 + kind)
+        elif kind == 4:
+            offsets.append(-pos - 2)
+        elif kind == 5:
+            offsets.append(0x7FFFFF)
+        else:
+            offsets.append(int(rng.integers(-2048, 2048)))
+    qualities = rng.integers(100, 256, bm.BEAMS)
+    calib = [bm.calib_word(o, int(q)) for o, q in zip(offsets, qualities)]
+    config = bm.Config(bm.control_word(False, False, 0), gate, 32, calib)
+    config2 = bm.Config(bm.control_word(False, True, 0), gate, 32, calib)
+    result = write_case(out_dir, "clamp", words, config, config2)
+
+    off, on = result.det[:bm.BEAMS], result.det[bm.BEAMS:2 * bm.BEAMS]
+    require(not any(clamped(r) for r in off), "clamp: no flag with calibration off")
+    for beam in range(bm.BEAMS):
+        found = bool(off[beam] & 1)
+        total = record_range(off[beam]) + bm.to_signed(calib[beam], 24)
+        require(bool(on[beam] & 1) == found, "clamp: pings 0 and 1 find the same crossings")
+        require(clamped(on[beam]) == (found and total < 0), "clamp: flag of ping 1 from pos + offset")
+    for position in range(bm.SLICES):
+        totals = [record_range(off[b]) + offsets[b] for b in range(position, bm.BEAMS, bm.SLICES)
+                  if off[b] & 1]
+        require(-1 in totals and 0 in totals, "clamp: pos + offset at -1 and 0 in slice %d" % position)
+    require(any(not r & 1 and offsets[b] < 0 for b, r in enumerate(on)),
+            "clamp: a beam without a crossing whose offset would clamp")
+    for ping in range(2, pings):
+        flags = sum(clamped(r) for r in result.det[bm.BEAMS * ping:bm.BEAMS * (ping + 1)])
+        require(flags >= bm.BEAMS // 16, "clamp: ping %d has few clamped records" % ping)
+    return result
+
+
+def hub_entries(rng):
+    """Slice record fields and CALIB offsets of the hub test, one row a beam.
+
+    Each row gives found, pos and offset. Every kind lands on beams of all
+    four slice positions.
+    """
+    top = bm.RANGE_LIMIT
+    kinds = [(1, 0x000100, -0x101), (1, 0x000000, -1), (1, 0x000100, -0x100), (1, 0x000000, 0),
+             (1, 0xFFFF00, 0xFF), (1, 0x800000, 0x7FFFFF), (1, 0xFFFF00, 0x100), (1, 0x800001, 0x7FFFFF),
+             (1, top, 1), (1, top, 0), (1, 0x000000, -0x800000), (1, top, 0x7FFFFF),
+             (1, top, -0x800000), (0, 0x000100, -0x800000), (0, 0xFFFF00, 0x7FFFFF)]
+    rows = []
+    for beam in range(bm.BEAMS):
+        kind = beam // bm.SLICES
+        if kind < len(kinds):
+            rows.append(kinds[kind])
+        else:
+            found = int(rng.integers(0, 8) != 0)
+            rows.append((found, int(rng.integers(0, 1 << 24)), int(rng.integers(-(1 << 23), 1 << 23))))
+    return rows
+
+
+def case_hub_clamp(out_dir):
+    rng = np.random.default_rng(1414)
+    rows = hub_entries(rng)
+    qualities = rng.integers(0, 256, bm.BEAMS)
+    calib = [bm.calib_word(offset, int(q)) for (_, _, offset), q in zip(rows, qualities)]
+    config = bm.Config(bm.control_word(False, True, 0), FULL_GATE, 0, calib)
+
+    # The stand-in slices take pos, qmax, found and count from a beam's pairs
+    slices = []
+    for found, pos, _ in rows:
+        upper = int(rng.integers(0, 1 << 29))
+        qmax = int(rng.integers(0, 256)) if found else 0
+        count = int(rng.integers(1, 4)) if found else 0
+        slices.append((upper << 35) | (count << 33) | (found << 32) | (qmax << 24) | pos)
+
+    det = []
+    for ping, enable in enumerate((True, False)):
+        for beam, pair in enumerate(slices):
+            state = bm.BeamState()
+            state.found = bool(pair >> 32 & 1)
+            if state.found:
+                state.pos, state.qmax, state.count = pair & 0xFFFFFF, pair >> 24 & 0xFF, pair >> 33 & 3
+            det.append(bm.detection_record(bm.slice_record(state), beam, ping, enable, calib[beam]))
+    for beam in range(bm.BEAMS):
+        det.append(bm.detection_record(bm.slice_record(bm.BeamState(), dropped=True), beam, 2, True,
+                                       calib[beam]))
+
+    folder = os.path.join(out_dir, "hub_clamp")
+    os.makedirs(folder, exist_ok=True)
+    write_lines(os.path.join(folder, "config.hex"), config.words(), 8)
+    write_lines(os.path.join(folder, "slices.hex"), slices, 16)
+    write_lines(os.path.join(folder, "det.hex"), det, 16)
+
+    flags = [(r >> 40, clamped(r)) for r in det[:bm.BEAMS]]
+    require(flags[0] == (0, True) and flags[8] == (0, False), "hub_clamp: low boundary")
+    require(flags[16] == (bm.RANGE_LIMIT, False) and flags[24] == (bm.RANGE_LIMIT, True),
+            "hub_clamp: high boundary")
+    require(not any(clamped(r) for r in det[bm.BEAMS:]), "hub_clamp: no flag with calibration off or dropped")
+    return None
+
+
 CASES = [("workload", case_workload), ("fullscale", case_fullscale), ("echo2", case_echo2),
          ("onset", case_onset), ("short", case_short), ("framing", case_framing),
          ("config", case_config), ("gate", case_gate), ("calib", case_calib),
-         ("monitor", case_monitor), ("owed", case_owed), ("burst", case_burst)]
+         ("monitor", case_monitor), ("owed", case_owed), ("burst", case_burst),
+         ("clamp", case_clamp), ("hub_clamp", case_hub_clamp)]
 
 
 # ======================================================================
@@ -545,18 +678,27 @@
 def generate(out_dir, quiet=False):
     for name, function in CASES:
         result = function(out_dir)
-        if not quiet:
+        if quiet:
+            continue
+        size = folder_size(os.path.join(out_dir, name))
+        if result is None:
+            print("%-10s %56d bytes" % (name, size))
+        else:
             print("%-10s %7d pairs %5d det %5d mon %2d framing %9d bytes"
-                  % (name, result.offered, len(result.det), len(result.mon), result.errors,
-                     folder_size(os.path.join(out_dir, name))))
+                  % (name, result.offered, len(result.det), len(result.mon), result.errors, size))
 
 
-def compare(out_dir):
+def compare(out_dir, stored_dir):
     different = []
-    for name, _ in CASES:
+    names = [name for name, _ in CASES]
+    if os.path.isdir(stored_dir):
+        for entry in sorted(os.listdir(stored_dir)):
+            if os.path.isdir(os.path.join(stored_dir, entry)) and entry not in names:
+                different.append(entry + "/")
+    for name in names:
         for file_name in CASE_FILES:
             fresh = os.path.join(out_dir, name, file_name)
-            stored = os.path.join(CASES_DIR, name, file_name)
+            stored = os.path.join(stored_dir, name, file_name)
             if os.path.exists(fresh) != os.path.exists(stored):
                 different.append(os.path.join(name, file_name))
             elif os.path.exists(fresh) and not filecmp.cmp(fresh, stored, shallow=False):
@@ -566,14 +708,14 @@
 
 def main():
     parser = argparse.ArgumentParser(description="Write the testbench cases.")
-    parser.add_argument("--out", default=CASES_DIR, help="case folder (default tests/cases)")
+    parser.add_argument("--out", default=CASES_DIR, help="case folder (default tests/cases/eco)")
     parser.add_argument("--check", action="store_true",
-                        help="regenerate in a scratch folder and compare with tests/cases")
+                        help="regenerate in a scratch folder and compare with the case folder")
     args = parser.parse_args()
 
     try:
         if args.check:
-            parent = os.path.join(ROOT, "build", "model")
+            parent = SCRATCH_DIR
             try:
                 os.makedirs(parent, exist_ok=True)
             except OSError:
@@ -581,7 +723,7 @@
             scratch = tempfile.mkdtemp(prefix="check_", dir=parent)
             try:
                 generate(scratch, quiet=True)
-                different = compare(scratch)
+                different = compare(scratch, args.out)
             finally:
                 shutil.rmtree(scratch)
             for path in different:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -297,7 +297,7 @@
     check(record == 0x001234_80_A0000000, "slice record layout")
 
     calib = bm.calib_word(-0x1235, 0x81)
-    check(bm.detection_record(record, 7, 3, True, calib) == 0x000000_80_07_0003_45,
+    check(bm.detection_record(record, 7, 3, True, calib) == 0x000000_80_07_0003_4D,
           "calibration clamps at 0 and flags weak")
     check(bm.detection_record(record, 7, 65539, False, calib) == 0x001234_80_07_0003_41,
           "calibration off, ping wraps at 65536")
@@ -314,6 +314,56 @@
     check(bm.monitor_record(-1, 2) == 0xFFFFFFFF_00000002, "monitor record layout")
 
 
+def found_record(pos, qmax=0x40, count=1):
+    state = bm.BeamState()
+    state.found, state.pos, state.qmax, state.count = True, pos, qmax, count
+    return bm.slice_record(state)
+
+
+def range_and_clamp(record):
+    return record >> 40, (record >> 3) & 1
+
+
+def test_clamp_flag():
+    # pos, offset, pos + offset
+    boundaries = [(0x000100, -0x101, -1), (0x000000, -1, -1),
+                  (0x000100, -0x100, 0), (0x000000, 0, 0),
+                  (0xFFFF00, 0xFF, (1 << 24) - 1), (0x800000, 0x7FFFFF, (1 << 24) - 1),
+                  (0xFFFF00, 0x100, 1 << 24), (0x800001, 0x7FFFFF, 1 << 24),
+                  (0x000000, -0x800000, -(1 << 23)), (0xFFFFFF, 0x7FFFFF, 0x17FFFFE)]
+    for pos, offset, total in boundaries:
+        record = found_record(pos)
+        calib = bm.calib_word(offset, 0)
+        check(pos + offset == total, "boundary table at %d" % total)
+
+        low, high = total < 0, total > bm.RANGE_LIMIT
+        expected = 0 if low else bm.RANGE_LIMIT if high else total
+        check(range_and_clamp(bm.detection_record(record, 3, 0, True, calib)) == (expected, int(low or high)),
+              "calibration on, pos + offset = %d" % total)
+        check(range_and_clamp(bm.detection_record(record, 3, 0, False, calib)) == (pos, 0),
+              "calibration off, pos + offset = %d" % total)
+
+        empty = bm.slice_record(bm.BeamState())
+        for enable in (True, False):
+            check(bm.detection_record(empty, 3, 0, enable, calib) & 0xFF == 0,
+                  "not found, pos + offset = %d, calibration %d" % (total, enable))
+
+        # The model keeps qmax and count in a dropped slice record, so only
+        # range and flags are compared here.
+        state = bm.BeamState()
+        state.found, state.pos, state.qmax, state.count = True, pos, 0x40, 1
+        dropped = bm.slice_record(state, dropped=True)
+        for enable in (True, False):
+            value = bm.detection_record(dropped, 3, 0, enable, calib)
+            check(range_and_clamp(value) == (0, 0) and value & 0x1F == 0x02,
+                  "dropped, pos + offset = %d, calibration %d" % (total, enable))
+
+    # The flag leaves every other field as in release 1.0
+    record = found_record(0x000010, qmax=0x20, count=3)
+    value = bm.detection_record(record, 200, 9, True, bm.calib_word(-0x20, 0x30))
+    check(value == 0x000000_20_C8_0009_6D, "clamped record with weak flag and count 3")
+
+
 # ======================================================================
 # Framing
 # ======================================================================
@@ -380,6 +430,8 @@
     check([(r >> 24) & 0xFF for r in result.det[:256]] == list(range(256)), "beam order")
     check(all((r >> 8) & 0xFFFF == 1 for r in result.det[256:]), "ping number")
     check(not any(r & 4 for r in result.det[256:]), "no weak flag with calibration off")
+    check(not any(r & 8 for r in result.det[256:]), "no clamp flag with calibration off")
+    check(all(r & 1 or not r & 8 for r in result.det), "no clamp flag without a crossing")
     late = [n for beam in result.crossings[1] for n, _ in beam]
     check(late and min(late) >= 4 and max(late) <= 9, "ping 1 uses the gate of config2")
 

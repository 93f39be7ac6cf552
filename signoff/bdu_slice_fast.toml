# ======================================================================
# bdu_slice_fast.toml : sign-off of the slice of the 137.5 MHz grade
# ======================================================================

include = "signoff/bdu_slice_fast.limits.toml"
design  = "designs/bdu_slice_fast.json"

# ----------------------------------------------------------------------
# Results of the flow
# ----------------------------------------------------------------------
# The grade's slice RTL, synthesized at 7.27 ns; the layout is the grade's
# own, with the spare stage of release 1.2 on its final database.
[files]
synth = "build/fast/bdu_slice/synth/bdu_slice.v"
def   = "build/fast/bdu_slice_spares/final/bdu_slice.def"
gds   = "build/fast/bdu_slice_spares/final/bdu_slice.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bdu_slice_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bdu_slice_shift.sdc"]

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The slice is tested where it stands, in the top's bench, whose hub holds
# the calibration table.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["bc_out_valid[3]"]
reason = "the valid vector shifts down by one bit at each slice, so its top bit leaves every slice as 0 (slice 3's east pins drive nothing)"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset asserts asynchronously and is released by the slice's own two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizer passes rst_n straight through, under the tester's control"

# ----------------------------------------------------------------------
# Port budgets, derived for the slice at position 3 at 7.27 ns
# ----------------------------------------------------------------------
# The derivation is in the Spirula-BDU physical design, section on the
# 137.5 MHz grade. These are the project's partition budgets.
[[timing.port]]
name     = "*"
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = "bc_*"
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 2.2]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 2.2]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.9]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 1.454]
output_ns = [0.0, 1.454]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# ----------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------
# The kit's main rules, as at a release; the extra rules would take the
# strip's deck run beyond an hour.
# The kit's density rules are left out. On the filled GDS they fail only
# the global TopMetal2 minimum, which the chip meets with its own
# TopMetal2 over the block (run record of density and metal fill).
[decks]
extra_rules = false

# ----------------------------------------------------------------------
# Frozen against the final slice of release 1.2
# ----------------------------------------------------------------------
# The grade is laid out anew inside the same outline with the same pins,
# so that it takes the same place in the strip.
[frozen]
start  = "build/bdu_slice_spares/final/bdu_slice.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 137.5 MHz grade takes the place of the 125 MHz slice in the same strip: its ports, pins, pin orders and outline are those of release 1.2; cells, wiring and clock tree are its own"

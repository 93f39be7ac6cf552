# ======================================================================
# bdu_slice_spares.toml : sign-off of the slice with its spare cells
# ======================================================================

include = "signoff/bdu_slice_spares.limits.toml"
design  = "designs/bdu_slice.json"

# ----------------------------------------------------------------------
# Results of the flow
# ----------------------------------------------------------------------
# The slice's RTL and synthesis are those of releases 1.0 and 1.1; the
# layout is the spare stage's.
[files]
synth = "build/bdu_slice/synth/bdu_slice.v"
def   = "build/bdu_slice_spares/final/bdu_slice.def"
gds   = "build/bdu_slice_spares/final/bdu_slice.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bdu_slice_func.sdc"]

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
# Port budgets, derived for the slice at position 3
# ----------------------------------------------------------------------
# The derivation is in the Spirula-BDU physical design, slice section.
[[timing.port]]
name     = "*"
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = "bc_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 2.7]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 2.7]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]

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
# Frozen against the final slice of releases 1.0 and 1.1
# ----------------------------------------------------------------------
# The spares go into free sites of the routed slice with every cell of
# the start layout locked. Their inputs are tied and their outputs open,
# and the spare flops' clocks are tied, so the clock tree gains no sink.
[frozen]
start  = "build/bdu_slice/final/bdu_slice.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_c*_13"]
reason = "spare_c*_13 are the 51 spare flops (sg13g2_sdfrbpq_1), which the clock-tree comparison counts as added sinks because they are flops; their clock and reset pins are tied low by a tie cell of their cluster, so none is on a clock net (the spare check refuses a spare flop on one)"

# ----------------------------------------------------------------------
# Spare stage targets
# ----------------------------------------------------------------------
# From the spare plan (flow/bdu_slice_spares/spares.toml): 51 clusters of
# 14 spare cells, whose 30 inputs take four tie cells at up to 8 loads:
#   cells_added    51 x (14 spares + 4 ties)                          = 918
#   cells_removed  nothing is removed                                 = 0
#   cells_moved    every cell of the start layout is locked           = 0
#   nets_rerouted  51 x 4 new tie nets (204), and as many again for
#                  neighbours that the router takes up in its repair
#                  passes, as in the release 1.1 ECO (19 for 10)      <= 408
# These bounds are the release's own, not the specification's.
[[goal]]
figure = "cells_added"
max    = 918

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 408

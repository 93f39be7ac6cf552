# ======================================================================
# bdu_spares.toml : sign-off of the top with the hub's spares
# ======================================================================

include  = "signoff/bdu_spares.limits.toml"
design   = "designs/bdu_eco.json"

# The strip is 7.3 mm2, and the deck run alone took over an hour.
patience = 3

# ----------------------------------------------------------------------
# Results of the flow
# ----------------------------------------------------------------------
# The RTL and its synthesis are those of release 1.1; the layout is the
# spare stage's.
[files]
synth = "build/bdu_eco/synth/bdu.v"
def   = "build/bdu_spares/final/bdu.def"
gds   = "build/bdu_spares/final/bdu.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bdu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bdu_shift.sdc"]

# ----------------------------------------------------------------------
# Memories and the hardened slice
# ----------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The slices are those of release 1.2, signed off as bdu_slice_spares.
[[macro]]
name   = "bdu_slice"
lef    = "build/bdu_slice_spares/views/bdu_slice.lef"
gds    = "build/bdu_slice_spares/final/bdu_slice.gds"
lib    = { slow = "build/bdu_slice_spares/views/bdu_slice_slow.lib", typical = "build/bdu_slice_spares/views/bdu_slice_typ.lib", fast = "build/bdu_slice_spares/views/bdu_slice_fast.lib" }
report = "build/signoff/bdu_slice_spares/report.json"

# ----------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement; the hub's chains end on slice 0's scan inputs, which only scan mode reads"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the APB clock tree to the core clock tree"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_slice*.rst_n"]
modes  = ["func"]
reason = "each slice releases rst_n through its own two-stage synchronizer, which the slice's own sign-off judges"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets assert asynchronously and are released by reset synchronizers in their own domains"

[[crossing]]
scheme = "reset"
from   = ["u_clkrst.u_core_reset.chain[3]"]
modes  = ["func"]
reason = "the core reset is shown in the APB domain through a two-stage synchronizer, so an access ends with an error while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.req", "u_regs.ack"]
modes  = ["func"]
reason = "request and acknowledge of the four-phase register handshake, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.req_op", "u_regs.acc_index", "u_regs.acc_wdata", "u_regs.ctrl_monitor", "u_regs.ctrl_calib",
          "u_regs.ctrl_beam", "u_regs.gate_start", "u_regs.gate_end", "u_regs.threshold"]
modes  = ["func"]
reason = "request data held by the APB side from the rising request until the acknowledge is seen; the core copies it when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_data"]
modes  = ["func"]
reason = "acknowledge data held by the core while the acknowledge is high; the APB side takes it when its synchronized acknowledge rises"

[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
modes  = ["func"]
reason = "scan path only: the lockup latches feed the slices' scan inputs, which reach scan flops only through their scan mux, held by scan_en = 0 in func"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers pass the resets straight through, under the tester's control"

# ----------------------------------------------------------------------
# Port budgets beyond the specification's streams
# ----------------------------------------------------------------------
# Scan ports are idle in func but keep a fifth of the core period, and
# every port in shift keeps a fifth of the 40 ns scan period.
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
# Frozen against release 1.1
# ----------------------------------------------------------------------
# The hub's spares go into free sites of the routed top of release 1.1
# with every cell of the start layout locked. Their inputs are tied and
# their outputs open, and the spare flops' clocks are tied, so the clock
# tree gains no sink. The slices' own spares lie inside their macros.
[frozen]
start  = "build/bdu_eco/final/bdu.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_c*_10"]
reason = "spare_c*_10 are the 12 spare flops (sg13g2_sdfrbpq_1), which the clock-tree comparison counts as added sinks because they are flops; their clock and reset pins are tied low by a tie cell of their cluster, so none is on a clock net (the spare check refuses a spare flop on one)"

# ----------------------------------------------------------------------
# Spare stage targets
# ----------------------------------------------------------------------
# From the spare plan (flow/bdu_spares/spares.toml): 12 clusters of 11
# spare cells, whose 24 inputs take three tie cells at up to 8 loads:
#   cells_added    12 x (11 spares + 3 ties)                          = 168
#   cells_removed  nothing is removed                                 = 0
#   cells_moved    every cell of the start layout is locked           = 0
#   nets_rerouted  12 x 3 new tie nets (36), and as many again for
#                  neighbours that the router takes up in its repair
#                  passes, as in the release 1.1 ECO (19 for 10)      <= 72
# These bounds are the release's own, not the specification's.
[[goal]]
figure = "cells_added"
max    = 168

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 72

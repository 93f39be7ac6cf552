# ======================================================================
# bdu_metal_eco.toml : sign-off of the top after the metal fix
# ======================================================================

include  = "signoff/bdu_metal_eco.limits.toml"
design   = "designs/bdu_metal_eco.json"

# The strip is 7.3 mm2, and the deck run alone took over an hour.
patience = 3

# ----------------------------------------------------------------------
# Results of the flow
# ----------------------------------------------------------------------
# The release 1.3 RTL is synthesized on its own; the layout is the metal
# fix's.
[files]
synth = "build/bdu_metal_eco/synth/bdu.v"
def   = "build/bdu_metal_eco/final/bdu.def"
gds   = "build/bdu_metal_eco/final/bdu.gds"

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
# Frozen against release 1.2
# ----------------------------------------------------------------------
# The fix joins eight spares of the release 1.2 hub (three in cluster
# c07, two in c06, two in c08 and one in c10) with metal alone: no cell is placed, moved,
# resized or removed. Its wiring lies on Metal1, Via1, Metal2, Via2 and Metal3, the
# layers of the plan; every other routing and cut layer must be as in
# release 1.2. The joined spares are gates, so the clock tree is kept
# whole with no exception.
[frozen]
start  = "build/bdu_spares/final/bdu.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Cont", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only fix: base layers, clock tree and the layers from Via3 up are those of release 1.2"

# ----------------------------------------------------------------------
# Fix targets
# ----------------------------------------------------------------------
# From the bound fix (flow/bdu_metal_eco/fix.txt and the plan script):
#   cells_added, cells_removed, cells_moved, cells_resized    = 0
#   nets_rerouted  8 new nets, 7 nets that gain or lose a pin and 5 tie
#                  nets that free spare inputs (20); no allowance for
#                  neighbours, since every other net is held while the
#                  fix routes and handed back unchanged                 <= 20
# These bounds are the release's own, not the specification's.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 20

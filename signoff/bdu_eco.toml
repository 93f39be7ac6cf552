# ======================================================================
# bdu_eco.toml : sign-off of the top after the release 1.1 ECO
# ======================================================================

include  = "signoff/bdu_eco.limits.toml"
design   = "designs/bdu_eco.json"

# The strip is 7.3 mm2, and the deck run alone took over an hour.
patience = 3

# ----------------------------------------------------------------------
# Results of the flow
# ----------------------------------------------------------------------
# The patched RTL is synthesized on its own; the layout is the ECO's.
[files]
synth = "build/bdu_eco/synth/bdu.v"
def   = "build/bdu_eco/final/bdu.def"
gds   = "build/bdu_eco/final/bdu.gds"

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

[[macro]]
name = "bdu_slice"
lef  = "build/bdu_slice/views/bdu_slice.lef"
gds  = "build/bdu_slice/final/bdu_slice.gds"
lib  = { slow = "build/bdu_slice/views/bdu_slice_slow.lib", typical = "build/bdu_slice/views/bdu_slice_typ.lib", fast = "build/bdu_slice/views/bdu_slice_fast.lib" }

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
# Frozen against release 1.0
# ----------------------------------------------------------------------
# Release 1.0 has no spare cells, so the ECO is a base-layer one: seven
# new gates are placed in the gaps of the fill, and the one gate that
# fed bit 3 its constant is removed. Synthesis of release 1.0 kept the
# flop of bit 3, so the clock tree and the scan chains gain no sink.
[frozen]
start  = "build/bdu/final/bdu.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_05345_"]
reason = "_05345_ (and2) gave bit 3 of the detection record its release 1.0 value, monitor data or 0; the ECO's patch drives that flop's D in its place, so the gate is left without a load and is removed"

# ----------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------
# From the patch that scripts/eco_patch.py derives from the patched
# netlist (one changed pin, the D of u_detbuf.det_data[3]; its new cone,
# cut at nets that release 1.0 already has, is 7 gates and no flop; one
# old gate dead). Two nets that the patch reads already drive the 8 pins
# that Liberty allows, so the ECO stage gives each driver a copy for the
# patch's pins:
#   cells_added    7 patch gates and 2 copies of drivers, and a repair
#                  buffer for up to three of them                    <= 12
#   cells_removed  the dead gate                                      <= 1
#   cells_moved    every unchanged cell is locked while the new ones
#                  are legalized                                     = 0
#   nets_rerouted  7 new nets of the patch, 11 that gain a pin and 1
#                  removed (19), 3 for each copy (its output, its
#                  inputs' new load and the full net's lost load), so
#                  25, and as many again for neighbours that the router
#                  takes up                                          <= 50
# These bounds are the ECO's own, not the specification's. The rule for
# rerouted nets is the one set before the first run (the patch's own
# nets, and as many again), applied to the patch on the top that holds
# the calibration history of owed pings.
[[goal]]
figure = "cells_added"
max    = 12

[[goal]]
figure = "cells_removed"
max    = 1

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 50

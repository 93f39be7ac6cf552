# ======================================================================
# layout.mk : top flow settings from clock tree to GDS
# ======================================================================

# The floorplan and placement read config.mk alone; this file adds the
# later stages on top, so that a change here redoes no earlier stage.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SKIP_REPORT_METRICS     = 1

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------
# Both lists carry the hub SRAMs and the slice views of their corner. The
# kit has the SRAMs' fast view at -55 C only; it stands in for -40 C.
HUB_MEM_FAST                   = $(filter $(addsuffix _fast_1p32V_m55C.lib,$(HUB_SHAPES)),$(MEM_LIB_FAST))
SLICE_LIB_FAST                ?= $(BDU_ROOT)/build/bdu_slice/views/bdu_slice_fast.lib

export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                                 $(HUB_MEM_SLOW) $(SLICE_LIB)
export FAST_LIB_FILES          = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                                 $(HUB_MEM_FAST) $(SLICE_LIB_FAST)

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the leaves; the root's buffers stand
# at most 40 rows apart, the least that the tree builder takes.
export CTS_CLUSTER_SIZE        = 8
export CTS_BUF_DISTANCE        = 160

# Trunk in the south channel, built ahead of the tree. With segments of
# half the slice pitch, buffers stand at the branch points and halfway
# between the outer ones, at most 730 um apart.
export PRE_CTS_TCL             = $(BDU_FLOW)/clock_trunk.tcl
export TOP_TRUNK_CELL          = sg13g2_buf_16
export TOP_TRUNK_SEGMENT       = 730

# Timing is repaired in the hook, once the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(BDU_FLOW)/cts_repair.tcl
export TOP_SDC_FILE            = $(BDU_ROOT)/constraints/bdu_func.sdc
export TOP_LATENCY_TCL         = $(BDU_FLOW)/latency.tcl

# SRAM clock lead on the registers' mean arrival at the slow corner, in
# ns. With ideal clocks A_DIN misses hold by about 0.6 ns and A_MEN has
# 1.3 ns of setup; the window clears the first and keeps 0.3 ns of the
# second.
export TOP_SRAM_LEAD           = 0.70 1.00
export TOP_CLOCK_DELAY_CELL    = sg13g2_buf_2

# HOLD_SLACK_MARGIN comes from the make include, which gives the shift
# mode repair the same margin, as it does the extra hold that repair asks
# of the core-clock outputs (TOP_PORT_HOLD_EXTRA, port_hold.tcl).

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
export MIN_ROUTING_LAYER       = Metal1
export MAX_ROUTING_LAYER       = TopMetal1
export PRE_GLOBAL_ROUTE_TCL    = $(BDU_FLOW)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL   = $(BDU_FLOW)/after_global_route.tcl
export SKIP_ANTENNA_REPAIR     = 1
export TOP_ANTENNA_CELL        = sg13g2_antennanp
export TOP_ANTENNA_MARGIN      = 30

# ----------------------------------------------------------------------
# Detailed route, fill and GDS
# ----------------------------------------------------------------------
export OR_SEED                 = 7
export FILL_CELLS              = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL                = 0

# The slices' GDS is merged once it exists; until then they stay empty.
# The platform sets its own list of empty SRAM cells after this file, so
# the one here is an override.
SLICE_GDS                     ?=
export ADDITIONAL_GDS          = $(filter $(addsuffix .gds,$(HUB_SHAPES)),$(MEM_GDS)) $(SLICE_GDS)
override export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$(if $(SLICE_GDS),,|bdu_slice)

# ======================================================================
# layout.mk : slice flow settings from clock tree to GDS
# ======================================================================

# The stages up to placement read config.mk alone; this file adds the later
# stages' settings on top, so that a change here redoes no earlier stage.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Stage figures come from timing.tcl, one session a mode and corner.
export SKIP_REPORT_METRICS           = 1

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the leaves. The root's buffer distance
# sits just above 40 rows (151.2 um), below which the tree builder will
# not go. No rows are free across the SRAM column, so it stretches there.
export CTS_CLUSTER_SIZE              = 8
export CTS_BUF_DISTANCE              = 160

# Timing is repaired in the hook, once the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING        = 1
export POST_CTS_TCL                  = $(SLICE_FLOW_DIR)/cts_repair.tcl
export SLICE_SDC_FILE                = $(PROJECT_ROOT)/constraints/bdu_slice_func.sdc
export SLICE_FREE_PORTS              = scan_en

# SRAM clock lead on the registers' mean arrival, slow corner, in ns.
# Below 0.5 ns the SRAM inputs take hundreds of hold cells. The input
# setup of the 64x64 macros bounds the lead from above.
export SLICE_SRAM_LEAD               = 0.50 0.90
export SLICE_SRAM_LEAD_STEPS         = 12
export SLICE_SRAM_CLOCK_BUFFER       = sg13g2_buf_2

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------
export HOLD_SLACK_MARGIN             = 0.1

# Sign-off extracts the routed wires at the slow corner with the RC rules
# at their maximum. Against the global-route estimate that took 0.3 to
# 0.6 ns off the worst register paths and added 30 to 40% to the load of
# most nets over 100 fF. A load margin of 45% cost the register paths more
# setup than it gained in load.
export SETUP_SLACK_MARGIN            = 0.4
export CAP_MARGIN                    = 30
export SLEW_MARGIN                   = 30

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL          = $(SLICE_FLOW_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL         = $(SLICE_FLOW_DIR)/antennas.tcl
export SLICE_MACRO_BUFFER            = sg13g2_buf_4
export SKIP_ANTENNA_REPAIR           = 1
export SLICE_ANTENNA_CELL            = sg13g2_antennanp
export SLICE_ANTENNA_MARGIN          = 30

# ----------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------
export OR_SEED                       = 7

export PRE_FILLCELL_TCL              = $(SLICE_FLOW_DIR)/fill_corners.tcl

# Decap cells are left out, since beside other cells they break rule M1.b.
export FILL_CELLS                    = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL                      = 0

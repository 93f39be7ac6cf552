# ======================================================================
# layout.mk : later slice flow settings of the 137.5 MHz grade
# ======================================================================
# The slice's own later settings, with the grade's constraints. Only what
# the grade changes is set here.

include $(PROJECT_ROOT)/flow/bdu_slice/layout.mk

export SDC_FILE                      = $(PROJECT_ROOT)/constraints/bdu_slice_fast_func.sdc
export SLICE_SDC_FILE                = $(PROJECT_ROOT)/constraints/bdu_slice_fast_func.sdc

# Feed-through chains held (pre_cts.tcl)
export PRE_CTS_TCL                   = $(PROJECT_ROOT)/flow/bdu_slice_fast/pre_cts.tcl

# Repair after the tree and at global route keeps 0.5 ns in hand, not the
# 125 MHz slice's 0.4: at 7.27 ns the extraction of the routed slice took
# up to 0.36 ns off the estimate of global route on the worst register
# paths (run record of the 137.5 MHz grade).
export SETUP_SLACK_MARGIN            = 0.5

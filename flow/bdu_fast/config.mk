# ======================================================================
# config.mk : top flow settings of the 137.5 MHz grade
# ======================================================================
# The top's own settings, with the grade's constraints and memory list.
# Only what the grade changes is set here.

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../bdu/config.mk)
include $(BDU_ROOT)/build/fast/memlist/memlist.mk

export SDC_FILE            = $(BDU_ROOT)/constraints/bdu_fast_func.sdc

# Signal pins put back where the final top of release 1.3 has them, after
# the pin placer and before the global placement that follows it
# (pins_keep.tcl)
export PRE_GLOBAL_PLACE_TCL  = $(BDU_ROOT)/flow/bdu_fast/pins_keep.tcl
export TOP_PIN_REFERENCE     = $(BDU_ROOT)/build/bdu_metal_eco/final/bdu.def

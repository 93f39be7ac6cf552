# ======================================================================
# layout.mk : later top flow settings of the 137.5 MHz grade
# ======================================================================
# The top's own later settings, with the grade's constraints and memory
# list. Only what the grade changes is set here.

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../bdu/layout.mk)
include $(BDU_ROOT)/build/fast/memlist/memlist.mk

export SDC_FILE            = $(BDU_ROOT)/constraints/bdu_fast_func.sdc
export TOP_SDC_FILE        = $(BDU_ROOT)/constraints/bdu_fast_func.sdc

# ======================================================================
# config.mk : slice flow settings of the 137.5 MHz grade
# ======================================================================
# The slice's own settings, with the grade's constraints. Only what the
# grade changes is set here.

include $(PROJECT_ROOT)/flow/bdu_slice/config.mk

export SDC_FILE                      = $(PROJECT_ROOT)/constraints/bdu_slice_fast_func.sdc

# ======================================================================
# eco.mk : slice extraction and routed ECO settings
# ======================================================================

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------
# Sign-off extracts with the kit's pattern rules in OpenRCX and times the
# slow corner on 12% more wire capacitance than they give, the fast one
# on 12% less. The router's own extraction read up to 10% less load on
# long nets, which hid 0.24 ns of setup miss, so the ECO and the final
# reports read OpenRCX's result scaled in the same way.
SLICE_RC_RULES        := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
SLICE_CAP_SCALE_slow  := 1.12
SLICE_CAP_SCALE_fast  := 0.88

# ----------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------
# Nets that the ECO touches are timed on estimates until the final
# extraction, so it keeps 0.1 ns of setup in hand.
SLICE_ECO_SETUP_MARGIN := 0.1
# Output ports whose paths setup repair leaves alone (eco.tcl): none here
SLICE_ECO_SETUP_FREE   :=
SLICE_ECO_HOLD_MARGIN  := 0.03
SLICE_ECO_CAP_MARGIN   := 10
SLICE_ECO_SLEW_MARGIN  := 10

# A register clock pin over this slew at the slow corner takes a buffer of
# its own leaf (eco.tcl). Sign-off's limit is 150 ps at the typical corner;
# the failing pins read 0.39 ns here, and every passing one 0.21 ns at most.
SLICE_ECO_CLOCK_SLEW   := 0.25
SLICE_ECO_CLOCK_BUFFER := sg13g2_buf_8

# The fill, seed and halo of the layout stages, read from their settings
slice_setting           = $(shell sed -n 's/^export $(1) *= *//p' $(SLICE_HOOKS)/config.mk $(SLICE_HOOKS)/layout.mk)
SLICE_FILL_CELLS       := $(call slice_setting,FILL_CELLS)
SLICE_SEED             := $(call slice_setting,OR_SEED)
SLICE_EDGE_HALO        := $(call slice_setting,SLICE_EDGE_HALO)

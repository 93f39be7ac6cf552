# ======================================================================
# fill.mk : metal fill of the final GDS files
# ======================================================================

FILL_SCRIPT       := scripts/metal_fill.py
FILL_INPUTS       := flow/fill.mk $(FILL_SCRIPT)
FILL_THREADS      := 3

# Macro outlines kept free of fill at each level
SLICE_FILL_MACROS := RM_IHPSG13_*
TOP_FILL_MACROS   := RM_IHPSG13_* bdu_slice

# Options of the fill script for a level's own fill. Releases 1.0 to 1.3
# keep each piece's outline alone, which fills the holes of pieces round
# a wire (the fill log counts them); the 137.5 MHz grade keeps the holes
# (--holes), and its fill stage fails on any piece over a wire.
FILL_OPTIONS      ?=

# metal_fill: GDS (filled in place), DEF, macro patterns, block (0 or 1), log.
# The fill goes into the GDS alone; database, DEF and netlist keep none of it.
define metal_fill
	$(PYTHON) $(FILL_SCRIPT) --gds $(1) --def $(2) --out $(1).fill $(FILL_OPTIONS) \
	  $(foreach pattern,$(3),--macro '$(pattern)') $(if $(filter 1,$(4)),--block) \
	  --threads $(FILL_THREADS) --report $(basename $(1))_fill.txt > $(5) 2>&1 \
	  || { tail -20 $(5); rm -f $(1).fill; exit 1; }
	mv -f $(1).fill $(1)
	@cat $(basename $(1))_fill.txt
endef

# ----------------------------------------------------------------------
# Refusal of a filled GDS
# ----------------------------------------------------------------------
# A second fill over the first would break the kit's filler spacing, so
# the script must refuse a GDS that already holds fill (exit 1).
.PHONY: check-fill-bad
check-fill-bad: $(BUILD)/bdu_slice/final/bdu_slice.odb
	mkdir -p $(BUILD)/checks
	status=0; $(PYTHON) $(FILL_SCRIPT) --gds $(BUILD)/bdu_slice/final/bdu_slice.gds \
	  --def $(BUILD)/bdu_slice/final/bdu_slice.def --out $(BUILD)/checks/refill.gds \
	  > $(BUILD)/checks/refill.log 2>&1 || status=$$?; \
	  test $$status -eq 1 || { cat $(BUILD)/checks/refill.log; echo "check-fill-bad: expected exit 1, got $$status"; exit 1; }
	grep -q "already holds fill" $(BUILD)/checks/refill.log
	test ! -e $(BUILD)/checks/refill.gds
	@echo "check-fill-bad: a filled GDS was refused"

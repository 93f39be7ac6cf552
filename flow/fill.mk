# ======================================================================
# fill.mk : metal fill of the final GDS files
# ======================================================================

FILL_SCRIPT       := scripts/metal_fill.py
FILL_INPUTS       := flow/fill.mk $(FILL_SCRIPT)
FILL_THREADS      := 3

# Macro outlines kept free of fill at each level
SLICE_FILL_MACROS := RM_IHPSG13_*
TOP_FILL_MACROS   := RM_IHPSG13_* bdu_slice

# metal_fill: GDS (filled in place), DEF, macro patterns, block (0 or 1), log.
# The fill goes into the GDS alone; database, DEF and netlist keep none of it.
define metal_fill
	$(PYTHON) $(FILL_SCRIPT) --gds $(1) --def $(2) --out $(1).fill \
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

# ----------------------------------------------------------------------
# Layer comparison of rebuilt GDS files
# ----------------------------------------------------------------------
# Each level's GDS against the same level's GDS from an earlier build
# (FILL_BEFORE_DIR, one file a level named after it), with differences
# allowed on the fill datatype alone.
FILL_BEFORE_DIR   ?= $(BUILD)/gds_before
FILL_COMPARE_DIR  := $(BUILD)/fill_compare
FILL_LAYERS       := 8 10 30 50 67 126
FILL_ALLOW        := $(foreach layer,$(FILL_LAYERS),--allow $(layer)/22)
FILL_COMPARE_GDS  := bdu_slice:bdu_slice/final/bdu_slice bdu:bdu/final/bdu bdu_eco:bdu_eco/final/bdu \
                     bdu_slice_spares:bdu_slice_spares/final/bdu_slice bdu_spares:bdu_spares/final/bdu \
                     bdu_metal_eco:bdu_metal_eco/final/bdu

.PHONY: fill-compare fill-compare-bad
fill-compare:
	mkdir -p $(FILL_COMPARE_DIR)
	$(foreach pair,$(FILL_COMPARE_GDS), \
	  $(PYTHON) scripts/compare_gds_layers.py $(FILL_BEFORE_DIR)/$(firstword $(subst :, ,$(pair))).gds \
	    $(BUILD)/$(lastword $(subst :, ,$(pair))).gds $(FILL_ALLOW) \
	    --report $(FILL_COMPARE_DIR)/$(firstword $(subst :, ,$(pair))).txt > /dev/null \
	    || { cat $(FILL_COMPARE_DIR)/$(firstword $(subst :, ,$(pair))).txt; exit 1; };)
	@grep -H -E '^(COMPARE|cells:)' $(FILL_COMPARE_DIR)/*.txt

# The comparison must refuse a copy with one drawn wire moved
fill-compare-bad: $(BUILD)/bdu_slice/final/bdu_slice.odb
	mkdir -p $(FILL_COMPARE_DIR)
	$(PYTHON) tests/cases/gds_compare/move_shape.py $(BUILD)/bdu_slice/final/bdu_slice.gds $(FILL_COMPARE_DIR)/moved.gds
	! $(PYTHON) scripts/compare_gds_layers.py $(BUILD)/bdu_slice/final/bdu_slice.gds $(FILL_COMPARE_DIR)/moved.gds \
	    $(FILL_ALLOW) > $(FILL_COMPARE_DIR)/moved.txt
	grep -q '^FAULT 10/0: 1 shapes in the first file alone, 1 in the second alone' $(FILL_COMPARE_DIR)/moved.txt
	@echo "fill-compare-bad: the moved wire was refused"

# ======================================================================
# tests.mk : model, unit and bench checks of release 1.3
# ======================================================================

MECO_CASES      := tests/cases/metal_eco
MECO_UNIT_DIR   := $(BUILD)/unit/metal_eco
MECO_UNIT_TESTS := hub_tb:$(MECO_SRC)/tb/unit/hub_tb.f

.PHONY: model-check-meco unit-meco bench-meco mutants-meco

# Patched model and the cases it writes
model-check-meco: meco-src
	$(PYTHON) $(MECO_SRC)/model/test_model.py
	$(PYTHON) $(MECO_SRC)/model/gen_cases.py --check --out $(MECO_CASES)

# Patched unit tests in the simulator, judged as the release 1.0 ones
unit-meco: meco-src
	mkdir -p $(MECO_UNIT_DIR)
	for entry in $(MECO_UNIT_TESTS); do \
	  top=$${entry%%:*}; list=$${entry#*:}; log=$(MECO_UNIT_DIR)/$$top.log; \
	  $(call sim_run,$$list,$$top,1) > $$log 2>&1 || { tail -20 $$log; echo "unit-meco: $$top failed"; exit 1; }; \
	  grep -Eq '(BENCH PASS|^PASS|passed, 0 failed)' $$log || { tail -20 $$log; echo "unit-meco: $$top gave no pass line"; exit 1; }; \
	  echo "unit-meco: $$top passed"; \
	done

# Sign-off bench, coverage and mutants of the release 1.3 top
bench-meco: meco-src
	$(SIGNOFF) run signoff/bdu_metal_eco.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/bdu_metal_eco_bench

mutants-meco: meco-src
	$(SIGNOFF) run signoff/bdu_metal_eco.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/bdu_metal_eco_mutants

# Hand mutants of the release 1.3 change, one copy at a time on 4 cores
.PHONY: mutants-meco-hand
mutants-meco-hand: meco-src
	$(PYTHON) tests/mutants/release_1_3.py --out $(BUILD)/meco_mutants

# ======================================================================
# tests.mk : model, unit and bench checks of release 1.1
# ======================================================================

ECO_CASES      := tests/cases/eco
ECO_UNIT_DIR   := $(BUILD)/unit/eco
ECO_UNIT_TESTS := hub_tb:$(ECO_SRC)/tb/unit/hub_tb.f

.PHONY: model-check-eco unit-eco bench-eco mutants-eco

# Patched model and the cases it writes
model-check-eco: eco-src
	$(PYTHON) $(ECO_SRC)/model/test_model.py
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --check --out $(ECO_CASES)

# Patched unit tests in the simulator, judged as the release 1.0 ones
unit-eco: eco-src
	mkdir -p $(ECO_UNIT_DIR)
	for entry in $(ECO_UNIT_TESTS); do \
	  top=$${entry%%:*}; list=$${entry#*:}; log=$(ECO_UNIT_DIR)/$$top.log; \
	  $(call sim_run,$$list,$$top,1) > $$log 2>&1 || { tail -20 $$log; echo "unit-eco: $$top failed"; exit 1; }; \
	  grep -Eq '(BENCH PASS|^PASS|passed, 0 failed)' $$log || { tail -20 $$log; echo "unit-eco: $$top gave no pass line"; exit 1; }; \
	  echo "unit-eco: $$top passed"; \
	done

# Sign-off bench, coverage and mutants of the patched top
bench-eco: eco-src
	$(SIGNOFF) run signoff/bdu_eco.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/bdu_eco_bench

mutants-eco: eco-src
	$(SIGNOFF) run signoff/bdu_eco.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/bdu_eco_mutants

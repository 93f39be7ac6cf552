# ======================================================================
# bench_reset.mk : reset checks of the top-level bench at any period
# ======================================================================
# The grade's bench (the bench of release 1.3 on the grade's sources) in
# the simulator, outside sign-off: the directed drops on clk edges, every
# sign-off run at four periods, and the two bad copies whose outputs
# clear late in reset.

BENCH_RESET_DIR     := $(BUILD)/bench_reset
BENCH_RESET_CASES   := tests/cases/metal_eco
BENCH_RESET_JOBS    := 6
BENCH_EDGE_PERIODS  := 7.27 7.30 8.0
BENCH_PERIODS       := 7.27 7.30 7.40 8.0
BENCH_SIGNOFF_TESTS := workload phases stalls reset_core reset_apb reset_both framing monitor calib pings config \
                       registers
BENCH_EXTRA_TESTS   := owed release_gap reset_edges
BENCH_RESET_TESTS   := reset_core reset_apb reset_both release_gap reset_edges
BENCH_RESET_SEEDS   := 1 2 3

# bench_list: RTL file list, output list
bench_list = mkdir -p $(dir $(2)) && printf '%s\n' -f tb/kit_models.f -f $(1) $(FAST_SRC)/tb/bdu_tb_pkg.sv \
             $(FAST_SRC)/tb/bdu_tb.sv > $(2)

# bench_runs: file list, log folder, lines of "period test seed". Each run
# is judged by its BENCH PASS line; the table lists every run.
define bench_runs
	mkdir -p $(2)
	printf '%s\n' $(3) | paste -d' ' - - - | xargs -P $(BENCH_RESET_JOBS) -n 3 sh -c \
	  '$(call sim_run,$(1),bdu_tb,1) +test=$$1 +seed=$$2 +case_dir=$(BENCH_RESET_CASES) +period_ns=$$0 \
	     > $(2)/$$1_$$0_$$2.log 2>&1; true'
	@status=0; for log in $(2)/*.log; do \
	  if grep -q '^BENCH PASS' $$log; then echo "pass  $$(basename $$log .log)"; \
	  else echo "FAIL  $$(basename $$log .log): $$(grep -m1 -E 'BENCH ERROR|Error|error' $$log)"; status=1; fi; \
	done | tee $(2)/table.txt; ! grep -q '^FAIL' $(2)/table.txt
endef

.PHONY: bench-edges-fast bench-periods-fast bench-reset-bad-fast
bench-edges-fast: $(FAST_APPLIED)
	$(call bench_list,$(FAST_SRC)/bdu_full.f,$(BENCH_RESET_DIR)/fast.f)
	rm -rf $(BENCH_RESET_DIR)/edges
	$(call bench_runs,$(BENCH_RESET_DIR)/fast.f,$(BENCH_RESET_DIR)/edges,$(foreach period,$(BENCH_EDGE_PERIODS),$(period) reset_edges 0))
	@grep -h 'NOTE reset_edges' $(BENCH_RESET_DIR)/edges/*.log | head -9

# Every sign-off run and the bench's other runs at four periods, and the
# reset runs again from three more seeds, which draw other pclk phases.
# At 7.30 ns with pclk's phase at 3.65 ns, the release sweep drops rst_n
# on a rising clk edge after every pclk edge m of 62 modulo 73.
bench-periods-fast: $(FAST_APPLIED)
	$(call bench_list,$(FAST_SRC)/bdu_full.f,$(BENCH_RESET_DIR)/fast.f)
	rm -rf $(BENCH_RESET_DIR)/periods
	mkdir -p $(BENCH_RESET_DIR)/periods
	$(call sim_run,$(BENCH_RESET_DIR)/fast.f,bdu_tb,1) +test=release_gap +pclk_phase_ns=3.65 \
	  +case_dir=$(BENCH_RESET_CASES) +period_ns=7.30 > $(BENCH_RESET_DIR)/periods/release_gap_7.30_phase3.65.log 2>&1 || true
	$(call bench_runs,$(BENCH_RESET_DIR)/fast.f,$(BENCH_RESET_DIR)/periods,\
	  $(foreach period,$(BENCH_PERIODS),$(foreach test,$(BENCH_SIGNOFF_TESTS) $(BENCH_EXTRA_TESTS),$(period) $(test) 0) \
	    $(foreach test,$(BENCH_RESET_TESTS),$(foreach seed,$(BENCH_RESET_SEEDS),$(period) $(test) $(seed)))))

# Each bad copy must fail with the message of a check at the clk edges.
# The checks at the falling edge are judged in paths with no
# check_outputs_cleared: bf_ready by the bare drops of the release sweep,
# det_valid by the drops during a readout of the directed run. The check
# at the rising edge is judged by the resets in traffic of reset_both
# (bf_ready) and of reset_core (det_valid).
# bad_bench: kind, test, message
define bad_bench
	$(PYTHON) tests/cases/bench_reset/bad_copy.py $(1) $(FAST_SRC)/rtl $(BENCH_RESET_DIR)/bad_$(1)/rtl
	sed -e 's#^$(FAST_SRC)/rtl/#$(BENCH_RESET_DIR)/bad_$(1)/rtl/#' $(FAST_SRC)/bdu_full.f > $(BENCH_RESET_DIR)/bad_$(1)/bdu_full.f
	$(call bench_list,$(BENCH_RESET_DIR)/bad_$(1)/bdu_full.f,$(BENCH_RESET_DIR)/bad_$(1)/bench.f)
	$(call sim_run,$(BENCH_RESET_DIR)/bad_$(1)/bench.f,bdu_tb,1) +test=$(2) +case_dir=$(BENCH_RESET_CASES) \
	  +period_ns=7.27 > $(BENCH_RESET_DIR)/bad_$(1)/$(2).log 2>&1 || true
	grep -q '^BENCH FAIL' $(BENCH_RESET_DIR)/bad_$(1)/$(2).log \
	  || { tail -5 $(BENCH_RESET_DIR)/bad_$(1)/$(2).log; echo "bench-reset-bad: the $(1) copy passed $(2)"; exit 1; }
	grep -q 'BENCH ERROR.*$(3)' $(BENCH_RESET_DIR)/bad_$(1)/$(2).log \
	  || { grep 'BENCH ERROR' $(BENCH_RESET_DIR)/bad_$(1)/$(2).log; echo "bench-reset-bad: no '$(3)' for the $(1) copy in $(2)"; exit 1; }
	@grep -m1 'BENCH ERROR.*$(3)' $(BENCH_RESET_DIR)/bad_$(1)/$(2).log
endef

bench-reset-bad-fast: $(FAST_APPLIED)
	$(call bad_bench,bf_ready,release_gap,bf_ready is not low while rst_n is low)
	$(call bad_bench,det_valid,reset_edges,det_valid is not low while rst_n is low)
	$(call bad_bench,bf_ready,reset_both,pair accepted at a rising clk edge while rst_n is low)
	$(call bad_bench,det_valid,reset_core,detection record taken at a rising clk edge while rst_n is low)
	@echo "bench-reset-bad: every bad copy refused by the checks at the clk edges"

# ======================================================================
# ping_gap.mk : ping gap test at K = 4 and 6
# ======================================================================

PING_GAP_DIR     := $(BUILD)/ping_gap
PING_GAP_LAGS    := 4 6
PING_GAP_GEN     := tests/cases/ping_gap/gen_ping_gap.py
PING_GAP_BAD_RTL := $(PING_GAP_DIR)/bad_rtl/slice_detect.sv
PING_GAP_MESSAGE := ping 0 beam 0: record

# ping_gap_build: K, folder, slice_detect source. The package with K lags,
# a file list that takes it in place of rtl/bdu_pkg.sv, and the cases.
define ping_gap_build
	rm -rf $(2) && mkdir -p $(2)
	sed -e 's/^\(  localparam int LAGS *= \)[0-9]*;/\1$(1);/' rtl/bdu_pkg.sv > $(2)/bdu_pkg.sv
	grep -Eq '^  localparam int LAGS += $(1);' $(2)/bdu_pkg.sv \
	  || { echo "ping-gap: no LAGS line to set in rtl/bdu_pkg.sv"; exit 1; }
	sed -e 's#^rtl/bdu_pkg\.sv$$#$(2)/bdu_pkg.sv#' -e 's#^rtl/slice_detect\.sv$$#$(3)#' rtl/bdu.f > $(2)/bdu.f
	grep -qx '$(2)/bdu_pkg.sv' $(2)/bdu.f && grep -qx '$(3)' $(2)/bdu.f \
	  || { echo "ping-gap: rtl/bdu.f no longer lists the package and the detector"; exit 1; }
	printf '%s\n' -f tb/kit_models.f -f $(2)/bdu.f tb/unit/ping_gap_tb.sv > $(2)/ping_gap.f
	$(PYTHON) $(PING_GAP_GEN) --lags $(1) --out $(2)
endef

# ping_gap_run: folder; the status is the caller's
ping_gap_run = $(call sim_run,$(1)/ping_gap.f,ping_gap_tb,1) +case_dir=$(1) > $(1)/ping_gap.log 2>&1

# ping_gap_good: K
define ping_gap_good
	$(call ping_gap_build,$(1),$(PING_GAP_DIR)/good_k$(1),rtl/slice_detect.sv)
	$(call ping_gap_run,$(PING_GAP_DIR)/good_k$(1)) \
	  || { tail -20 $(PING_GAP_DIR)/good_k$(1)/ping_gap.log; echo "unit-ping-gap: K = $(1) failed"; exit 1; }
	grep -q '^PASS ping_gap_tb K = $(1) ' $(PING_GAP_DIR)/good_k$(1)/ping_gap.log \
	  || { tail -20 $(PING_GAP_DIR)/good_k$(1)/ping_gap.log; echo "unit-ping-gap: K = $(1) gave no pass line"; exit 1; }
	@grep -h -e '^NOTE ping 0 beam 0' -e '^PASS' $(PING_GAP_DIR)/good_k$(1)/ping_gap.log

endef

# ping_gap_bad: K. The detector's copy has a fixed end-of-ping delay of 42
# cycles, right at K = 8 only: with the hub's registered end, the fixed 43
# of the detector before its delay followed K. The run must fail through
# the bench's own check of beam 0, not through a compile error or the
# watchdog.
define ping_gap_bad
	$(call ping_gap_build,$(1),$(PING_GAP_DIR)/bad_k$(1),$(PING_GAP_BAD_RTL))
	! $(call ping_gap_run,$(PING_GAP_DIR)/bad_k$(1)) \
	  || { tail -20 $(PING_GAP_DIR)/bad_k$(1)/ping_gap.log; echo "unit-ping-gap-bad: K = $(1) passed"; exit 1; }
	grep -q '^ERROR .*$(PING_GAP_MESSAGE)' $(PING_GAP_DIR)/bad_k$(1)/ping_gap.log \
	  && grep -q 'FAIL ping_gap_tb K = $(1) gap 2: [0-9]* errors' $(PING_GAP_DIR)/bad_k$(1)/ping_gap.log \
	  || { tail -20 $(PING_GAP_DIR)/bad_k$(1)/ping_gap.log; echo "unit-ping-gap-bad: K = $(1) failed without refusing beam 0"; exit 1; }
	@grep -h -m1 '^ERROR .*$(PING_GAP_MESSAGE)' $(PING_GAP_DIR)/bad_k$(1)/ping_gap.log
	@grep -h 'FAIL ping_gap_tb' $(PING_GAP_DIR)/bad_k$(1)/ping_gap.log

endef

.PHONY: unit-ping-gap unit-ping-gap-bad
unit-ping-gap:
	$(foreach lags,$(PING_GAP_LAGS),$(call ping_gap_good,$(lags)))
	@echo "unit-ping-gap: K = $(PING_GAP_LAGS) passed"

unit-ping-gap-bad:
	rm -rf $(dir $(PING_GAP_BAD_RTL)) && mkdir -p $(dir $(PING_GAP_BAD_RTL))
	sed -e 's/^\(  localparam int END_DELAY = \)34 + LAGS;$$/\142;/' rtl/slice_detect.sv > $(PING_GAP_BAD_RTL)
	grep -qx '  localparam int END_DELAY = 42;' $(PING_GAP_BAD_RTL) \
	  || { echo "unit-ping-gap-bad: no END_DELAY = 34 + LAGS line in rtl/slice_detect.sv"; exit 1; }
	$(foreach lags,$(PING_GAP_LAGS),$(call ping_gap_bad,$(lags)))
	@echo "unit-ping-gap-bad: the fixed delay of 42 refused at K = $(PING_GAP_LAGS)"

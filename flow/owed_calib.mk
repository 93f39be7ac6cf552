# ======================================================================
# owed_calib.mk : owed-ping calibration test at K = 4, 6 and 8
# ======================================================================

OWED_CALIB_DIR      := $(BUILD)/owed_calib
OWED_CALIB_LAGS     := 4 6 8
OWED_CALIB_GEN      := tests/cases/owed_calib/gen_owed_calib.py
OWED_CALIB_PATCH    := tests/cases/owed_calib/before_mend.patch
OWED_CALIB_JOBS     := 6
OWED_CALIB_MESSAGE  := wrong calibration

# The record flags of release 1.3 (clamped, uncalibrated) need the release
# patches on the RTL and the model, in this order
OWED_CALIB_RELEASE  := eco/rtl.patch eco/model.patch eco/1.3/rtl.patch eco/1.3/model.patch

# Sweep of B's end against the permit toggle, one simulation for each
# chunk of points (first:last, in cycles before the toggle)
OWED_CALIB_CHUNKS   := -4:31 32:68

# ----------------------------------------------------------------------
# Sources, builds and jobs
# ----------------------------------------------------------------------

# owed_calib_src: folder, extra patch applied first (or nothing). A copy
# of rtl/ and model/ with the release patches, each without fuzz.
define owed_calib_src
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl model $(1)/
	for patch in $(2) $(OWED_CALIB_RELEASE); do \
	  log=$(1)/$$(echo $$patch | tr / _).log; \
	  patch -p1 -F0 -d $(1) --no-backup-if-mismatch < $$patch > $$log 2>&1 \
	    || { cat $$log; echo "owed-calib: $$patch no longer applies"; exit 1; }; \
	  ! grep -q fuzz $$log || { cat $$log; echo "owed-calib: $$patch applies only with fuzz"; exit 1; }; \
	done

endef

# owed_calib_build: K, folder, source folder. The package with K lags, a
# file list of the patched RTL that takes it in place of its own, and the
# case written by the patched model.
define owed_calib_build
	rm -rf $(2) && mkdir -p $(2)
	sed -e 's/^\(  localparam int LAGS *= \)[0-9]*;/\1$(1);/' $(3)/rtl/bdu_pkg.sv > $(2)/bdu_pkg.sv
	grep -Eq '^  localparam int LAGS += $(1);' $(2)/bdu_pkg.sv \
	  || { echo "owed-calib: no LAGS line to set in $(3)/rtl/bdu_pkg.sv"; exit 1; }
	sed -e 's#^rtl/bdu_pkg\.sv$$#$(2)/bdu_pkg.sv#' -e 's#^rtl/#$(3)/rtl/#' rtl/bdu.f > $(2)/bdu.f
	grep -qx '$(2)/bdu_pkg.sv' $(2)/bdu.f && grep -qx '$(3)/rtl/bdu_detbuf.sv' $(2)/bdu.f \
	  || { echo "owed-calib: rtl/bdu.f no longer lists the package and the buffer"; exit 1; }
	printf '%s\n' -f tb/kit_models.f -f $(2)/bdu.f tb/unit/owed_calib_tb.sv > $(2)/owed_calib.f
	$(PYTHON) $(OWED_CALIB_GEN) --lags $(1) --model $(3)/model --out $(2)

endef

# owed_calib_runs: folders, job list. One line a run: folder, first, last,
# log name; the status goes to a file beside the log.
OWED_CALIB_RUN = $(call sim_run,$$1/owed_calib.f,owed_calib_tb,1) +case_dir=$$1 +first=$$2 +last=$$3 \
                 > $$1/$$4.log 2>&1; echo $$? > $$1/$$4.rc

define owed_calib_runs
	rm -f $(2)
	$(foreach folder,$(1),$(foreach chunk,$(OWED_CALIB_CHUNKS),echo '$(folder) $(subst :, ,$(chunk)) sweep_$(subst :,_,$(chunk))' >> $(2);))
	xargs -P $(OWED_CALIB_JOBS) -L 1 bash -c '$(OWED_CALIB_RUN)' run < $(2)
endef

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: unit-owed-calib unit-owed-calib-bad
unit-owed-calib:
	$(call owed_calib_src,$(OWED_CALIB_DIR)/good_src,)
	$(foreach lags,$(OWED_CALIB_LAGS),$(call owed_calib_build,$(lags),$(OWED_CALIB_DIR)/good_k$(lags),$(OWED_CALIB_DIR)/good_src))
	$(call owed_calib_runs,$(foreach lags,$(OWED_CALIB_LAGS),$(OWED_CALIB_DIR)/good_k$(lags)),$(OWED_CALIB_DIR)/good_jobs.txt)
	status=0; \
	while read folder first last name; do \
	  if [ "$$(cat $$folder/$$name.rc 2>/dev/null)" = 0 ] && grep -q '^PASS owed_calib_tb K = ' $$folder/$$name.log; then \
	    grep -h '^PASS owed_calib_tb' $$folder/$$name.log; \
	  else \
	    tail -20 $$folder/$$name.log; echo "unit-owed-calib: $$name in $$folder failed"; status=1; \
	  fi; \
	done < $(OWED_CALIB_DIR)/good_jobs.txt; \
	exit $$status
	@echo "unit-owed-calib: K = $(OWED_CALIB_LAGS) passed"

# A sweep point passes before the mend wherever A is sent dropped or B
# and C do not both end ahead of the toggle, so single runs may pass. Each
# failing run must end with the sweep's FAIL line, not the watchdog's or a
# compile error, and with the named message alone, so that every planned
# edge was met. Each K must give the message.
unit-owed-calib-bad:
	$(call owed_calib_src,$(OWED_CALIB_DIR)/bad_src,$(OWED_CALIB_PATCH))
	$(foreach lags,$(OWED_CALIB_LAGS),$(call owed_calib_build,$(lags),$(OWED_CALIB_DIR)/bad_k$(lags),$(OWED_CALIB_DIR)/bad_src))
	$(call owed_calib_runs,$(foreach lags,$(OWED_CALIB_LAGS),$(OWED_CALIB_DIR)/bad_k$(lags)),$(OWED_CALIB_DIR)/bad_jobs.txt)
	status=0; \
	while read folder first last name; do \
	  log=$$folder/$$name.log; \
	  if [ "$$(cat $$folder/$$name.rc 2>/dev/null)" = 0 ] && grep -q '^PASS owed_calib_tb K = ' $$log; then \
	    grep -h '^PASS owed_calib_tb' $$log; \
	  elif [ "$$(cat $$folder/$$name.rc 2>/dev/null)" = 0 ] || grep -q '^PASS' $$log \
	       || ! grep -q 'FAIL owed_calib_tb K = [0-9]* sweep ' $$log; then \
	    tail -20 $$log; echo "unit-owed-calib-bad: $$name in $$folder failed without the bench's own check"; status=1; \
	  elif grep '^ERROR ' $$log | grep -v '$(OWED_CALIB_MESSAGE)\|wrong records in all' | grep -q .; then \
	    grep '^ERROR ' $$log | grep -v '$(OWED_CALIB_MESSAGE)\|wrong records in all' | head -3; \
	    echo "unit-owed-calib-bad: $$name in $$folder failed through other checks"; status=1; \
	  else \
	    grep -h 'FAIL owed_calib_tb' $$log; \
	  fi; \
	done < $(OWED_CALIB_DIR)/bad_jobs.txt; \
	for lags in $(OWED_CALIB_LAGS); do \
	  folder=$(OWED_CALIB_DIR)/bad_k$$lags; \
	  failed=$$(cat $$folder/sweep_*.log | grep -c '^POINT .*: A .*, [1-9][0-9]* errors' || true); \
	  total=$$(cat $$folder/sweep_*.log | grep -c '^POINT ' || true); \
	  points=$$(cat $$folder/sweep_*.log | sed -n 's/^POINT K = [0-9]* d = \(-*[0-9]*\): .*, [1-9][0-9]* errors$$/\1/p' | tr '\n' ' ' | sed 's/ $$//'); \
	  printf 'unit-owed-calib-bad: K = %s, %s of %s points failed (d = %s)\n' $$lags $$failed $$total "$$points"; \
	  grep -h -m1 '^ERROR .*$(OWED_CALIB_MESSAGE)' $$folder/sweep_*.log | head -1; \
	  grep -q '^ERROR .*$(OWED_CALIB_MESSAGE)' $$folder/sweep_*.log \
	    || { echo "unit-owed-calib-bad: K = $$lags never gave '$(OWED_CALIB_MESSAGE)'"; status=1; }; \
	done; \
	exit $$status
	@echo "unit-owed-calib-bad: the RTL before the mend refused at K = $(OWED_CALIB_LAGS)"

# ======================================================================
# lost_ping.mk : lost ping test at K = 4, 6 and 8
# ======================================================================

LOST_PING_DIR       := $(BUILD)/lost_ping
LOST_PING_LAGS      := 4 6 8
LOST_PING_BAD_LAGS  := 4 6 8
LOST_PING_GEN       := tests/cases/lost_ping/gen_lost_ping.py
LOST_PING_PATCH     := tests/cases/lost_ping/before_mend.patch
LOST_PING_BAD_RTL   := $(LOST_PING_DIR)/bad_rtl
LOST_PING_JOBS      := 6

# Part 1 cases and the history point: part, case
LOST_PING_CASES     := 1:a 1:b 1:c 2:history
# Sweep of the end of ping X against the permit toggle, one simulation
# for each chunk of points (first:last, in cycles), one-cycle steps
LOST_PING_CHUNKS    := -4:7 8:19 20:31 32:43 44:55 56:64
LOST_PING_STEP      := 1

LOST_PING_PART_1_MESSAGE  := overwritten beam sent as
LOST_PING_PART_2_MESSAGE  := kept ping counted as lost
LOST_PING_HISTORY_MESSAGE := wrong calibration

# ----------------------------------------------------------------------
# Builds and jobs
# ----------------------------------------------------------------------

# lost_ping_build: K, folder, RTL folder. The package with K lags, a file
# list of the RTL folder that takes it in place of its own, and the cases.
define lost_ping_build
	rm -rf $(2) && mkdir -p $(2)
	sed -e 's/^\(  localparam int LAGS *= \)[0-9]*;/\1$(1);/' $(3)/bdu_pkg.sv > $(2)/bdu_pkg.sv
	grep -Eq '^  localparam int LAGS += $(1);' $(2)/bdu_pkg.sv \
	  || { echo "lost-ping: no LAGS line to set in $(3)/bdu_pkg.sv"; exit 1; }
	sed -e 's#^rtl/bdu_pkg\.sv$$#$(2)/bdu_pkg.sv#' -e 's#^rtl/#$(3)/#' rtl/bdu.f > $(2)/bdu.f
	grep -qx '$(2)/bdu_pkg.sv' $(2)/bdu.f && grep -qx '$(3)/slice_detect.sv' $(2)/bdu.f \
	  && grep -qx '$(3)/bdu_detbuf.sv' $(2)/bdu.f \
	  || { echo "lost-ping: rtl/bdu.f no longer lists the package, the detector and the buffer"; exit 1; }
	printf '%s\n' -f tb/kit_models.f -f $(2)/bdu.f tb/unit/lost_ping_tb.sv > $(2)/lost_ping.f
	$(PYTHON) $(LOST_PING_GEN) --lags $(1) --out $(2)

endef

# lost_ping_jobs: folder, job list. One line a run: folder, part, case,
# first, last, step, log name.
define lost_ping_jobs
	$(foreach item,$(LOST_PING_CASES),echo '$(1) $(subst :, ,$(item)) 0 0 1 part$(subst :,_,$(item))' >> $(2);)
	$(foreach chunk,$(LOST_PING_CHUNKS),echo '$(1) 2 sweep $(subst :, ,$(chunk)) $(LOST_PING_STEP) sweep_$(subst :,_,$(chunk))' >> $(2);)

endef

# One run of the job list, with its positional fields; the status goes to
# a file beside the log, for the checks below
LOST_PING_RUN = $(call sim_run,$$1/lost_ping.f,lost_ping_tb,1) +case_dir=$$1 +part=$$2 +case=$$3 \
                +first=$$4 +last=$$5 +step=$$6 > $$1/$$7.log 2>&1; echo $$? > $$1/$$7.rc

# lost_ping_runs: folders, job list
define lost_ping_runs
	rm -f $(2)
	$(foreach folder,$(1),$(call lost_ping_jobs,$(folder),$(2)))
	xargs -P $(LOST_PING_JOBS) -L 1 bash -c '$(LOST_PING_RUN)' run < $(2)
endef

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: unit-lost-ping unit-lost-ping-bad
unit-lost-ping:
	mkdir -p $(LOST_PING_DIR)
	$(foreach lags,$(LOST_PING_LAGS),$(call lost_ping_build,$(lags),$(LOST_PING_DIR)/good_k$(lags),rtl))
	$(call lost_ping_runs,$(foreach lags,$(LOST_PING_LAGS),$(LOST_PING_DIR)/good_k$(lags)),$(LOST_PING_DIR)/good_jobs.txt)
	status=0; \
	while read folder part case first last step name; do \
	  if [ "$$(cat $$folder/$$name.rc 2>/dev/null)" = 0 ] && grep -q '^PASS lost_ping_tb K = ' $$folder/$$name.log; then \
	    grep -h '^PASS lost_ping_tb' $$folder/$$name.log; \
	  else \
	    tail -20 $$folder/$$name.log; echo "unit-lost-ping: $$name in $$folder failed"; status=1; \
	  fi; \
	done < $(LOST_PING_DIR)/good_jobs.txt; \
	exit $$status
	@echo "unit-lost-ping: K = $(LOST_PING_LAGS) passed"

# Every run on the RTL before the mend must fail through the bench's own
# checks: its FAIL line, not the watchdog's or a compile error, and the
# named message of its part. Some sweep points fail like part 1 only, so
# the part 2 message is asked of the sweep at each K as a whole.
unit-lost-ping-bad:
	rm -rf $(LOST_PING_BAD_RTL) && mkdir -p $(LOST_PING_BAD_RTL)
	cp -r rtl $(LOST_PING_BAD_RTL)/rtl
	cd $(LOST_PING_BAD_RTL) && patch -p1 -F0 --no-backup-if-mismatch < $(CURDIR)/$(LOST_PING_PATCH) \
	  || { echo "unit-lost-ping-bad: $(LOST_PING_PATCH) no longer applies to rtl/"; exit 1; }
	$(foreach lags,$(LOST_PING_BAD_LAGS),$(call lost_ping_build,$(lags),$(LOST_PING_DIR)/bad_k$(lags),$(LOST_PING_BAD_RTL)/rtl))
	$(call lost_ping_runs,$(foreach lags,$(LOST_PING_BAD_LAGS),$(LOST_PING_DIR)/bad_k$(lags)),$(LOST_PING_DIR)/bad_jobs.txt)
	status=0; \
	while read folder part case first last step name; do \
	  log=$$folder/$$name.log; \
	  case $$case in \
	    sweep)   message='$(LOST_PING_PART_1_MESSAGE)\|$(LOST_PING_PART_2_MESSAGE)' ;; \
	    history) message='$(LOST_PING_HISTORY_MESSAGE)' ;; \
	    *)       message='$(LOST_PING_PART_1_MESSAGE)' ;; \
	  esac; \
	  if [ "$$(cat $$folder/$$name.rc 2>/dev/null)" = 0 ] || grep -q '^PASS' $$log; then \
	    echo "unit-lost-ping-bad: $$name in $$folder passed"; status=1; \
	  elif grep -q 'FAIL lost_ping_tb K = [0-9]* part ' $$log && grep -q "^ERROR .*\($$message\)" $$log; then \
	    grep -h -m1 "^ERROR .*\($$message\)" $$log; \
	    printf '%-56s %6d\n' "$$name messages: $(LOST_PING_PART_1_MESSAGE)" "$$(grep -c '$(LOST_PING_PART_1_MESSAGE)' $$log)" \
	      "$$name messages: $(LOST_PING_PART_2_MESSAGE)" "$$(grep -c '$(LOST_PING_PART_2_MESSAGE)' $$log)" \
	      "$$name messages: $(LOST_PING_HISTORY_MESSAGE)" "$$(grep -c '$(LOST_PING_HISTORY_MESSAGE)' $$log)"; \
	    grep -h 'FAIL lost_ping_tb' $$log; \
	  else \
	    tail -20 $$log; echo "unit-lost-ping-bad: $$name in $$folder failed without the bench's own check"; status=1; \
	  fi; \
	done < $(LOST_PING_DIR)/bad_jobs.txt; \
	for lags in $(LOST_PING_BAD_LAGS); do \
	  grep -q '^ERROR .*$(LOST_PING_PART_2_MESSAGE)' $(LOST_PING_DIR)/bad_k$$lags/sweep_*.log \
	    || { echo "unit-lost-ping-bad: K = $$lags sweep never counted a kept ping as lost"; status=1; }; \
	done; \
	exit $$status
	@echo "unit-lost-ping-bad: the RTL before the mend refused at K = $(LOST_PING_BAD_LAGS)"

# ----------------------------------------------------------------------
# Hand mutants of the mend
# ----------------------------------------------------------------------
# Each copy of rtl/ undoes one part of the mend, and its run at K = 8
# must fail through the bench's own message. The first is the sign-off's
# surviving mutant of the slice (the front compare stuck at 1); the sweep
# of the second takes the points d = 1 to 4 alone.

# lost_ping_mutant: name, file, sed edit, part, case, message
define lost_ping_mutant
	rm -rf $(LOST_PING_DIR)/mutant_$(1) && mkdir -p $(LOST_PING_DIR)/mutant_$(1)
	cp -r rtl $(LOST_PING_DIR)/mutant_$(1)/rtl
	sed -i -e '$(3)' $(LOST_PING_DIR)/mutant_$(1)/rtl/$(2)
	! cmp -s rtl/$(2) $(LOST_PING_DIR)/mutant_$(1)/rtl/$(2) \
	  || { echo "unit-lost-ping-mutants: the edit of $(1) changes nothing in rtl/$(2)"; exit 1; }
	$(call lost_ping_build,8,$(LOST_PING_DIR)/mutant_$(1)/k8,$(LOST_PING_DIR)/mutant_$(1)/rtl)
	! $(call sim_run,$(LOST_PING_DIR)/mutant_$(1)/k8/lost_ping.f,lost_ping_tb,1) +case_dir=$(LOST_PING_DIR)/mutant_$(1)/k8 \
	    +part=$(4) +case=$(5) $(if $(filter sweep,$(5)),+first=1 +last=4 +step=1) > $(LOST_PING_DIR)/mutant_$(1)/run.log 2>&1 \
	  || { tail -20 $(LOST_PING_DIR)/mutant_$(1)/run.log; echo "unit-lost-ping-mutants: $(1) passed"; exit 1; }
	grep -q 'FAIL lost_ping_tb K = 8 part $(4) ' $(LOST_PING_DIR)/mutant_$(1)/run.log \
	  && grep -q '^ERROR .*$(6)' $(LOST_PING_DIR)/mutant_$(1)/run.log \
	  || { tail -20 $(LOST_PING_DIR)/mutant_$(1)/run.log; echo "unit-lost-ping-mutants: $(1) failed without its message"; exit 1; }
	@echo "unit-lost-ping-mutants: $(1) caught, $$(grep -m1 '^ERROR .*$(6)' $(LOST_PING_DIR)/mutant_$(1)/run.log)"

endef

.PHONY: unit-lost-ping-mutants
unit-lost-ping-mutants:
	$(call lost_ping_mutant,front_compare,slice_detect.sv,s/fresh_write && fresh_front > front_pending/fresh_write/,1,c,$(LOST_PING_PART_1_MESSAGE))
	$(call lost_ping_mutant,every_end,bdu_detbuf.sv,s/end_kept   <= ping_owed;/end_kept   <= ping_end;/,2,sweep,$(LOST_PING_PART_2_MESSAGE))
	$(call lost_ping_mutant,history_every_end,bdu_detbuf.sv,s/\.enable      (ping_owed)/.enable      (ping_end)/,2,history,$(LOST_PING_HISTORY_MESSAGE))

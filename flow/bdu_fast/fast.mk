# ======================================================================
# fast.mk : release 1.4, the 137.5 MHz grade (bdu_slice_fast, bdu_fast)
# ======================================================================
# The grade's sources are those of release 1.3 with the files of fast/rtl
# put in their place. Its levels are built by this Makefile's own recipe
# for the slice and the top, run again with the grade's sources,
# constraints and settings files, in a build folder of its own.

FAST_BUILD      := $(BUILD)/fast
FAST_SRC        := $(FAST_BUILD)/src
FAST_STAMPS     := $(FAST_BUILD)/stamps
FAST_RTL        := $(sort $(wildcard fast/rtl/*.sv))
FAST_APPLIED    := $(FAST_SRC)/applied.txt

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
# Each file of fast/rtl must replace a file of the release 1.3 sources.
$(FAST_STAMPS)/src.sha: FORCE | $(MECO_APPLIED)
	$(call stamp,$(MECO_APPLIED) $(shell find $(MECO_SRC)/rtl $(MECO_SRC)/tb $(MECO_SRC)/model -type f 2>/dev/null | LC_ALL=C sort) \
	  $(FAST_RTL) rtl/slice.f $(TOP_F) rtl/bdu.f,)

$(FAST_APPLIED): $(FAST_STAMPS)/src.sha
	rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)
	cp -r $(MECO_SRC)/rtl $(MECO_SRC)/tb $(MECO_SRC)/model $(FAST_SRC)/
	for file in $(FAST_RTL); do \
	  test -f $(FAST_SRC)/rtl/$$(basename $$file) || { echo "fast-src: $$file replaces no release 1.3 file"; exit 1; }; \
	  cp $$file $(FAST_SRC)/rtl/; \
	done
	sed -e 's#^rtl/#$(FAST_SRC)/rtl/#' rtl/slice.f > $(FAST_SRC)/slice.f
	sed -e 's#^rtl/#$(FAST_SRC)/rtl/#' $(TOP_F) > $(FAST_SRC)/bdu_top.f
	sed -e 's#^rtl/#$(FAST_SRC)/rtl/#' rtl/bdu.f > $(FAST_SRC)/bdu_full.f
	printf '%s\n' $(FAST_RTL) > $@

.PHONY: fast-src
fast-src: $(FAST_APPLIED)

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------
# The grade's variables of the recipe (settings.mk) are part of every
# stage's inputs, so that a change there redoes the stages it touches.
FAST_SETTINGS   := flow/bdu_fast/settings.mk
include $(FAST_SETTINGS)

# fast_make: targets of the recipe, run for the grade
fast_make = $(MAKE) --no-print-directory $(FAST_VARS) $(1)

# The slice level is the grade's slice with the spare stage of release
# 1.2 on its final database, the top level the grade's top with the same
# stage; each level's views are made from its own final database.
.PHONY: place-slice-fast final-slice-fast place-fast final-fast
place-slice-fast: $(FAST_APPLIED)
	$(call fast_make,place-slice)

final-slice-fast: $(FAST_APPLIED)
	$(call fast_make,final-slice views-slice final-slice-spares views-slice-spares)

# The top's pins and frozen checks start from the final release 1.3 top,
# which is built in the order of make signoff, since some earlier stages
# read views that no prerequisite of theirs names.
FAST_START_LEVELS := final-slice views-slice final-top final-eco final-slice-spares views-slice-spares final-spares final-meco

place-fast: $(FAST_APPLIED) $(FAST_START_LEVELS)
	$(call fast_make,place-top)

final-fast: $(FAST_APPLIED) $(FAST_START_LEVELS)
	$(call fast_make,final-top final-spares)

# ----------------------------------------------------------------------
# Path record
# ----------------------------------------------------------------------
# The classes of paths that bound the grade (scripts/path_record.tcl), at
# the slow corner in func, at each stage of both levels: placement (ideal
# clocks), clock tree, global route and the final layout with its
# extraction. Run in the recipe's own variables, so that it reads the
# grade's databases.
RECORD_DIR       = $(BUILD)/path_record
# path_record: level (slice or top), stage, database, SDC, libraries, parasitics, clocks
define path_record
	mkdir -p $(RECORD_DIR)
	env RECORD_ODB=$(3) RECORD_SDC=$(4) RECORD_LIBS="$(5)" RECORD_PARASITICS=$(6) RECORD_CLOCKS=$(7) RECORD_LEVEL=$(1) \
	    RECORD_SLICE_LATENCY=$$(awk '/^register latency mean/ { print $$NF }' $(SSP_REPORTS)/final_func_slow_clock.txt) \
	    RECORD_BC_BUDGET=$$(awk '$$1 == "set" && $$2 == "bc_arrival" { print $$3 }' $(SLICE_SDC)) \
	    RECORD_OUT=$(RECORD_DIR)/$(1)_$(2).txt PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_run,scripts/path_record.tcl,$(RECORD_DIR)/$(1)_$(2).log)
endef

.PHONY: path-record path-record-fast
path-record:
	$(call path_record,slice,placed,$(SLICE_PLACED),$(SLICE_SDC),$(SLICE_LIBS_slow),placement,ideal)
	$(call path_record,slice,cts,$(SLICE_CTS),$(SLICE_SDC),$(SLICE_LIBS_slow),placement,propagated)
	$(call path_record,slice,grt,$(SLICE_GRT),$(SLICE_SDC),$(SLICE_LIBS_slow),global_routing,propagated)
	$(call path_record,slice,final,$(SSP_FINAL),$(SLICE_SDC),$(SLICE_LIBS_slow),$(SSP_FINAL_DIR)/bdu_slice_slow.spef,propagated)
	$(call path_record,top,placed,$(TOP_PLACED),$(TOP_SDC),$(TOP_LIBS_slow),placement,ideal)
	$(call path_record,top,cts,$(TOP_CTS),$(TOP_SDC),$(TOP_LIBS_slow),placement,propagated)
	$(call path_record,top,grt,$(TOP_GRT),$(TOP_SDC),$(TOP_LIBS_slow),global_routing,propagated)
	$(call path_record,top,final,$(BSP_FINAL),$(TOP_SDC),$(BSP_LIBS_slow),$(BSP_FINAL_DIR)/bdu_slow.spef,propagated)
	for file in $(RECORD_DIR)/*_*.txt; do echo "== $$file"; cat $$file; done > $(RECORD_DIR)/record.txt
	@cat $(RECORD_DIR)/record.txt

path-record-fast: final-slice-fast final-fast
	$(call fast_make,path-record)

# ----------------------------------------------------------------------
# Own checks of the grade's layouts
# ----------------------------------------------------------------------
# Scan flush, four-state reset (ID of release 1.3) and flat timing at
# 7.27 ns on both final netlists, databases and extractions; the floorplan
# rules, with the slice's starting utilization as a figure in its fixed
# outline; the spare check; no withdrawn memory. Run in the recipe's own
# variables.
FAST_OUTLINE_REASON := the 125 MHz slice's outline, which its 62% starting utilization set

# Feed-through arcs of the final slice, each held to the 0.88 ns that the
# strip's budget gives it (physical design, slice section 8.3)
FAST_ARC_LIMIT      := 0.88

# spare_check_listed: settings, LEFs, report folder, DEF, log folder. The
# spare check of one level, whose misses of the reach rule alone stand in
# signoff/pending under spare-check-fast-reach.
define spare_check_listed
	status=0; $(SPARE_CHECK) --settings $(1) $(2) --report $(3)/spare_check.txt $(4) > $(5)/spare_check.log || status=$$?; \
	  grep -h -E '^(MISS|reach|worst distance|SPARE CHECK)' $(3)/spare_check.txt; \
	  if [ $$status -ne 0 ]; then \
	    test $$status -eq 1 || { cat $(5)/spare_check.log; exit 1; }; \
	    grep -q '^spare-check-fast-reach ' signoff/pending || { echo "spare check: failed, and no row lists it"; exit 1; }; \
	    ! grep '^MISS' $(3)/spare_check.txt | grep -v '^MISS reach:' || { echo "spare check: a miss other than reach"; exit 1; }; \
	    echo "spare check: the reach misses of $(4) are listed in signoff/pending (spare-check-fast-reach)"; \
	  fi
endef

# Broadcast at every slice's west edge of the final top, after that
# slice's registers' mean clock arrival, held to the slice's input budget
FAST_BC_BUDGET       = $(shell awk '$$1 == "set" && $$2 == "bc_arrival" { print $$3 }' constraints/bdu_slice_fast_func.sdc)

# broadcast_check: budget, report (one command line)
broadcast_check = mkdir -p $(dir $(2)) && env RECORD_ODB=$(BSP_FINAL) RECORD_SDC=$(TOP_SDC) RECORD_LIBS="$(BSP_LIBS_slow)" \
                  RECORD_PARASITICS=$(BSP_FINAL_DIR)/bdu_slow.spef RECORD_CLOCKS=propagated RECORD_LEVEL=top \
                  RECORD_BC_BUDGET=$(1) RECORD_OUT=$(2).record PLATFORM_DIR=$(PLATFORM_DIR) \
                  RECORD_SLICE_LATENCY=$$(awk '/^register latency mean/ { print $$NF }' $(SSP_REPORTS)/final_func_slow_clock.txt) \
                  $(call pnr_cmd,scripts/path_record.tcl,$(2).log) \
                  && { echo "broadcast at each slice's west edge, budget $(1) ns after the slice's mean register clock"; \
                       grep '^broadcast at slice' $(2).record; \
                       awk '/^broadcast at slice/ { rows++; if ($$(NF - 1) < 0) over++ } \
                            END { if (rows != 4) { print "verdict FAIL: " rows + 0 " of 4 slices read"; exit } \
                                  print "verdict " (over ? "FAIL: " over " slices over the budget" : "PASS") }' $(2).record; } > $(2) \
                  && cat $(2) && grep -q '^verdict PASS' $(2)

# feed_arcs: limit, report (one command line)
feed_arcs = mkdir -p $(dir $(2)) && env ARCS_ODB=$(SSP_FINAL) ARCS_LIBS="$(SLICE_LIBS_slow)" \
            ARCS_SPEF=$(SSP_FINAL_DIR)/bdu_slice_slow.spef ARCS_LIMIT=$(1) ARCS_OUT=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
            $(call pnr_cmd,scripts/feed_arcs.tcl,$(2).log) \
            && cat $(2) || { cat $(2) $(2).log 2> /dev/null | tail -20; false; }

.PHONY: checks-fast-own checks-fast check-floorplan-fast-bad check-feed-arcs-bad check-broadcast-bad
checks-fast-own:
	$(MAKE) --no-print-directory CHECKS_DIR=$(BUILD)/checks_own SCAN_TRACE_ARGS="--spares spare_" \
	  CHECK_SLICE_NETLIST=$(SSP_FINAL_DIR)/bdu_slice.v CHECK_TOP_NETLIST=$(BSP_FINAL_DIR)/bdu.v \
	  FLAT_TOP_ODB=$(BSP_FINAL) FLAT_SLICE_ODB=$(SSP_FINAL) \
	  FLAT_TOP_SPEF=$(BSP_FINAL_DIR)/bdu_%c.spef FLAT_SLICE_SPEF=$(SSP_FINAL_DIR)/bdu_slice_%c.spef \
	  FOUR_STATE_TOP_DEFINES=-DID_VERSION_2 \
	  scan-flush-slice scan-flush-top four-state-slice four-state-top flat-timing
	$(SLICE_CHECK) --limits signoff/bdu_slice_fast.limits.toml --stage floorplan \
	  --fixed-outline "$(FAST_OUTLINE_REASON)" $(SLICE_DIR)/bdu_slice_floorplan.def
	@# The placed ceiling stands above the grade's own starting utilization
	start=$$($(SLICE_CHECK) --limits signoff/bdu_slice_fast.limits.toml --stage floorplan \
	  --fixed-outline "$(FAST_OUTLINE_REASON)" $(SLICE_DIR)/bdu_slice_floorplan.def \
	  | sed -n 's/^note: slice utilization \([0-9.]*\) at floorplan.*/\1/p'); \
	  test -n "$$start" || { echo "no starting utilization read"; exit 1; }; \
	  $(SLICE_CHECK) --limits signoff/bdu_slice_fast.limits.toml --stage placed --target $$start \
	    --fixed-outline "$(FAST_OUTLINE_REASON)" $(SLICE_DIR)/bdu_slice_placed.def && \
	  $(SLICE_CHECK) --limits signoff/bdu_slice_fast.limits.toml --stage placed --spares spare_ --target $$start \
	    --fixed-outline "$(FAST_OUTLINE_REASON)" --final $(SSP_FINAL_DIR)/bdu_slice.def
	$(TOP_CHECK) --limits signoff/bdu_fast.limits.toml --lef $(SSP_VIEW_DIR)/bdu_slice.lef --stage floorplan \
	  $(TOP_DIR)/bdu_floorplan.def
	$(TOP_CHECK) --limits signoff/bdu_fast.limits.toml --lef $(SSP_VIEW_DIR)/bdu_slice.lef --stage placed \
	  --spares spare_ $(BSP_FINAL_DIR)/bdu.def
	$(call feed_arcs,$(FAST_ARC_LIMIT),$(BUILD)/checks_own/feed_arcs.txt)
	$(call broadcast_check,$(FAST_BC_BUDGET),$(BUILD)/checks_own/broadcast.txt)
	@# Both levels' reach misses are listed; any other miss fails.
	$(call spare_check_listed,$(SSP_SETTINGS),$(SSP_SPARE_LEFS),$(SSP_REPORTS),$(SSP_FINAL_DIR)/bdu_slice.def,$(SSP_DIR)/logs)
	$(call spare_check_listed,$(BSP_SETTINGS),$(BSP_SPARE_LEFS),$(BSP_REPORTS),$(BSP_FINAL_DIR)/bdu.def,$(BSP_DIR)/logs)
	$(PYTHON) scripts/check_withdrawn.py $(SLICE_NETLIST) $(SSP_FINAL_DIR)/bdu_slice.v $(SSP_FINAL_DIR)/bdu_slice.def \
	  $(TOP_NETLIST) $(BSP_FINAL_DIR)/bdu.v $(BSP_FINAL_DIR)/bdu.def

# The grade's slice floorplan must be refused against the 62% window
# when it is judged as a floorplan of its own, and its final layout
# against a placed ceiling set above a starting utilization of 0.60
check-floorplan-fast-bad:
	mkdir -p $(BUILD)/checks_own/floorplan
	status=0; $(SLICE_CHECK) --limits signoff/bdu_slice_fast.limits.toml --stage placed --spares spare_ --target 0.60 \
	  --fixed-outline "$(FAST_OUTLINE_REASON)" --final $(SSP_FINAL_DIR)/bdu_slice.def \
	  > $(BUILD)/checks_own/floorplan/ceiling.log 2>&1 || status=$$?; \
	  test $$status -eq 1 && grep -q 'MISS utilization: slice' $(BUILD)/checks_own/floorplan/ceiling.log \
	    || { cat $(BUILD)/checks_own/floorplan/ceiling.log; echo "check-floorplan-fast-bad: ceiling gave exit $$status"; exit 1; }
	@echo "check-floorplan-fast-bad: refused, $$(grep -m1 'MISS utilization' $(BUILD)/checks_own/floorplan/ceiling.log)"
	status=0; $(SLICE_CHECK) --limits signoff/bdu_slice_fast.limits.toml --stage floorplan \
	  $(SLICE_DIR)/bdu_slice_floorplan.def > $(BUILD)/checks_own/floorplan/window.log 2>&1 || status=$$?; \
	  test $$status -eq 1 && grep -q 'MISS utilization: slice' $(BUILD)/checks_own/floorplan/window.log \
	    || { cat $(BUILD)/checks_own/floorplan/window.log; echo "check-floorplan-fast-bad: gave exit $$status"; exit 1; }
	@echo "check-floorplan-fast-bad: refused, $$(grep -m1 'MISS utilization' $(BUILD)/checks_own/floorplan/window.log)"

# The arc check must refuse the final slice against a limit of 0.70 ns
check-feed-arcs-bad:
	status=0; $(call feed_arcs,0.70,$(BUILD)/checks_own/feed_arcs_bad.txt) > /dev/null 2>&1 || status=$$?; \
	  test $$status -ne 0 && grep -q '^verdict FAIL' $(BUILD)/checks_own/feed_arcs_bad.txt \
	    || { cat $(BUILD)/checks_own/feed_arcs_bad.txt; echo "check-feed-arcs-bad: a limit of 0.70 ns was not refused"; exit 1; }
	@echo "check-feed-arcs-bad: refused, $$(grep 'over the limit' $(BUILD)/checks_own/feed_arcs_bad.txt)"

# The broadcast check must refuse the final top against a budget of 3.4 ns
check-broadcast-bad:
	status=0; $(call broadcast_check,3.4,$(BUILD)/checks_own/broadcast_bad.txt) > /dev/null 2>&1 || status=$$?; \
	  test $$status -ne 0 && grep -q '^verdict FAIL' $(BUILD)/checks_own/broadcast_bad.txt \
	    || { cat $(BUILD)/checks_own/broadcast_bad.txt; echo "check-broadcast-bad: a budget of 3.4 ns was not refused"; exit 1; }
	@echo "check-broadcast-bad: refused, $$(grep '^verdict' $(BUILD)/checks_own/broadcast_bad.txt)"

checks-fast: final-slice-fast final-fast
	$(call fast_make,checks-fast-own check-floorplan-fast-bad check-feed-arcs-bad check-broadcast-bad)

# ----------------------------------------------------------------------
# Hand-off of the grade
# ----------------------------------------------------------------------
# The grade's top and slice with their views, built and checked by
# flow/handoff.mk into the grade's build folder, with both spare lists.
# The slice files are held to the stamps of the grade's top stages, and
# the slice's views to its own sign-off figures.
FAST_HANDOFF_DIR := $(FAST_BUILD)/handoff
FAST_HANDOFF_VARS = HANDOFF_DIR=$(FAST_HANDOFF_DIR) HANDOFF_RTL_bdu=$(FAST_SRC)/bdu_full.f \
                    HANDOFF_SLICE_LEVEL=bdu_slice_fast \
                    HANDOFF_BUILT_ON="bdu_slice.gds:final bdu_slice.lef:stage bdu_slice_slow.lib:stage bdu_slice_fast.lib:stage" \
                    HANDOFF_CASES_ALL="tests/cases/handoff tests/cases/handoff_spares"

# In the recipe's own variables, the spare levels' databases are the grade's
handoff-fast-views:
	$(MAKE) --no-print-directory HANDOFF_TOP_ODB=$(BSP_FINAL) HANDOFF_TOP_FINAL_DIR=$(BSP_FINAL_DIR) \
	  HANDOFF_SLICE_ODB=$(SSP_FINAL) HANDOFF_SLICE_FINAL_DIR=$(SSP_FINAL_DIR) HANDOFF_SLICE_VIEW_DIR=$(SSP_VIEW_DIR) \
	  HANDOFF_STAMPS=$(BSP_STAMPS) HANDOFF_SPARES_bdu=$(BSP_SPARE_LIST) HANDOFF_SPARES_bdu_slice=$(SSP_SPARE_LIST) \
	  $(HANDOFF_GOAL)

.PHONY: handoff-fast handoff-check-fast handoff-check-bad-fast handoff-fast-views
handoff-fast: final-slice-fast final-fast
	$(call fast_make,spare-lists)
	$(call fast_make,$(FAST_HANDOFF_VARS) HANDOFF_GOAL=handoff-views handoff-fast-views)

handoff-check-fast: $(FAST_APPLIED)
	$(call fast_make,$(FAST_HANDOFF_VARS) HANDOFF_GOAL=handoff-views-check handoff-fast-views)

handoff-check-bad-fast: $(FAST_APPLIED)
	$(call fast_make,$(FAST_HANDOFF_VARS) HANDOFF_GOAL=handoff-views-check-bad handoff-fast-views)

# The grade against release 1.3: both levels' LEF pins and outline must be
# equal, and the port timing of every view is compared corner by corner
FAST_COMPARE := $(FAST_HANDOFF_DIR)/compare_1.3.txt
FAST_LEF_BAD := $(FAST_HANDOFF_DIR)/cases

.PHONY: handoff-compare-fast compare-lef-bad
handoff-compare-fast:
	rm -f $(FAST_COMPARE).new
	test -s $(FAST_HANDOFF_DIR)/check.txt -a -s $(MECO_HANDOFF_DIR)/check.txt \
	  || { echo "handoff-compare-fast: run make handoff-fast and make handoff first"; exit 1; }
	$(foreach level,$(HANDOFF_LEVELS),{ echo "== $(level).lef"; \
	  $(PYTHON) scripts/compare_lef.py $(MECO_HANDOFF_DIR)/$(level)/$(level).lef $(FAST_HANDOFF_DIR)/$(level)/$(level).lef; } \
	  >> $(FAST_COMPARE).new || { cat $(FAST_COMPARE).new; exit 1; };)
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
	  { echo "== $(level) $(corner)"; $(PYTHON) scripts/compare_views.py $(MECO_HANDOFF_DIR)/work/timing/$(level)_$(corner).tsv \
	    $(FAST_HANDOFF_DIR)/work/timing/$(level)_$(corner).tsv; } >> $(FAST_COMPARE).new || exit 1;)) true
	mv -f $(FAST_COMPARE).new $(FAST_COMPARE)
	@cat $(FAST_COMPARE)

# The comparison must refuse a slice abstract with one pin moved by a
# track and one with another size
compare-lef-bad:
	mkdir -p $(FAST_LEF_BAD)
	awk '/^ *PIN bc_in_beam\[0\]/ { moved = 1 } moved && /RECT/ { $$2 = $$2 + 0.48; $$4 = $$4 + 0.48; moved = 0 } { print }' \
	  $(FAST_HANDOFF_DIR)/bdu_slice/bdu_slice.lef > $(FAST_LEF_BAD)/moved_pin.lef
	sed -e 's/^\( *SIZE \)\([0-9.]*\) BY/\11451.0 BY/' $(FAST_HANDOFF_DIR)/bdu_slice/bdu_slice.lef > $(FAST_LEF_BAD)/other_size.lef
	for case in moved_pin:'MISS pin bc_in_beam\[0\]' other_size:'MISS size'; do \
	  status=0; $(PYTHON) scripts/compare_lef.py $(MECO_HANDOFF_DIR)/bdu_slice/bdu_slice.lef $(FAST_LEF_BAD)/$${case%%:*}.lef \
	    > $(FAST_LEF_BAD)/$${case%%:*}.log 2>&1 || status=$$?; \
	  test $$status -eq 1 && grep -q "$${case#*:}" $(FAST_LEF_BAD)/$${case%%:*}.log \
	    || { cat $(FAST_LEF_BAD)/$${case%%:*}.log; echo "compare-lef-bad: $${case%%:*} gave exit $$status"; exit 1; }; \
	  echo "compare-lef-bad: $${case%%:*} refused, $$(grep -m1 '^MISS' $(FAST_LEF_BAD)/$${case%%:*}.log)"; \
	done

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------
# Each level's final netlist, spares included, against the grade's RTL;
# a gate swapped in each must be refused.
.PHONY: equiv-fast equiv-fast-bad
equiv-fast: final-slice-fast final-fast
	$(call fast_make,equiv-slice-spares)
	$(call fast_make,EQUIV_TOP_NETLIST=$(FAST_BUILD)/bdu_spares/final/bdu.v equiv-top)

equiv-fast-bad: final-slice-fast final-fast
	$(call fast_make,EQUIV_SLICE_NETLIST=$(FAST_BUILD)/bdu_slice_spares/final/bdu_slice.v \
	  EQUIV_TOP_NETLIST=$(FAST_BUILD)/bdu_spares/final/bdu.v equiv-bad)

# ----------------------------------------------------------------------
# Bench, sum-bank probe and units on the grade's RTL
# ----------------------------------------------------------------------
# The sign-off bench and coverage of both grade levels, and the probe at
# 7.27 ns, whose latency must equal the bench's pair_latency_cycles.
FAST_UNIT_DIR := $(BUILD)/unit/fast

.PHONY: bench-fast mutants-fast probe-fast
# Both levels' runs go side by side, each on half the cores.
bench-fast: $(FAST_APPLIED)
	mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) run signoff/bdu_fast.toml --only lock,design,bench,coverage -j $$(( $(SIGNOFF_CORES) / 2 )) \
	  --out $(SIGNOFF_DIR)/bdu_fast_bench > $(SIGNOFF_DIR)/bdu_fast_bench.log 2>&1 & top=$$!; status=0; \
	  $(SIGNOFF) run signoff/bdu_slice_fast.toml --only lock,design,bench,coverage -j $$(( $(SIGNOFF_CORES) / 2 )) \
	    --out $(SIGNOFF_DIR)/bdu_slice_fast_bench || status=1; \
	  wait $$top || status=1; cat $(SIGNOFF_DIR)/bdu_fast_bench.log; exit $$status

mutants-fast: $(FAST_APPLIED)
	$(SIGNOFF) run signoff/bdu_fast.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/bdu_fast_mutants

probe-fast: bench-fast
	mkdir -p $(FAST_UNIT_DIR)
	printf '%s\n' -f tb/kit_models.f -f $(FAST_SRC)/bdu_full.f $(FAST_SRC)/tb/bdu_tb_pkg.sv $(FAST_SRC)/tb/bdu_tb.sv \
	  $(FAST_SRC)/tb/sum_probe_tb.sv > $(FAST_UNIT_DIR)/probe.f
	$(call sim_run,$(FAST_UNIT_DIR)/probe.f,sum_probe_tb,1) +period_ns=7.27 > $(FAST_UNIT_DIR)/probe.log 2>&1 \
	  || { tail -20 $(FAST_UNIT_DIR)/probe.log; exit 1; }
	$(PYTHON) scripts/compare_latency.py $(FAST_UNIT_DIR)/probe.log $(SIGNOFF_DIR)/bdu_fast_bench/report.json

# ----------------------------------------------------------------------
# Early checks, CI and whole sign-off of the grade
# ----------------------------------------------------------------------
.PHONY: early-fast ci-fast signoff-fast
early-fast: final-slice-fast final-fast
	$(SIGNOFF) run signoff/bdu_slice_fast.toml --early $(FAST_BUILD)/bdu_slice/bdu_slice_placed.def -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_DIR)/bdu_slice_fast_early
	$(SIGNOFF) run signoff/bdu_fast.toml --early $(FAST_BUILD)/bdu/bdu_placed.def -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/bdu_fast_early

# Both levels through detailed routing to their final layouts, the lock,
# design, bench, coverage and mutant checks, the early checks, the
# equivalence of both final netlists, and the bench's directed drops on
# clk edges with its two bad copies
ci-fast: final-slice-fast final-fast bench-fast mutants-fast early-fast equiv-fast bench-edges-fast bench-reset-bad-fast

# The grade's whole sign-off, outside CI: the slice beside the own checks,
# equivalence, probe and the bench's directed reset drops and bad copies,
# then the top beside the grade's hand-off, its comparison with release
# 1.3 and the bench at four periods. The top's run takes the slice as a
# black box on the strength of the slice's run.
FAST_BESIDE_SLICE := checks-fast equiv-fast equiv-fast-bad probe-fast bench-edges-fast bench-reset-bad-fast
FAST_BESIDE_TOP   := handoff-fast handoff-check-bad-fast handoff compare-lef-bad handoff-compare-fast \
                     bench-periods-fast

signoff-fast: final-slice-fast final-fast
	mkdir -p $(SIGNOFF_DIR)
	$(call signoff_beside,bdu_slice_fast,$(FAST_BESIDE_SLICE),checks_1.4_slice)
	$(call signoff_beside,bdu_fast,$(FAST_BESIDE_TOP),checks_1.4_top)

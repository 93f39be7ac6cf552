# ======================================================================
# eco.mk : release 1.1, a functional ECO on the routed top of release 1.0
# ======================================================================
# The RTL, scripts and bench of release 1.0 stay as they are. The change
# of release 1.1 and the changes of the model, cases and benches that it
# needs are patches in eco/, applied here to a copy of the sources. The
# ECO itself is a stage on the final top database of release 1.0.

ECO_DIR         := $(BUILD)/bdu_eco
ECO_SRC         := $(ECO_DIR)/src
ECO_STAMPS      := $(ECO_DIR)/stamps
ECO_REPORTS     := $(ECO_DIR)/reports
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_TREES       := rtl model tb
ECO_APPLIED     := $(ECO_SRC)/applied.txt

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------
# The copy is laid anew whenever a patch or a copied file changes, and
# every patch must apply without fuzz. The locked patch of release 1.1 was
# written before the lost-ping mend added lines to the top and the buffer,
# so it applies at an offset.
$(ECO_STAMPS)/src.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_TREES) -type f | LC_ALL=C sort) $(TOP_F),)

$(ECO_APPLIED): $(ECO_STAMPS)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch > $(ECO_SRC)/$$(basename $$patch).log 2>&1 \
	    || { cat $(ECO_SRC)/$$(basename $$patch).log; echo "eco: $$patch does not apply"; exit 1; }; \
	  ! grep -q fuzz $(ECO_SRC)/$$(basename $$patch).log \
	    || { cat $(ECO_SRC)/$$(basename $$patch).log; echo "eco: $$patch applies only with fuzz"; exit 1; }; \
	done
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' $(TOP_F) > $(ECO_SRC)/bdu_top.f
	printf '%s\n' $(ECO_PATCHES) > $@

# Whole patched RTL of the top, slices included, for its ports
ECO_FULL_F      := $(ECO_SRC)/bdu_full.f

$(ECO_FULL_F): $(ECO_APPLIED) rtl/bdu.f
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' rtl/bdu.f > $@

.PHONY: eco-src
eco-src: $(ECO_APPLIED) $(ECO_FULL_F)

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------
ECO_NETLIST     := $(ECO_DIR)/synth/bdu.v

$(ECO_STAMPS)/synth.sha: FORCE | $(ECO_APPLIED) $(TOP_MEMLIST)
	$(call stamp,$(ECO_APPLIED) $(ECO_SRC)/bdu_top.f $(call list_files,$(ECO_SRC)/bdu_top.f) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_MEMLIST),$(SYNTH_SETTINGS) $(STD_LIB_SLOW))

$(ECO_NETLIST): SYNTH_THREADS := $(TOP_THREADS)
$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha
	$(call synth_run,bdu,$(ECO_SRC)/bdu_top.f,$(TOP_SDC),$(@D),bdu_slice,$(STD_LIB_SLOW) $(TOP_MEM_SLOW),$(STD_LEF) $(TOP_MEM_LEF))
	$(PYTHON) scripts/check_withdrawn.py $@
	$(call synth_counts,$(@D))

.PHONY: synth-eco
synth-eco: $(ECO_NETLIST)

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------
# The patched netlist is compared with release 1.0's synthesis netlist,
# from which the routed top was built, by simulating both on the same
# random values (scripts/eco_patch.py). Only the cone behind a changed
# pin, cut at nets that exist already, goes into the layout.
ECO_PATCH       := $(ECO_DIR)/patch.txt
ECO_ESTIMATE    := $(ECO_REPORTS)/patch_estimate.txt

$(ECO_STAMPS)/patch.sha: FORCE | $(ECO_NETLIST) $(TOP_NETLIST)
	$(call stamp,$(TOP_NETLIST) $(ECO_NETLIST) scripts/eco_patch.py $(TOP_LIBS_slow),)

$(ECO_PATCH): $(ECO_STAMPS)/patch.sha
	mkdir -p $(ECO_REPORTS)
	$(PYTHON) scripts/eco_patch.py --old $(TOP_NETLIST) --new $(ECO_NETLIST) $(addprefix --lib ,$(TOP_LIBS_slow)) \
	  --patch $@.new --estimate $(ECO_ESTIMATE)
	mv -f $@.new $@

.PHONY: eco-patch
eco-patch: $(ECO_PATCH)

# ----------------------------------------------------------------------
# ECO on the final top of release 1.0
# ----------------------------------------------------------------------
ECO_ROUTED      := $(ECO_DIR)/bdu_eco_routed.odb
ECO_TCL         := flow/bdu_eco/eco.tcl
# The kit's Liberty allows 8 pins on a net (default_max_fanout)
ECO_MAX_FANOUT  := 8
# Room in um around each pin that the ECO's router joins, where no other
# net's wires are held. With none, the router still reached every pin and
# took up 11 neighbours; with 1 um it took up 13.
ECO_PIN_ROOM    := 0.0

$(ECO_ROUTED): PNR_THREADS := $(TOP_THREADS)

$(ECO_STAMPS)/eco.sha: FORCE | $(ECO_PATCH) $(TOP_FINAL)
	$(call stamp,$(ECO_PATCH) $(TOP_FINAL) $(TOP_FINAL_DIR)/bdu_slow.spef $(TOP_FINAL_DIR)/bdu_fast.spef $(ECO_TCL) \
	  $(TOP_SDC) $(TOP_HOOKS)/fastroute.tcl $(TOP_HOOKS)/layout.mk $(TOP_LIBS_slow) $(TOP_LIBS_fast), \
	  $(PNR_VERSION) $(FLOW_HOME) $(TOP_SEED) $(ECO_MAX_FANOUT) $(ECO_PIN_ROOM))

# The router's report and the antenna count of the ECO must both be clean.
$(ECO_ROUTED): $(ECO_STAMPS)/eco.sha
	mkdir -p $(ECO_REPORTS) $(ECO_DIR)/logs
	env ECO_IN=$(TOP_FINAL) ECO_OUT=$@ ECO_PATCH=$(ECO_PATCH) ECO_SDC=$(TOP_SDC) \
	    ECO_LIBS_SLOW="$(TOP_LIBS_slow)" ECO_LIBS_FAST="$(TOP_LIBS_fast)" \
	    ECO_SPEF_SLOW=$(TOP_FINAL_DIR)/bdu_slow.spef ECO_SPEF_FAST=$(TOP_FINAL_DIR)/bdu_fast.spef \
	    ECO_LOG_DIR=$(ECO_REPORTS) ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) ECO_PIN_ROOM=$(ECO_PIN_ROOM) FASTROUTE_TCL=$(TOP_HOOKS)/fastroute.tcl \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 OR_SEED=$(TOP_SEED) \
	    FILL_CELLS="$(shell sed -n 's/^export FILL_CELLS *= *//p' $(TOP_HOOKS)/layout.mk)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_run,$(ECO_TCL),$(ECO_DIR)/logs/eco.log)
	@grep '^eco:' $(ECO_DIR)/logs/eco.log
	$(call top_route_check,$(ECO_REPORTS)/eco_drc.rpt)
	$(call route_clean,$(ECO_DIR)/logs/eco.log,$(ECO_REPORTS)/eco_clean.txt)

.PHONY: eco-top
eco-top: $(ECO_ROUTED)

# ----------------------------------------------------------------------
# Final views of the ECO
# ----------------------------------------------------------------------
ECO_WORK        := $(ECO_DIR)/flow
ECO_RESULTS     := $(ECO_WORK)/results/ihp-sg13g2/bdu/base
ECO_FINAL_DIR   := $(ECO_DIR)/final
ECO_FINAL       := $(ECO_FINAL_DIR)/bdu.odb
ECO_FINAL_PNG   := $(ECO_FINAL_DIR)/bdu.png
ECO_FINAL_HUB   := $(ECO_FINAL_DIR)/bdu_hub.png
ECO_LATE_FLOW    = $(subst WORK_HOME=$(CURDIR)/$(TOP_WORK),WORK_HOME=$(CURDIR)/$(ECO_WORK),$(TOP_LATE_FLOW))

# eco_timing: stage name, database, parasitics. One session for each mode
# and corner, as for the top.
define eco_timing
	$(foreach mode,$(TOP_MODES),$(foreach corner,slow fast, \
	  env REPORT_ODB=$(2) REPORT_STAGE=$(1) REPORT_MODE=$(mode) REPORT_SDC=constraints/bdu_$(mode).sdc \
	      REPORT_CORNER=$(corner) REPORT_LIBS="$(TOP_LIBS_$(corner))" REPORT_PARASITICS=$(subst %c,$(corner),$(3)) \
	      REPORT_OUT=$(ECO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TOP_LATENCY_TCL=$(TOP_HOOKS)/latency.tcl \
	      $(call pnr_run,$(TOP_HOOKS)/timing.tcl,$(ECO_DIR)/logs/timing_$(1)_$(mode)_$(corner).log);))
	{ printf '%-6s %-6s %-6s %10s %10s %10s %10s\n' stage mode corner setup_wns setup_tns hold_wns hold_tns; \
	  for mode in $(TOP_MODES); do for corner in slow fast; do \
	    printf '%-6s %-6s %-6s' $(1) $$mode $$corner; \
	    awk 'NR <= 4 { printf " %10s", $$2 } END { print "" }' $(ECO_REPORTS)/$(1)_$${mode}_$${corner}.txt; \
	  done; done; } > $(ECO_REPORTS)/$(1)_summary.txt
	@cat $(ECO_REPORTS)/$(1)_summary.txt
endef

$(ECO_STAMPS)/final.sha: FORCE | $(ECO_ROUTED)
	$(call stamp,$(ECO_ROUTED) $(TOP_DIR)/bdu_routed.sdc $(TOP_LATE_CONFIG) $(TOP_SLICE_GDS) $(TOP_MEM_GDS) \
	  $(addprefix $(TOP_HOOKS)/,latency.tcl timing.tcl picture.py) $(SLICE_RC_INPUTS) $(FILL_INPUTS), \
	  $(PNR_VERSION) $(OPENROAD_VERSION) $(FLOW_HOME) $(TOP_SLICE_GDS))

$(ECO_FINAL): PNR_THREADS := $(TOP_THREADS)
$(ECO_FINAL): $(ECO_STAMPS)/final.sha
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_RESULTS) $(ECO_FINAL_DIR)
	cp $(ECO_ROUTED) $(ECO_RESULTS)/5_route.odb
	cp $(TOP_DIR)/bdu_routed.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_LATE_FLOW) do-finish do-gds > $(ECO_DIR)/logs/final.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/logs/final.log; exit 1; }
	$(foreach kind,def gds v sdc,cp $(ECO_RESULTS)/6_final.$(kind) $(ECO_FINAL_DIR)/bdu.$(kind);)
	$(call metal_fill,$(ECO_FINAL_DIR)/bdu.gds,$(ECO_FINAL_DIR)/bdu.def,$(TOP_FILL_MACROS),1,$(ECO_DIR)/logs/fill.log)
	$(PYTHON) scripts/check_withdrawn.py $(ECO_FINAL_DIR)/bdu.v $(ECO_FINAL_DIR)/bdu.def
	$(call rc_extract,$(TOP_VIEWS),$(ECO_FINAL_DIR)/bdu.def,$(ECO_FINAL_DIR)/bdu)
	cp $(ECO_RESULTS)/6_final.odb $@
	$(call eco_timing,final,$@,$(ECO_FINAL_DIR)/bdu_%c.spef)
	env PICTURE_LEFS="$(TOP_VIEWS)" PICTURE_DEF=$(ECO_FINAL_DIR)/bdu.def PICTURE_PNG=$(ECO_FINAL_PNG) \
	  $(PYTHON) $(TOP_HOOKS)/picture.py > $(ECO_DIR)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/picture_final.log; exit 1; }
	@test -s $(ECO_FINAL_PNG)
	env PICTURE_LEFS="$(TOP_VIEWS)" PICTURE_DEF=$(ECO_FINAL_DIR)/bdu.def PICTURE_PNG=$(ECO_FINAL_HUB) \
	  PICTURE_WINDOW="$(TOP_HUB_WINDOW)" PICTURE_WIDTH=1400 \
	  $(PYTHON) $(TOP_HOOKS)/picture.py > $(ECO_DIR)/logs/picture_final_hub.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/picture_final_hub.log; exit 1; }
	@test -s $(ECO_FINAL_HUB)

.PHONY: final-eco
final-eco: $(ECO_FINAL)

# ----------------------------------------------------------------------
# Equivalence of the ECO's netlist with the patched RTL
# ----------------------------------------------------------------------
# As for the top (flow/equiv.mk): scan_en held at 0, scan outputs and the
# slices' scan pins cut, the patched RTL synthesized once more with its
# inner stages as a guide.
EQUIV_ECO_SYNTH := $(EQUIV_DIR)/synth/bdu_eco/bdu.v

$(EQUIV_DIR)/synth/bdu_eco.sha: FORCE | $(ECO_APPLIED) $(MEMLIST_MK)
	$(call stamp,$(ECO_APPLIED) $(ECO_SRC)/bdu_top.f $(call list_files,$(ECO_SRC)/bdu_top.f) $(TOP_SDC) \
	  $(SYNTH_SCRIPT) $(EQUIV_SYNTH_SCRIPT) $(MEMLIST_MK),$(SYNTH_SETTINGS) $(STD_LIB_SLOW))

$(EQUIV_ECO_SYNTH): private SYNTH_SCRIPT  := $(EQUIV_SYNTH_SCRIPT)
$(EQUIV_ECO_SYNTH): private SYNTH_THREADS := $(EQUIV_THREADS)
$(EQUIV_ECO_SYNTH): $(EQUIV_DIR)/synth/bdu_eco.sha
	$(call synth_run,bdu,$(ECO_SRC)/bdu_top.f,$(TOP_SDC),$(@D),bdu_slice,$(STD_LIB_SLOW) $(TOP_MEM_SLOW),$(STD_LEF) $(TOP_MEM_LEF))
	$(call equiv_same_netlist,$@,$(ECO_NETLIST))

# eco_equiv_check: run folder, RTL file list, netlist, expected exit
# statuses (one or more), further options of the job
define eco_equiv_check
	test -s $(3) || { echo "equiv: netlist $(3) is missing"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/in
	$(call equiv_ref,bdu,$(2),$(EQUIV_bdu_LIBS),$(EQUIV_bdu_BOXES),$(EQUIV_SCAN_PORTS),$(1)/in/ref.v)
	$(EQUIV_JOB) write --run $(1) --top bdu --netlist $(3) --guide $(EQUIV_DIR)/synth/bdu_eco/stages \
	  $(addprefix --lib ,$(EQUIV_bdu_LIBS)) $(addprefix --clock ,$(EQUIV_bdu_CLOCKS)) \
	  --const scan_en=0 --pulse-guard off $(addprefix --drop-port ,$(EQUIV_SCAN_PORTS)) \
	  $(addprefix --drop-box-pin ,$(EQUIV_bdu_PINS)) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) $(5)
	status=0; cd "$$(readlink -f $(1))" && $(call equiv_run,job.yaml) > run.log 2>&1 || status=$$?; \
	  echo $$status > $(CURDIR)/$(1)/exit_status
	$(EQUIV_JOB) summary $(1)
	status=$$(cat $(1)/exit_status); case " $(strip $(4)) " in *" $$status "*) ;; \
	  *) echo "equiv: $(1) ended with exit status $$status where $(strip $(4)) was expected"; exit 1;; esac
endef

.PHONY: equiv-eco equiv-eco-bad

equiv-eco: $(EQUIV_ECO_SYNTH) $(ECO_FINAL)
	$(call eco_equiv_check,$(EQUIV_DIR)/bdu_eco,$(ECO_SRC)/bdu_top.f,$(ECO_FINAL_DIR)/bdu.v,0)

# The ECO's netlist against the release 1.0 RTL must be refused: answered
# "not equivalent" (exit status 1), or left with no answer (exit status 2)
# with the D of det_data[3], the pin that the patch changes, among the
# points that the search found to differ. On the layouts of the lost-ping
# mend the search found that point in every run but reached it from a
# reset in some runs only, with the reset named (both resets low for 2
# ticks) and without. equiv-eco itself passes on exit status 0 alone.
EQUIV_BAD_RESET := --reset rst_n=0 --reset presetn=0 --reset-cycles 2
EQUIV_BAD_POINT := u_detbuf.det_data\[3\]\$$_DFF_PP0_:data

equiv-eco-bad: $(EQUIV_ECO_SYNTH) $(ECO_FINAL)
	$(call eco_equiv_check,$(EQUIV_DIR)/bad_bdu_eco_old_rtl,$(TOP_F),$(ECO_FINAL_DIR)/bdu.v,1 2,$(EQUIV_BAD_RESET))
	status=$$(cat $(EQUIV_DIR)/bad_bdu_eco_old_rtl/exit_status); \
	  test $$status -eq 1 || grep -q '^failing .* $(EQUIV_BAD_POINT)$$' $(EQUIV_DIR)/bad_bdu_eco_old_rtl/summary.txt \
	    || { echo "equiv-eco-bad: no answer, and det_data[3] is not among the points found to differ"; exit 1; }; \
	  echo "equiv-eco-bad: refused with exit status $$status"$$(test $$status -eq 1 || echo ", det_data[3] found to differ")

# ----------------------------------------------------------------------
# Own checks of the ECO'd top
# ----------------------------------------------------------------------
# Scan flush, four-state reset and flat timing as for the top
# (flow/checks.mk), on the ECO's final netlist, database and extraction,
# in a folder of their own; the floorplan rules of the placed top on the
# ECO's final DEF.
ECO_CHECKS_DIR  := $(BUILD)/checks_own_eco

.PHONY: checks-eco
checks-eco: $(ECO_FINAL) | $(TOP_PLACED)
	$(MAKE) --no-print-directory CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_TOP_NETLIST=$(ECO_FINAL_DIR)/bdu.v \
	  FLAT_TOP_ODB=$(ECO_FINAL) FLAT_TOP_SPEF=$(ECO_FINAL_DIR)/bdu_%c.spef \
	  scan-flush-top four-state-top flat-timing
	$(TOP_CHECK) --lef $(TOP_SLICE_LEF) --stage placed $(ECO_FINAL_DIR)/bdu.def

# ----------------------------------------------------------------------
# Hand-off of releases 1.1 and 1.0
# ----------------------------------------------------------------------
# flow/handoff.mk builds and checks the hand-off of the top database and
# RTL that it is given. The hand-off of release 1.1 is built from the
# ECO's final top and the patched RTL into build/handoff_1.1, that of
# release 1.0 from its own final top into build/handoff_1.0. The slice's
# files are the same in both.
ECO_HANDOFF_DIR := $(BUILD)/handoff_1.1
ECO_HANDOFF      = $(MAKE) --no-print-directory HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_TOP_ODB=$(ECO_FINAL) \
                   HANDOFF_TOP_FINAL_DIR=$(ECO_FINAL_DIR) HANDOFF_RTL_bdu=$(ECO_FULL_F)
HANDOFF_1_0      = $(MAKE) --no-print-directory HANDOFF_DIR=$(BUILD)/handoff_1.0

.PHONY: handoff-1.1 handoff-check-1.1 handoff-check-bad-1.1 handoff-1.0 handoff-check-1.0 handoff-check-bad-1.0
handoff-1.1: $(ECO_FINAL) $(ECO_FULL_F)
	$(ECO_HANDOFF) handoff-views

handoff-check-1.1: $(ECO_FULL_F)
	$(ECO_HANDOFF) handoff-views-check

handoff-check-bad-1.1: $(ECO_FULL_F)
	$(ECO_HANDOFF) handoff-views-check-bad

handoff-1.0:
	$(HANDOFF_1_0) handoff-views

handoff-check-1.0:
	$(HANDOFF_1_0) handoff-views-check

handoff-check-bad-1.0:
	$(HANDOFF_1_0) handoff-views-check-bad

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------
# The ECO's own checks, and its part of continuous integration: the
# patched model, unit test and bench, the mutants, and the ECO through
# detailed routing with its equivalence.
.PHONY: checks-eco-all ci-eco
checks-eco-all: check-eco-patch-bad equiv-eco equiv-eco-bad checks-eco

# CI keeps the ECO's flow. Its equivalence, the patched model, unit test
# and bench, the patch's bad case and the own checks run in make signoff,
# whose whole run of bdu_eco has the bench, coverage and mutants.
ci-eco: final-eco

# ----------------------------------------------------------------------
# Pictures of the patch
# ----------------------------------------------------------------------
# The hub, and a window round the patch cells, with each new cell ringed
ECO_PICTURE_HUB   := $(ECO_FINAL_DIR)/bdu_eco_hub.png
ECO_PICTURE_PATCH := $(ECO_FINAL_DIR)/bdu_eco_patch.png
ECO_PATCH_WINDOW  := 130 600 340 990

$(ECO_PICTURE_HUB) $(ECO_PICTURE_PATCH): $(ECO_FINAL) flow/bdu_eco/picture.py
	env PICTURE_LEFS="$(TOP_VIEWS)" PICTURE_DEF=$(ECO_FINAL_DIR)/bdu.def PICTURE_CHANGES=$(ECO_REPORTS)/eco_changes.txt \
	  PICTURE_WINDOW="$(if $(findstring hub,$@),$(TOP_HUB_WINDOW),$(ECO_PATCH_WINDOW))" PICTURE_WIDTH=800 \
	  PICTURE_RING=$(if $(findstring hub,$@),12,8) PICTURE_PNG=$@ \
	  $(PYTHON) flow/bdu_eco/picture.py > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@test -s $@

.PHONY: eco-pictures
eco-pictures: $(ECO_PICTURE_HUB) $(ECO_PICTURE_PATCH)

# ----------------------------------------------------------------------
# Patch derivation on its cases
# ----------------------------------------------------------------------
ECO_PATCH_CASES := tests/cases/eco_patch

.PHONY: check-eco-patch-bad
check-eco-patch-bad:
	mkdir -p $(ECO_DIR)/cases
	$(PYTHON) scripts/eco_patch.py --old $(ECO_PATCH_CASES)/old.v --new $(ECO_PATCH_CASES)/new.v \
	  --lib $(STD_LIB_SLOW) --patch $(ECO_DIR)/cases/good.patch > $(ECO_DIR)/cases/good.log
	grep -v '^#' $(ECO_DIR)/cases/good.patch | diff - $(ECO_PATCH_CASES)/expect.patch
	status=0; $(PYTHON) scripts/eco_patch.py --old $(ECO_PATCH_CASES)/old.v --new $(ECO_PATCH_CASES)/old.v \
	  --lib $(STD_LIB_SLOW) --patch $(ECO_DIR)/cases/same.patch > $(ECO_DIR)/cases/same.log 2>&1 || status=$$?; \
	  test $$status -eq 1 && grep -q 'no input of a named cell' $(ECO_DIR)/cases/same.log \
	    || { cat $(ECO_DIR)/cases/same.log; echo "check-eco-patch-bad: equal netlists gave exit $$status, not 1"; exit 1; }
	status=0; $(PYTHON) scripts/eco_patch.py --old $(ECO_PATCH_CASES)/old.v --new $(ECO_PATCH_CASES)/new_extra_register.v \
	  --lib $(STD_LIB_SLOW) --patch $(ECO_DIR)/cases/extra.patch > $(ECO_DIR)/cases/extra.log 2>&1 || status=$$?; \
	  test $$status -eq 2 && grep -q 'r5 .* is not in the old netlist' $(ECO_DIR)/cases/extra.log \
	    || { cat $(ECO_DIR)/cases/extra.log; echo "check-eco-patch-bad: a new register gave exit $$status, not 2"; exit 1; }
	@echo "check-eco-patch-bad: the good case gives its patch, both bad cases are refused"

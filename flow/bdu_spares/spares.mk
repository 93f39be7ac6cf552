# ======================================================================
# spares.mk : release 1.2, spare cells in the hub of the final top
# ======================================================================
# The top of release 1.1 stays as it is. The spare stage works on its
# final database, with the slices of release 1.2 in place of those of
# releases 1.0 and 1.1, whose abstract is the same.

BSP_DIR         := $(BUILD)/bdu_spares
BSP_HOOKS       := flow/bdu_spares
BSP_STAMPS      := $(BSP_DIR)/stamps
BSP_REPORTS     := $(BSP_DIR)/reports
BSP_SETTINGS    := $(BSP_HOOKS)/spares.toml
BSP_PLAN        := $(BSP_DIR)/spares.txt
BSP_ROUTED      := $(BSP_DIR)/bdu_spares_routed.odb
BSP_MAX_SHIFT_UM := 40

# Slice views of release 1.2 in place of the earlier ones
bsp_slice        = $(subst $(BUILD)/bdu_slice/,$(BUILD)/bdu_slice_spares/,$(1))
BSP_LIBS_slow    = $(call bsp_slice,$(TOP_LIBS_slow))
BSP_LIBS_fast    = $(call bsp_slice,$(TOP_LIBS_fast))
BSP_VIEWS        = $(call bsp_slice,$(TOP_VIEWS))
BSP_SLICE_VIEWS := $(addprefix $(SSP_VIEW_DIR)/,bdu_slice.lef bdu_slice_slow.lib bdu_slice_typ.lib bdu_slice_fast.lib)
BSP_SLICE_GDS   := $(SSP_FINAL_DIR)/bdu_slice.gds

# ----------------------------------------------------------------------
# Spare netlist
# ----------------------------------------------------------------------
$(BSP_STAMPS)/plan.sha: FORCE
	$(call stamp,$(BSP_SETTINGS) scripts/spare_plan.py $(STD_LEF),)

$(BSP_PLAN): $(BSP_STAMPS)/plan.sha
	$(PYTHON) scripts/spare_plan.py netlist --settings $(BSP_SETTINGS) --lef $(STD_LEF) --out $@

# ----------------------------------------------------------------------
# Spare stage on the final top of release 1.1
# ----------------------------------------------------------------------
# The start layout is the final top of release 1.1, or a grade's own.
BSP_START       := $(ECO_FINAL)
BSP_START_DIR   := $(ECO_FINAL_DIR)

# The slice abstract of release 1.2 must equal the one that the start
# layout was built with, since the stage keeps the top's wiring.
$(BSP_ROUTED): PNR_THREADS := $(TOP_THREADS)

$(BSP_STAMPS)/stage.sha: FORCE | $(BSP_PLAN) $(BSP_START)
	$(call stamp,$(BSP_PLAN) $(BSP_START) $(BSP_START_DIR)/bdu_slow.spef $(BSP_START_DIR)/bdu_fast.spef \
	  flow/spares/spares.tcl $(ROUTER_MESSAGES_TCL) $(TOP_SDC) $(TOP_HOOKS)/fastroute.tcl $(TOP_HOOKS)/layout.mk $(BSP_SLICE_VIEWS), \
	  $(PNR_VERSION) $(FLOW_HOME) $(TOP_SEED) $(BSP_MAX_SHIFT_UM))

$(BSP_ROUTED): $(BSP_STAMPS)/stage.sha
	mkdir -p $(BSP_REPORTS) $(BSP_DIR)/logs
	cmp $(TOP_SLICE_LEF) $(SSP_VIEW_DIR)/bdu_slice.lef \
	  || { echo "spares: the slice abstract of release 1.2 differs from the one of the start layout"; exit 1; }
	env SPARE_IN=$(BSP_START) SPARE_OUT=$@ SPARE_NETLIST=$(BSP_PLAN) SPARE_SDC=$(TOP_SDC) \
	    SPARE_LIBS_SLOW="$(BSP_LIBS_slow)" SPARE_LIBS_FAST="$(BSP_LIBS_fast)" \
	    SPARE_SPEF_SLOW=$(BSP_START_DIR)/bdu_slow.spef SPARE_SPEF_FAST=$(BSP_START_DIR)/bdu_fast.spef \
	    SPARE_MAX_SHIFT_UM=$(BSP_MAX_SHIFT_UM) SPARE_LOG_DIR=$(BSP_REPORTS) FASTROUTE_TCL=$(TOP_HOOKS)/fastroute.tcl \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 OR_SEED=$(TOP_SEED) \
	    FILL_CELLS="$(shell sed -n 's/^export FILL_CELLS *= *//p' $(TOP_HOOKS)/layout.mk)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    ROUTER_MESSAGES_TCL=$(ROUTER_MESSAGES_TCL) $(call pnr_run,flow/spares/spares.tcl,$(BSP_DIR)/logs/spares.log)
	@grep '^spares:' $(BSP_DIR)/logs/spares.log
	$(call top_route_check,$(BSP_REPORTS)/spares_drc.rpt)
	$(call route_clean,$(BSP_DIR)/logs/spares.log,$(BSP_REPORTS)/spares_clean.txt)

.PHONY: spares-top
spares-top: $(BSP_ROUTED)

# ----------------------------------------------------------------------
# Final views of the level
# ----------------------------------------------------------------------
BSP_WORK        := $(BSP_DIR)/flow
BSP_RESULTS     := $(BSP_WORK)/results/ihp-sg13g2/bdu/base
BSP_FINAL_DIR   := $(BSP_DIR)/final
BSP_FINAL       := $(BSP_FINAL_DIR)/bdu.odb
BSP_FINAL_PNG   := $(BSP_FINAL_DIR)/bdu.png
BSP_FINAL_HUB   := $(BSP_FINAL_DIR)/bdu_hub.png
BSP_LATE_FLOW    = $(call bsp_slice,$(subst WORK_HOME=$(CURDIR)/$(TOP_WORK),WORK_HOME=$(CURDIR)/$(BSP_WORK),$(TOP_LATE_FLOW))) \
                   SLICE_GDS=$(CURDIR)/$(BSP_SLICE_GDS)

# bsp_timing: stage name, database, parasitics. One session for each mode
# and corner, as for the top.
define bsp_timing
	$(foreach mode,$(TOP_MODES),$(foreach corner,slow fast, \
	  env REPORT_ODB=$(2) REPORT_STAGE=$(1) REPORT_MODE=$(mode) REPORT_SDC=$(TOP_SDC_$(mode)) \
	      REPORT_CORNER=$(corner) REPORT_LIBS="$(BSP_LIBS_$(corner))" REPORT_PARASITICS=$(subst %c,$(corner),$(3)) \
	      REPORT_OUT=$(BSP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TOP_LATENCY_TCL=$(TOP_HOOKS)/latency.tcl \
	      $(call pnr_run,$(TOP_HOOKS)/timing.tcl,$(BSP_DIR)/logs/timing_$(1)_$(mode)_$(corner).log);))
	{ printf '%-6s %-6s %-6s %10s %10s %10s %10s\n' stage mode corner setup_wns setup_tns hold_wns hold_tns; \
	  for mode in $(TOP_MODES); do for corner in slow fast; do \
	    printf '%-6s %-6s %-6s' $(1) $$mode $$corner; \
	    awk 'NR <= 4 { printf " %10s", $$2 } END { print "" }' $(BSP_REPORTS)/$(1)_$${mode}_$${corner}.txt; \
	  done; done; } > $(BSP_REPORTS)/$(1)_summary.txt
	@cat $(BSP_REPORTS)/$(1)_summary.txt
endef

$(BSP_FINAL): PNR_THREADS := $(TOP_THREADS)

$(BSP_STAMPS)/final.sha: FORCE | $(BSP_ROUTED)
	$(call stamp,$(BSP_ROUTED) $(TOP_DIR)/bdu_routed.sdc $(TOP_LATE_CONFIG) $(BSP_SLICE_GDS) $(BSP_SLICE_VIEWS) $(TOP_MEM_GDS) \
	  $(addprefix $(TOP_HOOKS)/,latency.tcl timing.tcl picture.py) $(SLICE_RC_INPUTS) $(FILL_INPUTS), \
	  $(PNR_VERSION) $(OPENROAD_VERSION) $(FLOW_HOME))

$(BSP_FINAL): $(BSP_STAMPS)/final.sha
	rm -rf $(BSP_WORK) && mkdir -p $(BSP_RESULTS) $(BSP_FINAL_DIR)
	cp $(BSP_ROUTED) $(BSP_RESULTS)/5_route.odb
	cp $(TOP_DIR)/bdu_routed.sdc $(BSP_RESULTS)/5_route.sdc
	$(BSP_LATE_FLOW) do-finish do-gds > $(BSP_DIR)/logs/final.log 2>&1 \
	  || { tail -30 $(BSP_DIR)/logs/final.log; exit 1; }
	$(foreach kind,def gds v sdc,cp $(BSP_RESULTS)/6_final.$(kind) $(BSP_FINAL_DIR)/bdu.$(kind);)
	$(call metal_fill,$(BSP_FINAL_DIR)/bdu.gds,$(BSP_FINAL_DIR)/bdu.def,$(TOP_FILL_MACROS),1,$(BSP_DIR)/logs/fill.log)
	$(PYTHON) scripts/check_withdrawn.py $(BSP_FINAL_DIR)/bdu.v $(BSP_FINAL_DIR)/bdu.def
	$(call rc_extract,$(BSP_VIEWS),$(BSP_FINAL_DIR)/bdu.def,$(BSP_FINAL_DIR)/bdu)
	cp $(BSP_RESULTS)/6_final.odb $@
	$(call bsp_timing,final,$@,$(BSP_FINAL_DIR)/bdu_%c.spef)
	env PICTURE_LEFS="$(BSP_VIEWS)" PICTURE_DEF=$(BSP_FINAL_DIR)/bdu.def PICTURE_PNG=$(BSP_FINAL_PNG) \
	  $(PYTHON) $(TOP_HOOKS)/picture.py > $(BSP_DIR)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(BSP_DIR)/logs/picture_final.log; exit 1; }
	@test -s $(BSP_FINAL_PNG)
	env PICTURE_LEFS="$(BSP_VIEWS)" PICTURE_DEF=$(BSP_FINAL_DIR)/bdu.def PICTURE_PNG=$(BSP_FINAL_HUB) \
	  PICTURE_WINDOW="$(TOP_HUB_WINDOW)" PICTURE_WIDTH=1400 \
	  $(PYTHON) $(TOP_HOOKS)/picture.py > $(BSP_DIR)/logs/picture_final_hub.log 2>&1 \
	  || { tail -20 $(BSP_DIR)/logs/picture_final_hub.log; exit 1; }
	@test -s $(BSP_FINAL_HUB)

.PHONY: final-spares
final-spares: $(BSP_FINAL)

# ======================================================================
# Checks of release 1.2
# ======================================================================

# ----------------------------------------------------------------------
# Equivalence with the RTL of release 1.1
# ----------------------------------------------------------------------
# The netlists are checked as the layout wrote them, spares included.
# A spare's outputs drive no net, so it adds no function; the spare
# check shows that on each final DEF.
.PHONY: equiv-slice-spares equiv-spares
equiv-slice-spares: $(EQUIV_SLICE_SYNTH) $(SSP_FINAL)
	$(call equiv_check,$(EQUIV_DIR)/bdu_slice_spares,bdu_slice,$(SSP_FINAL_DIR)/bdu_slice.v,scan_en=0,off,0)
	$(call equiv_check,$(EQUIV_DIR)/bdu_slice_spares_func,bdu_slice,$(SSP_FINAL_DIR)/bdu_slice.v,scan_en=0 test_mode=0,on,0)

equiv-spares: $(EQUIV_ECO_SYNTH) $(BSP_FINAL)
	$(call eco_equiv_check,$(EQUIV_DIR)/bdu_spares,$(ECO_SRC)/bdu_top.f,$(BSP_FINAL_DIR)/bdu.v,0)

# ----------------------------------------------------------------------
# Spare check and spare lists
# ----------------------------------------------------------------------
# Each level's final DEF against its settings. The top's list also gives
# every slice instance's spares, in the top's coordinates.
SSP_SPARE_LEFS   = --lef $(STD_LEF) $(addprefix --lef ,$(MEM_LEF))
BSP_SPARE_LEFS   = --lef $(STD_LEF) $(addprefix --lef ,$(TOP_MEM_LEF)) --lef $(SSP_VIEW_DIR)/bdu_slice.lef
SSP_SPARE_LIST  := $(SSP_FINAL_DIR)/bdu_slice_spares.txt
BSP_SPARE_LIST  := $(BSP_FINAL_DIR)/bdu_spares.txt

.PHONY: check-spares spare-lists
check-spares: $(SSP_FINAL) $(BSP_FINAL)
	$(SPARE_CHECK) --settings $(SSP_SETTINGS) $(SSP_SPARE_LEFS) --report $(SSP_REPORTS)/spare_check.txt \
	  $(SSP_FINAL_DIR)/bdu_slice.def > $(SSP_DIR)/logs/spare_check.log || { cat $(SSP_DIR)/logs/spare_check.log; exit 1; }
	$(SPARE_CHECK) --settings $(BSP_SETTINGS) $(BSP_SPARE_LEFS) --report $(BSP_REPORTS)/spare_check.txt \
	  $(BSP_FINAL_DIR)/bdu.def > $(BSP_DIR)/logs/spare_check.log || { cat $(BSP_DIR)/logs/spare_check.log; exit 1; }
	@grep -h -E '^(reach|worst distance|SPARE CHECK)' $(SSP_REPORTS)/spare_check.txt $(BSP_REPORTS)/spare_check.txt

spare-lists: $(SSP_SPARE_LIST) $(BSP_SPARE_LIST)

$(SSP_SPARE_LIST): $(SSP_FINAL) $(SSP_SETTINGS) scripts/spare_list.py
	$(SPARE_LIST) --settings $(SSP_SETTINGS) $(SSP_SPARE_LEFS) --def $(SSP_FINAL_DIR)/bdu_slice.def --out $@

$(BSP_SPARE_LIST): $(BSP_FINAL) $(SSP_FINAL) $(BSP_SETTINGS) scripts/spare_list.py
	$(SPARE_LIST) --settings $(BSP_SETTINGS) $(BSP_SPARE_LEFS) --block 'u_slice*=$(SSP_FINAL_DIR)/bdu_slice.def' \
	  --def $(BSP_FINAL_DIR)/bdu.def --out $@

# ----------------------------------------------------------------------
# Own checks of the release 1.2 layouts
# ----------------------------------------------------------------------
# Scan flush, four-state reset and flat timing as for the earlier levels
# (flow/checks.mk), on both final netlists, databases and extractions, in
# a folder of their own; the floorplan rules on both final DEFs, with the
# spare flops kept out of the chains; the spare check. The slice's final
# DEF holds the repairs made after placement, so its utilization there is
# a figure, and the placer's density is judged on the placed slice by
# make checks.
SPARES_CHECKS_DIR := $(BUILD)/checks_own_spares

.PHONY: checks-spares check-floorplan-spares-bad scan-flush-spares-bad
checks-spares: $(SSP_FINAL) $(BSP_FINAL) check-spares | $(TOP_PLACED)
	$(MAKE) --no-print-directory CHECKS_DIR=$(SPARES_CHECKS_DIR) SCAN_TRACE_ARGS="--spares spare_" \
	  CHECK_SLICE_NETLIST=$(SSP_FINAL_DIR)/bdu_slice.v CHECK_TOP_NETLIST=$(BSP_FINAL_DIR)/bdu.v \
	  FLAT_TOP_ODB=$(BSP_FINAL) FLAT_SLICE_ODB=$(SSP_FINAL) \
	  FLAT_TOP_SPEF=$(BSP_FINAL_DIR)/bdu_%c.spef FLAT_SLICE_SPEF=$(SSP_FINAL_DIR)/bdu_slice_%c.spef \
	  scan-flush-slice scan-flush-top four-state-slice four-state-top flat-timing
	$(SLICE_CHECK) --stage placed --spares spare_ --final $(SSP_FINAL_DIR)/bdu_slice.def
	$(TOP_CHECK) --lef $(SSP_VIEW_DIR)/bdu_slice.lef --stage placed --spares spare_ $(BSP_FINAL_DIR)/bdu.def

# A chain flop of the final top renamed as a spare must be refused as a
# spare flop on a chain.
check-floorplan-spares-bad: $(BSP_FINAL)
	mkdir -p $(SPARES_CHECKS_DIR)/floorplan
	flop=$$(awk '/^COMPONENTS/ { on = 1 } on && $$3 ~ /^sg13g2_sdfrbpq/ && $$2 !~ /^spare_/ { print $$2; exit }' $(BSP_FINAL_DIR)/bdu.def); \
	  test -n "$$flop" || { echo "check-floorplan-spares-bad: no chain flop found"; exit 1; }; \
	  sed -e "s/\(^\|[ (]\)$$flop\( \|$$\)/\1spare_c99_00\2/g" $(BSP_FINAL_DIR)/bdu.def > $(SPARES_CHECKS_DIR)/floorplan/chained.def; \
	  status=0; $(TOP_CHECK) --lef $(SSP_VIEW_DIR)/bdu_slice.lef --stage placed --spares spare_ \
	    $(SPARES_CHECKS_DIR)/floorplan/chained.def > $(SPARES_CHECKS_DIR)/floorplan/chained.log 2>&1 || status=$$?; \
	  test $$status -eq 1 && grep -q 'spare flops are on a chain, such as spare_c99_00' $(SPARES_CHECKS_DIR)/floorplan/chained.log \
	    || { cat $(SPARES_CHECKS_DIR)/floorplan/chained.log; echo "check-floorplan-spares-bad: $$flop renamed as a spare gave exit $$status"; exit 1; }; \
	  echo "check-floorplan-spares-bad: $$flop renamed spare_c99_00 refused, $$(grep -m1 'spare flops are on a chain' $(SPARES_CHECKS_DIR)/floorplan/chained.log)"

# ======================================================================
# Hand-off of release 1.2
# ======================================================================
# The 1.2 top and slice with their views, built and checked by
# flow/handoff.mk into build/handoff_1.2, with both spare lists.
# The slice files are held to the stamps of the 1.2 top's stages, and the
# slice's views to its own sign-off figures.
BSP_HANDOFF_DIR := $(BUILD)/handoff_1.2
BSP_HANDOFF      = $(MAKE) --no-print-directory HANDOFF_DIR=$(BSP_HANDOFF_DIR) \
                   HANDOFF_TOP_ODB=$(BSP_FINAL) HANDOFF_TOP_FINAL_DIR=$(BSP_FINAL_DIR) HANDOFF_RTL_bdu=$(ECO_FULL_F) \
                   HANDOFF_SLICE_ODB=$(SSP_FINAL) HANDOFF_SLICE_FINAL_DIR=$(SSP_FINAL_DIR) \
                   HANDOFF_SLICE_VIEW_DIR=$(SSP_VIEW_DIR) HANDOFF_SLICE_LEVEL=bdu_slice_spares \
                   HANDOFF_STAMPS=$(BSP_STAMPS) \
                   HANDOFF_BUILT_ON="bdu_slice.gds:final bdu_slice.lef:stage bdu_slice_slow.lib:stage bdu_slice_fast.lib:stage" \
                   HANDOFF_SPARES_bdu=$(BSP_SPARE_LIST) HANDOFF_SPARES_bdu_slice=$(SSP_SPARE_LIST) \
                   HANDOFF_CASES_ALL="tests/cases/handoff tests/cases/handoff_spares"

# The hand-off check makes each spare list again from its final DEF
HANDOFF_SPARE_REGEN_bdu_slice = $(SPARE_LIST) --settings $(SSP_SETTINGS) $(SSP_SPARE_LEFS) --def $(SSP_FINAL_DIR)/bdu_slice.def
HANDOFF_SPARE_REGEN_bdu       = $(SPARE_LIST) --settings $(BSP_SETTINGS) $(BSP_SPARE_LEFS) \
                                --block 'u_slice*=$(SSP_FINAL_DIR)/bdu_slice.def' $(HANDOFF_USED_bdu) --def $(HANDOFF_TOP_FINAL_DIR)/bdu.def

# Spares taken by a later release's fix, marked in the top's list
HANDOFF_USED_bdu             ?=

.PHONY: handoff-1.2 handoff-check-1.2 handoff-check-bad-1.2
handoff-1.2: $(BSP_FINAL) $(SSP_FINAL) $(ECO_FULL_F) spare-lists
	$(BSP_HANDOFF) handoff-views

handoff-check-1.2: $(ECO_FULL_F)
	$(BSP_HANDOFF) handoff-views-check

handoff-check-bad-1.2: $(ECO_FULL_F)
	$(BSP_HANDOFF) handoff-views-check-bad

# A chain flop of the bad scan case renamed as a spare must be refused as
# a spare on a chain, and the case itself still traced.
scan-flush-spares-bad:
	mkdir -p $(SPARES_CHECKS_DIR)/scan/chained
	sed -e 's/\bchain0_flop1\b/spare_c00_13/g' tests/cases/scan/bad_slice.v > $(SPARES_CHECKS_DIR)/scan/chained/slice.v
	$(PYTHON) scripts/scan_flush_trace.py --netlist tests/cases/scan/bad_slice.v --top bdu_slice \
	  --out $(SPARES_CHECKS_DIR)/scan/chained/good --spares spare_ > /dev/null
	status=0; $(PYTHON) scripts/scan_flush_trace.py --netlist $(SPARES_CHECKS_DIR)/scan/chained/slice.v --top bdu_slice \
	  --out $(SPARES_CHECKS_DIR)/scan/chained --spares spare_ 2> $(SPARES_CHECKS_DIR)/scan/chained/trace.log || status=$$?; \
	  test $$status -eq 1 && grep -q 'spare flop spare_c00_13 lies on a chain' $(SPARES_CHECKS_DIR)/scan/chained/trace.log \
	    || { cat $(SPARES_CHECKS_DIR)/scan/chained/trace.log; echo "scan-flush-spares-bad: a spare on a chain gave exit $$status"; exit 1; }
	@echo "scan-flush-spares-bad: refused, $$(cat $(SPARES_CHECKS_DIR)/scan/chained/trace.log)"

# ----------------------------------------------------------------------
# Pictures of the spare clusters
# ----------------------------------------------------------------------
SSP_PICTURE     := $(SSP_FINAL_DIR)/bdu_slice_spares.png
BSP_PICTURE     := $(BSP_FINAL_DIR)/bdu_spares_hub.png

$(SSP_PICTURE): $(SSP_SPARE_LIST) flow/spares/picture.py
	env PICTURE_LEFS="$(SLICE_VIEWS)" PICTURE_DEF=$(SSP_FINAL_DIR)/bdu_slice.def PICTURE_SPARES=$(SSP_SPARE_LIST) \
	  PICTURE_WINDOW="0 0 1450.08 1103.76" PICTURE_WIDTH=1400 PICTURE_PNG=$@ \
	  $(PYTHON_EXE) flow/spares/picture.py > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@test -s $@

$(BSP_PICTURE): $(BSP_SPARE_LIST) flow/spares/picture.py
	env PICTURE_LEFS="$(BSP_VIEWS)" PICTURE_DEF=$(BSP_FINAL_DIR)/bdu.def PICTURE_SPARES=$(BSP_SPARE_LIST) \
	  PICTURE_WINDOW="$(TOP_HUB_WINDOW)" PICTURE_WIDTH=800 PICTURE_PNG=$@ \
	  $(PYTHON_EXE) flow/spares/picture.py > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@test -s $@

.PHONY: spare-pictures
spare-pictures: $(SSP_PICTURE) $(BSP_PICTURE)

# ----------------------------------------------------------------------
# Equivalence on bad netlists
# ----------------------------------------------------------------------
# The 1.2 slice netlist with one gate swapped, and the 1.2 top netlist
# against the release 1.0 RTL, must both be refused. The top's case takes
# the rule of the 1.1 bad case (flow/bdu_eco/eco.mk): "not equivalent", or
# no answer with the D of det_data[3] among the points found to differ,
# which the search gave on the layouts with the calibration history.
.PHONY: equiv-spares-bad
equiv-spares-bad: $(EQUIV_SLICE_SYNTH) $(EQUIV_ECO_SYNTH) $(SSP_FINAL) $(BSP_FINAL)
	mkdir -p $(EQUIV_DIR)/bad
	$(PYTHON) tests/cases/equiv/swap_gate.py --level bdu_slice --netlist $(SSP_FINAL_DIR)/bdu_slice.v \
	  --out $(EQUIV_DIR)/bad/bdu_slice_spares.v
	$(call equiv_check,$(EQUIV_DIR)/bad_bdu_slice_spares,bdu_slice,$(EQUIV_DIR)/bad/bdu_slice_spares.v,scan_en=0,off,1)
	$(call eco_equiv_check,$(EQUIV_DIR)/bad_bdu_spares_old_rtl,$(TOP_F),$(BSP_FINAL_DIR)/bdu.v,1 2,$(EQUIV_BAD_RESET))
	status=$$(cat $(EQUIV_DIR)/bad_bdu_spares_old_rtl/exit_status); \
	  test $$status -eq 1 || grep -q '^failing .* $(EQUIV_BAD_POINT)$$' $(EQUIV_DIR)/bad_bdu_spares_old_rtl/summary.txt \
	    || { echo "equiv-spares-bad: no answer, and det_data[3] is not among the points found to differ"; exit 1; }; \
	  echo "equiv-spares-bad: refused with exit status $$status"$$(test $$status -eq 1 || echo ", det_data[3] found to differ")

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------
# The release's own checks, and its part of continuous integration: both
# spare stages through detailed routing to their final layouts, their
# equivalence and the spare check.
.PHONY: checks-spares-all ci-spares
checks-spares-all: check-spares-bad check-floorplan-spares-bad scan-flush-spares-bad \
                   equiv-slice-spares equiv-spares equiv-spares-bad checks-spares spare-lists spare-pictures

# CI keeps both spare stages' flows. Their equivalence, the spare check,
# its cases and the lists run in make signoff (checks-spares-all).
ci-spares: final-slice-spares views-slice-spares final-spares

# Port timing behind the views of release 1.2 against release 1.1, level
# by level and corner by corner, for the integration notes
BSP_COMPARE     := $(BSP_HANDOFF_DIR)/compare_1.1.txt

.PHONY: handoff-compare-1.2
handoff-compare-1.2:
	rm -f $(BSP_COMPARE).new
	test -s $(BSP_HANDOFF_DIR)/check.txt -a -s $(ECO_HANDOFF_DIR)/check.txt \
	  || { echo "handoff-compare-1.2: run make handoff-1.2 and make handoff-1.1 first"; exit 1; }
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
	  { echo "== $(level) $(corner)"; $(PYTHON) scripts/compare_views.py $(ECO_HANDOFF_DIR)/work/timing/$(level)_$(corner).tsv \
	    $(BSP_HANDOFF_DIR)/work/timing/$(level)_$(corner).tsv; } >> $(BSP_COMPARE).new || exit 1;)) true
	mv -f $(BSP_COMPARE).new $(BSP_COMPARE)
	@cat $(BSP_COMPARE)

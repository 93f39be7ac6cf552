# ======================================================================
# metal_eco.mk : release 1.3, metal-only fix of the hub
# ======================================================================
# The sources of release 1.3 are those of release 1.1 with the patches of
# eco/1.3 on top. They lie in a folder of their own, since the release
# 1.1 copy takes every patch of eco/ itself.

MECO_DIR        := $(BUILD)/bdu_metal_eco
MECO_SRC        := $(MECO_DIR)/src
MECO_STAMPS     := $(MECO_DIR)/stamps
MECO_REPORTS    := $(MECO_DIR)/reports
MECO_PATCHES    := $(sort $(wildcard eco/1.3/*.patch))
MECO_APPLIED    := $(MECO_SRC)/applied.txt

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------
# Every patch, of release 1.1 first and then of release 1.3, must apply
# without fuzz (the release 1.1 patch at an offset, see flow/bdu_eco/eco.mk).
$(MECO_STAMPS)/src.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(MECO_PATCHES) $(shell find $(ECO_TREES) -type f | LC_ALL=C sort) $(TOP_F) rtl/bdu.f,)

$(MECO_APPLIED): $(MECO_STAMPS)/src.sha
	rm -rf $(MECO_SRC) && mkdir -p $(MECO_SRC)
	cp -r $(ECO_TREES) $(MECO_SRC)/
	for patch in $(ECO_PATCHES) $(MECO_PATCHES); do \
	  log=$(MECO_SRC)/$$(echo $$patch | tr / _).log; \
	  patch -p1 -F0 -d $(MECO_SRC) --no-backup-if-mismatch < $$patch > $$log 2>&1 \
	    || { cat $$log; echo "metal-eco: $$patch does not apply"; exit 1; }; \
	  ! grep -q fuzz $$log || { cat $$log; echo "metal-eco: $$patch applies only with fuzz"; exit 1; }; \
	done
	sed -e 's#^rtl/#$(MECO_SRC)/rtl/#' $(TOP_F) > $(MECO_SRC)/bdu_top.f
	sed -e 's#^rtl/#$(MECO_SRC)/rtl/#' rtl/bdu.f > $(MECO_SRC)/bdu_full.f
	printf '%s\n' $(ECO_PATCHES) $(MECO_PATCHES) > $@

.PHONY: meco-src
meco-src: $(MECO_APPLIED)

# ----------------------------------------------------------------------
# Synthesis of the release 1.3 RTL
# ----------------------------------------------------------------------
# The layout is not built from it. The netlist is the reference of the
# equivalence check, and the changed pins are found against it.
MECO_NETLIST    := $(MECO_DIR)/synth/bdu.v

$(MECO_STAMPS)/synth.sha: FORCE | $(MECO_APPLIED) $(TOP_MEMLIST)
	$(call stamp,$(MECO_APPLIED) $(MECO_SRC)/bdu_top.f $(call list_files,$(MECO_SRC)/bdu_top.f) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_MEMLIST),$(SYNTH_SETTINGS) $(STD_LIB_SLOW))

$(MECO_NETLIST): SYNTH_THREADS := $(TOP_THREADS)
$(MECO_NETLIST): $(MECO_STAMPS)/synth.sha
	$(call synth_run,bdu,$(MECO_SRC)/bdu_top.f,$(TOP_SDC),$(@D),bdu_slice,$(STD_LIB_SLOW) $(TOP_MEM_SLOW),$(STD_LEF) $(TOP_MEM_LEF))
	$(PYTHON) scripts/check_withdrawn.py $@
	$(call synth_counts,$(@D))

.PHONY: synth-meco
synth-meco: $(MECO_NETLIST)

# ----------------------------------------------------------------------
# Changed pins
# ----------------------------------------------------------------------
# The netlist of the final release 1.2 top, which the masks hold, is
# simulated with the synthesized release 1.3 RTL on the same random
# values (scripts/eco_patch.py). The pins whose signatures differ are
# the ones that the fix must change; the derived cone is a guide only,
# since its gates are not the spares' types.
MECO_START_DIR  := $(BSP_FINAL_DIR)
MECO_START_V    := $(MECO_START_DIR)/bdu.v
MECO_GUIDE      := $(MECO_REPORTS)/changed_pins.txt

$(MECO_STAMPS)/guide.sha: FORCE | $(MECO_NETLIST)
	$(call stamp,$(MECO_START_V) $(MECO_NETLIST) scripts/eco_patch.py $(BSP_LIBS_slow),)

$(MECO_GUIDE): $(MECO_STAMPS)/guide.sha
	mkdir -p $(MECO_REPORTS)
	$(PYTHON) scripts/eco_patch.py --old $(MECO_START_V) --new $(MECO_NETLIST) $(addprefix --lib ,$(BSP_LIBS_slow)) \
	  --patch $@.new --estimate $(MECO_REPORTS)/guide_estimate.txt --prefix meco_guide_
	mv -f $@.new $@

.PHONY: meco-guide
meco-guide: $(MECO_GUIDE)

# ----------------------------------------------------------------------
# Fix bound to the spares of the release 1.2 hub
# ----------------------------------------------------------------------
# The fix file is written against the release 1.2 netlist. Its gates go
# on spares of the hub, and its wiring may change only the layers below.
MECO_FIX        := flow/bdu_metal_eco/fix.txt
MECO_BOUND      := $(MECO_DIR)/fix_bound.txt
# The router may take the touched nets on Metal1 too. With Metal2 as its
# lowest layer, the output pin of a bit-4 spare had no access point
# between the held wires of its neighbours in an earlier layout.
MECO_LAYERS     := Metal1 Via1 Metal2 Via2 Metal3
MECO_BOTTOM     := Metal1
MECO_TOP        := Metal3
MECO_IGNORE     := u_slice0/scan_in*
# Spares that the plan may not take (patterns). In an earlier layout the
# or2 spare_c11_06 left a Metal1 spacing miss beside its output pin. The
# name now belongs to another cell, which the plan leaves out as well, so
# the bound fix and the stage's bad case keep their spares.
MECO_EXCLUDE    := spare_c11_06
MECO_PLAN       = $(PYTHON) scripts/metal_eco_plan.py --old $(MECO_START_V) $(addprefix --lib ,$(BSP_LIBS_slow)) \
                  --settings $(BSP_SETTINGS) --layers $(subst $(eval) ,$(comma),$(MECO_LAYERS)) \
                  $(foreach pattern,$(MECO_IGNORE),--ignore '$(pattern)') \
                  $(foreach pattern,$(MECO_EXCLUDE),--exclude '$(pattern)')
comma           := ,

$(MECO_STAMPS)/bound.sha: FORCE | $(MECO_NETLIST) $(BSP_FINAL)
	$(call stamp,$(MECO_FIX) $(MECO_START_V) $(MECO_START_DIR)/bdu.def $(MECO_NETLIST) $(BSP_SETTINGS) \
	  scripts/metal_eco_plan.py scripts/eco_patch.py scripts/check_spares.py $(BSP_LIBS_slow),$(MECO_LAYERS) $(MECO_IGNORE) $(MECO_EXCLUDE))

$(MECO_BOUND): $(MECO_STAMPS)/bound.sha
	mkdir -p $(MECO_REPORTS)
	$(MECO_PLAN) --new $(MECO_NETLIST) --fix $(MECO_FIX) --def $(MECO_START_DIR)/bdu.def \
	  --out $@.new --report $(MECO_REPORTS)/fix_plan.txt
	mv -f $@.new $@

.PHONY: meco-bound
meco-bound: $(MECO_BOUND)

# ----------------------------------------------------------------------
# Metal-only stage on the final top of release 1.2
# ----------------------------------------------------------------------
MECO_ROUTED     := $(MECO_DIR)/bdu_metal_eco_routed.odb
MECO_TCL        := flow/bdu_metal_eco/metal_eco.tcl
MECO_STAGE_ENV   = MECO_SDC=$(TOP_SDC) MECO_LIBS_SLOW="$(BSP_LIBS_slow)" MECO_LIBS_FAST="$(BSP_LIBS_fast)" \
                   MECO_SPEF_SLOW=$(MECO_START_DIR)/bdu_slow.spef MECO_SPEF_FAST=$(MECO_START_DIR)/bdu_fast.spef \
                   MECO_BOTTOM_LAYER=$(MECO_BOTTOM) MECO_TOP_LAYER=$(MECO_TOP) FASTROUTE_TCL=$(TOP_HOOKS)/fastroute.tcl \
                   MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
                   OR_SEED=$(TOP_SEED) PLATFORM_DIR=$(PLATFORM_DIR)

$(MECO_ROUTED): PNR_THREADS := $(TOP_THREADS)

$(MECO_STAMPS)/stage.sha: FORCE | $(MECO_BOUND) $(BSP_FINAL)
	$(call stamp,$(MECO_BOUND) $(BSP_FINAL) $(MECO_START_DIR)/bdu_slow.spef $(MECO_START_DIR)/bdu_fast.spef $(MECO_TCL) \
	  $(TOP_SDC) $(TOP_HOOKS)/fastroute.tcl $(BSP_SLICE_VIEWS), \
	  $(PNR_VERSION) $(FLOW_HOME) $(TOP_SEED) $(MECO_BOTTOM) $(MECO_TOP))

# The router's report and the antenna count of the stage must both be clean.
$(MECO_ROUTED): $(MECO_STAMPS)/stage.sha
	mkdir -p $(MECO_REPORTS) $(MECO_DIR)/logs
	env MECO_IN=$(BSP_FINAL) MECO_OUT=$@ MECO_BOUND=$(MECO_BOUND) MECO_LOG_DIR=$(MECO_REPORTS) $(MECO_STAGE_ENV) \
	  $(call pnr_run,$(MECO_TCL),$(MECO_DIR)/logs/metal_eco.log)
	@grep '^meco:' $(MECO_DIR)/logs/metal_eco.log
	$(call top_route_check,$(MECO_REPORTS)/meco_drc.rpt)
	$(call route_clean,$(MECO_DIR)/logs/metal_eco.log,$(MECO_REPORTS)/meco_clean.txt)

.PHONY: meco-top
meco-top: $(MECO_ROUTED)

# ----------------------------------------------------------------------
# Final views of the level
# ----------------------------------------------------------------------
# As for release 1.2: the stock final steps and the GDS merge, metal fill
# on the GDS, extraction and timing at both corners, and pictures.
MECO_WORK       := $(MECO_DIR)/flow
MECO_RESULTS    := $(MECO_WORK)/results/ihp-sg13g2/bdu/base
MECO_FINAL_DIR  := $(MECO_DIR)/final
MECO_FINAL      := $(MECO_FINAL_DIR)/bdu.odb
MECO_FINAL_PNG  := $(MECO_FINAL_DIR)/bdu.png
MECO_FINAL_HUB  := $(MECO_FINAL_DIR)/bdu_hub.png
MECO_LATE_FLOW   = $(subst WORK_HOME=$(CURDIR)/$(BSP_WORK),WORK_HOME=$(CURDIR)/$(MECO_WORK),$(BSP_LATE_FLOW))

# meco_timing: stage name, database, parasitics. One session for each
# mode and corner.
define meco_timing
	$(foreach mode,$(TOP_MODES),$(foreach corner,slow fast, \
	  env REPORT_ODB=$(2) REPORT_STAGE=$(1) REPORT_MODE=$(mode) REPORT_SDC=constraints/bdu_$(mode).sdc \
	      REPORT_CORNER=$(corner) REPORT_LIBS="$(BSP_LIBS_$(corner))" REPORT_PARASITICS=$(subst %c,$(corner),$(3)) \
	      REPORT_OUT=$(MECO_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TOP_LATENCY_TCL=$(TOP_HOOKS)/latency.tcl \
	      $(call pnr_run,$(TOP_HOOKS)/timing.tcl,$(MECO_DIR)/logs/timing_$(1)_$(mode)_$(corner).log);))
	{ printf '%-6s %-6s %-6s %10s %10s %10s %10s\n' stage mode corner setup_wns setup_tns hold_wns hold_tns; \
	  for mode in $(TOP_MODES); do for corner in slow fast; do \
	    printf '%-6s %-6s %-6s' $(1) $$mode $$corner; \
	    awk 'NR <= 4 { printf " %10s", $$2 } END { print "" }' $(MECO_REPORTS)/$(1)_$${mode}_$${corner}.txt; \
	  done; done; } > $(MECO_REPORTS)/$(1)_summary.txt
	@cat $(MECO_REPORTS)/$(1)_summary.txt
endef

$(MECO_FINAL): PNR_THREADS := $(TOP_THREADS)

$(MECO_STAMPS)/final.sha: FORCE | $(MECO_ROUTED)
	$(call stamp,$(MECO_ROUTED) $(TOP_DIR)/bdu_routed.sdc $(TOP_LATE_CONFIG) $(BSP_SLICE_GDS) $(BSP_SLICE_VIEWS) $(TOP_MEM_GDS) \
	  $(addprefix $(TOP_HOOKS)/,latency.tcl timing.tcl picture.py) $(SLICE_RC_INPUTS) $(FILL_INPUTS), \
	  $(PNR_VERSION) $(OPENROAD_VERSION) $(FLOW_HOME))

$(MECO_FINAL): $(MECO_STAMPS)/final.sha
	rm -rf $(MECO_WORK) && mkdir -p $(MECO_RESULTS) $(MECO_FINAL_DIR)
	cp $(MECO_ROUTED) $(MECO_RESULTS)/5_route.odb
	cp $(TOP_DIR)/bdu_routed.sdc $(MECO_RESULTS)/5_route.sdc
	$(MECO_LATE_FLOW) do-finish do-gds > $(MECO_DIR)/logs/final.log 2>&1 \
	  || { tail -30 $(MECO_DIR)/logs/final.log; exit 1; }
	$(foreach kind,def gds v sdc,cp $(MECO_RESULTS)/6_final.$(kind) $(MECO_FINAL_DIR)/bdu.$(kind);)
	$(call metal_fill,$(MECO_FINAL_DIR)/bdu.gds,$(MECO_FINAL_DIR)/bdu.def,$(TOP_FILL_MACROS),1,$(MECO_DIR)/logs/fill.log)
	$(PYTHON) scripts/check_withdrawn.py $(MECO_FINAL_DIR)/bdu.v $(MECO_FINAL_DIR)/bdu.def
	$(call rc_extract,$(BSP_VIEWS),$(MECO_FINAL_DIR)/bdu.def,$(MECO_FINAL_DIR)/bdu)
	cp $(MECO_RESULTS)/6_final.odb $@
	$(call meco_timing,final,$@,$(MECO_FINAL_DIR)/bdu_%c.spef)
	env PICTURE_LEFS="$(BSP_VIEWS)" PICTURE_DEF=$(MECO_FINAL_DIR)/bdu.def PICTURE_PNG=$(MECO_FINAL_PNG) \
	  $(PYTHON) $(TOP_HOOKS)/picture.py > $(MECO_DIR)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(MECO_DIR)/logs/picture_final.log; exit 1; }
	@test -s $(MECO_FINAL_PNG)
	env PICTURE_LEFS="$(BSP_VIEWS)" PICTURE_DEF=$(MECO_FINAL_DIR)/bdu.def PICTURE_PNG=$(MECO_FINAL_HUB) \
	  PICTURE_WINDOW="$(TOP_HUB_WINDOW)" PICTURE_WIDTH=1400 \
	  $(PYTHON) $(TOP_HOOKS)/picture.py > $(MECO_DIR)/logs/picture_final_hub.log 2>&1 \
	  || { tail -20 $(MECO_DIR)/logs/picture_final_hub.log; exit 1; }
	@test -s $(MECO_FINAL_HUB)

.PHONY: final-meco
final-meco: $(MECO_FINAL)

# ----------------------------------------------------------------------
# Bad cases of the plan script and the stage
# ----------------------------------------------------------------------
# The plan script must refuse a fix of the wrong function, a gate that
# no spare can take and a fix whose wiring would reach Metal4; the stage
# must stop on a cell of another master than the bound fix expects.
MECO_PLAN_CASES := tests/cases/metal_eco_plan
MECO_BAD_DIR    := $(MECO_DIR)/cases

# meco_plan_bad: case name, message the refusal must print
define meco_plan_bad
	status=0; $(MECO_PLAN) --new $(MECO_NETLIST) --fix $(MECO_PLAN_CASES)/$(1).txt --def $(MECO_START_DIR)/bdu.def \
	  --out $(MECO_BAD_DIR)/$(1).bound > $(MECO_BAD_DIR)/$(1).log 2>&1 || status=$$?; \
	  test $$status -eq 1 && grep -q '$(2)' $(MECO_BAD_DIR)/$(1).log \
	    || { cat $(MECO_BAD_DIR)/$(1).log; echo "check-meco-plan-bad: $(1) gave exit $$status"; exit 1; }
	@echo "check-meco-plan-bad: $(1) refused, $$(grep -m1 '$(2)' $(MECO_BAD_DIR)/$(1).log)"
endef

.PHONY: check-meco-plan-bad check-meco-stage-bad
check-meco-plan-bad: $(MECO_NETLIST) $(BSP_FINAL)
	mkdir -p $(MECO_BAD_DIR)
	$(call meco_plan_bad,wrong_polarity,DIFFERENT)
	$(call meco_plan_bad,no_spare,no spare of sg13g2_and3_1)
	$(call meco_plan_bad,upper_layers,no copy with placed pins on the allowed layers)
	$(call meco_plan_bad,full_net,_03041_ has no copy with placed pins on the allowed layers and fewer than 8 loads)

check-meco-stage-bad: $(MECO_BOUND) $(BSP_FINAL)
	mkdir -p $(MECO_BAD_DIR)
	sed -e 's/^use \(spare_c10_06\) sg13g2_or2_1 /use \1 sg13g2_and2_1 /' $(MECO_BOUND) > $(MECO_BAD_DIR)/wrong_master.bound
	! cmp -s $(MECO_BOUND) $(MECO_BAD_DIR)/wrong_master.bound || { echo "check-meco-stage-bad: the bound fix has no use line of spare_c10_06"; exit 1; }
	status=0; env MECO_IN=$(BSP_FINAL) MECO_OUT=$(MECO_BAD_DIR)/wrong_master.odb MECO_BOUND=$(MECO_BAD_DIR)/wrong_master.bound \
	    MECO_LOG_DIR=$(MECO_BAD_DIR) MECO_CHECK_ONLY=1 $(MECO_STAGE_ENV) \
	    $(PNR_EXE) -no_init -threads 1 -exit $(MECO_TCL) > $(MECO_BAD_DIR)/wrong_master.log 2>&1 || status=$$?; \
	  test $$status -ne 0 && grep -q 'spare_c10_06 (uncalibrated) is sg13g2_or2_1, not sg13g2_and2_1' $(MECO_BAD_DIR)/wrong_master.log \
	    || { tail -5 $(MECO_BAD_DIR)/wrong_master.log; echo "check-meco-stage-bad: a wrong master gave exit $$status"; exit 1; }
	status=0; env MECO_IN=$(BSP_FINAL) MECO_OUT=$(MECO_BAD_DIR)/good.odb MECO_BOUND=$(MECO_BOUND) \
	    MECO_LOG_DIR=$(MECO_BAD_DIR) MECO_CHECK_ONLY=1 $(MECO_STAGE_ENV) \
	    $(PNR_EXE) -no_init -threads 1 -exit $(MECO_TCL) > $(MECO_BAD_DIR)/good.log 2>&1 || status=$$?; \
	  test $$status -eq 0 || { tail -5 $(MECO_BAD_DIR)/good.log; echo "check-meco-stage-bad: the bound fix itself gave exit $$status"; exit 1; }
	@echo "check-meco-stage-bad: stopped on $$(grep -m1 'is sg13g2_or2_1, not' $(MECO_BAD_DIR)/wrong_master.log)"

# ======================================================================
# Checks of release 1.3
# ======================================================================

# ----------------------------------------------------------------------
# Equivalence with the release 1.3 RTL
# ----------------------------------------------------------------------
# As for release 1.1 (flow/bdu_eco/eco.mk), with the 1.3 RTL synthesized
# once more as the guide. The 1.3 netlist against the release 1.1 RTL,
# which release 1.2 also has, must be answered "not equivalent".
EQUIV_MECO_SYNTH := $(EQUIV_DIR)/synth/bdu_metal_eco/bdu.v

$(EQUIV_DIR)/synth/bdu_metal_eco.sha: FORCE | $(MECO_APPLIED) $(MEMLIST_MK)
	$(call stamp,$(MECO_APPLIED) $(MECO_SRC)/bdu_top.f $(call list_files,$(MECO_SRC)/bdu_top.f) $(TOP_SDC) \
	  $(SYNTH_SCRIPT) $(EQUIV_SYNTH_SCRIPT) $(MEMLIST_MK),$(SYNTH_SETTINGS) $(STD_LIB_SLOW))

$(EQUIV_MECO_SYNTH): private SYNTH_SCRIPT  := $(EQUIV_SYNTH_SCRIPT)
$(EQUIV_MECO_SYNTH): private SYNTH_THREADS := $(EQUIV_THREADS)
$(EQUIV_MECO_SYNTH): $(EQUIV_DIR)/synth/bdu_metal_eco.sha
	$(call synth_run,bdu,$(MECO_SRC)/bdu_top.f,$(TOP_SDC),$(@D),bdu_slice,$(STD_LIB_SLOW) $(TOP_MEM_SLOW),$(STD_LEF) $(TOP_MEM_LEF))
	$(call equiv_same_netlist,$@,$(MECO_NETLIST))

# meco_equiv_check: run folder, RTL file list, netlist, expected exit status
define meco_equiv_check
	test -s $(3) || { echo "equiv: netlist $(3) is missing"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/in
	$(call equiv_ref,bdu,$(2),$(EQUIV_bdu_LIBS),$(EQUIV_bdu_BOXES),$(EQUIV_SCAN_PORTS),$(1)/in/ref.v)
	$(EQUIV_JOB) write --run $(1) --top bdu --netlist $(3) --guide $(EQUIV_DIR)/synth/bdu_metal_eco/stages \
	  $(addprefix --lib ,$(EQUIV_bdu_LIBS)) $(addprefix --clock ,$(EQUIV_bdu_CLOCKS)) \
	  --const scan_en=0 --pulse-guard off $(addprefix --drop-port ,$(EQUIV_SCAN_PORTS)) \
	  $(addprefix --drop-box-pin ,$(EQUIV_bdu_PINS)) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
	status=0; cd "$$(readlink -f $(1))" && $(call equiv_run,job.yaml) > run.log 2>&1 || status=$$?; \
	  echo $$status > $(CURDIR)/$(1)/exit_status
	$(EQUIV_JOB) summary $(1)
	status=$$(cat $(1)/exit_status); test $$status -eq $(4) \
	  || { echo "equiv: $(1) ended with exit status $$status where $(4) was expected"; exit 1; }
endef

.PHONY: equiv-meco equiv-meco-bad
equiv-meco: $(EQUIV_MECO_SYNTH) $(MECO_FINAL)
	$(call meco_equiv_check,$(EQUIV_DIR)/bdu_metal_eco,$(MECO_SRC)/bdu_top.f,$(MECO_FINAL_DIR)/bdu.v,0)

equiv-meco-bad: $(EQUIV_MECO_SYNTH) $(MECO_FINAL)
	$(call meco_equiv_check,$(EQUIV_DIR)/bad_bdu_metal_eco_old_rtl,$(ECO_SRC)/bdu_top.f,$(MECO_FINAL_DIR)/bdu.v,1)

# ----------------------------------------------------------------------
# Spare check with the used spares, and the spare list
# ----------------------------------------------------------------------
# The used spares are those of the bound fix. The check must refuse the
# final DEF when a used spare is left off the list, and when the list
# names a spare that the fix did not join.
MECO_USED       := $(MECO_DIR)/spares_used.txt
MECO_SPARE_LIST := $(MECO_FINAL_DIR)/bdu_spares.txt

$(MECO_USED): $(MECO_BOUND)
	awk '$$1 == "use" && $$4 != "load" && $$4 != "driver" { print $$2 }' $< > $@.new
	test -s $@.new || { echo "$@: the bound fix uses no spare"; exit 1; }
	mv -f $@.new $@

.PHONY: check-meco-spares check-meco-spares-bad meco-spare-list
check-meco-spares: $(MECO_FINAL) $(MECO_USED)
	$(SPARE_CHECK) --settings $(BSP_SETTINGS) $(BSP_SPARE_LEFS) --used $(MECO_USED) --report $(MECO_REPORTS)/spare_check.txt \
	  $(MECO_FINAL_DIR)/bdu.def > $(MECO_DIR)/logs/spare_check.log || { cat $(MECO_DIR)/logs/spare_check.log; exit 1; }
	@grep -E '^(clusters complete|spares used|worst distance|cells beyond reach|SPARE CHECK)' $(MECO_REPORTS)/spare_check.txt

check-meco-spares-bad: $(MECO_FINAL) $(MECO_USED)
	mkdir -p $(MECO_BAD_DIR)
	sed -e '1d' $(MECO_USED) > $(MECO_BAD_DIR)/used_short.txt
	status=0; $(SPARE_CHECK) --settings $(BSP_SETTINGS) $(BSP_SPARE_LEFS) --used $(MECO_BAD_DIR)/used_short.txt \
	  $(MECO_FINAL_DIR)/bdu.def > $(MECO_BAD_DIR)/used_short.log 2>&1 || status=$$?; \
	  test $$status -eq 1 && grep -q "^MISS output: $$(head -1 $(MECO_USED)) " $(MECO_BAD_DIR)/used_short.log \
	    || { tail -5 $(MECO_BAD_DIR)/used_short.log; echo "check-meco-spares-bad: a used spare left off gave exit $$status"; exit 1; }
	{ cat $(MECO_USED); echo spare_c00_06; } > $(MECO_BAD_DIR)/used_extra.txt
	status=0; $(SPARE_CHECK) --settings $(BSP_SETTINGS) $(BSP_SPARE_LEFS) --used $(MECO_BAD_DIR)/used_extra.txt \
	  $(MECO_FINAL_DIR)/bdu.def > $(MECO_BAD_DIR)/used_extra.log 2>&1 || status=$$?; \
	  test $$status -eq 1 && grep -q '^MISS used: spare_c00_06 X drives no load' $(MECO_BAD_DIR)/used_extra.log \
	    || { tail -5 $(MECO_BAD_DIR)/used_extra.log; echo "check-meco-spares-bad: an unjoined spare listed as used gave exit $$status"; exit 1; }
	@echo "check-meco-spares-bad: both lists refused, $$(grep -m1 '^MISS used' $(MECO_BAD_DIR)/used_extra.log)"

meco-spare-list: $(MECO_SPARE_LIST)

$(MECO_SPARE_LIST): $(MECO_FINAL) $(MECO_USED) $(SSP_FINAL) $(BSP_SETTINGS) scripts/spare_list.py
	$(SPARE_LIST) --settings $(BSP_SETTINGS) $(BSP_SPARE_LEFS) --block 'u_slice*=$(SSP_FINAL_DIR)/bdu_slice.def' \
	  --def $(MECO_FINAL_DIR)/bdu.def --used $(MECO_USED) --out $@

# ----------------------------------------------------------------------
# Own checks of the release 1.3 layout
# ----------------------------------------------------------------------
# Scan flush, four-state reset with the ID of version 2 and flat timing
# on the fix's netlist, database and extraction with the slices of
# release 1.2; the floorplan rules on its final DEF.
MECO_CHECKS_DIR := $(BUILD)/checks_own_metal_eco

.PHONY: checks-meco
checks-meco: $(MECO_FINAL) $(SSP_FINAL) | $(TOP_PLACED)
	$(MAKE) --no-print-directory CHECKS_DIR=$(MECO_CHECKS_DIR) SCAN_TRACE_ARGS="--spares spare_" \
	  CHECK_SLICE_NETLIST=$(SSP_FINAL_DIR)/bdu_slice.v CHECK_TOP_NETLIST=$(MECO_FINAL_DIR)/bdu.v \
	  FLAT_TOP_ODB=$(MECO_FINAL) FLAT_SLICE_ODB=$(SSP_FINAL) \
	  FLAT_TOP_SPEF=$(MECO_FINAL_DIR)/bdu_%c.spef FLAT_SLICE_SPEF=$(SSP_FINAL_DIR)/bdu_slice_%c.spef \
	  FOUR_STATE_TOP_DEFINES=-DID_VERSION_2 \
	  scan-flush-top four-state-top flat-timing
	$(TOP_CHECK) --lef $(SSP_VIEW_DIR)/bdu_slice.lef --stage placed --spares spare_ $(MECO_FINAL_DIR)/bdu.def

# ----------------------------------------------------------------------
# Mask list
# ----------------------------------------------------------------------
# The masks on which the merged GDS of release 1.3 differs from that of
# release 1.2. The list must hold no layer below Metal1 and no layer that
# the plan keeps; the chip team orders masks from it.
MECO_MASKS      := $(MECO_FINAL_DIR)/bdu_masks.txt
MECO_MASK_RUN    = $(MASK_LIST) --old $(BSP_FINAL_DIR)/bdu.gds --top bdu --allow $(MECO_LAYERS)

$(MECO_MASKS): $(MECO_FINAL) $(BSP_FINAL) scripts/mask_list.py
	$(MECO_MASK_RUN) --new $(MECO_FINAL_DIR)/bdu.gds --out $(MECO_REPORTS)/mask_list.txt --list $@.new \
	  > $(MECO_DIR)/logs/mask_list.log 2>&1 || { tail -12 $(MECO_REPORTS)/mask_list.txt; rm -f $@.new; exit 1; }
	mv -f $@.new $@
	@grep -E '^(masks that differ|MASK LIST)' $(MECO_REPORTS)/mask_list.txt

.PHONY: meco-masks
meco-masks: $(MECO_MASKS)

# ======================================================================
# Hand-off of release 1.3
# ======================================================================
# The current release: the 1.3 top with the 1.2 slice, built and checked
# by flow/handoff.mk into build/handoff, with both spare lists (the top's
# with its used spares marked) and the mask list. The slice files are held
# to the stamps of the 1.3 stages.
MECO_HANDOFF_DIR := $(BUILD)/handoff
MECO_HANDOFF      = $(MAKE) --no-print-directory HANDOFF_DIR=$(MECO_HANDOFF_DIR) \
                    HANDOFF_TOP_ODB=$(MECO_FINAL) HANDOFF_TOP_FINAL_DIR=$(MECO_FINAL_DIR) HANDOFF_RTL_bdu=$(MECO_SRC)/bdu_full.f \
                    HANDOFF_SLICE_ODB=$(SSP_FINAL) HANDOFF_SLICE_FINAL_DIR=$(SSP_FINAL_DIR) \
                    HANDOFF_SLICE_VIEW_DIR=$(SSP_VIEW_DIR) HANDOFF_SLICE_LEVEL=bdu_slice_spares \
                    HANDOFF_STAMPS=$(MECO_STAMPS) \
                    HANDOFF_BUILT_ON="bdu_slice.gds:final bdu_slice.lef:stage bdu_slice_slow.lib:stage bdu_slice_fast.lib:stage" \
                    HANDOFF_SPARES_bdu=$(MECO_SPARE_LIST) HANDOFF_SPARES_bdu_slice=$(SSP_SPARE_LIST) \
                    HANDOFF_MASKS=$(MECO_MASKS) \
                    HANDOFF_CASES_ALL="tests/cases/handoff tests/cases/handoff_spares tests/cases/handoff_metal_eco"

# The hand-off check makes the spare lists (flow/bdu_spares/spares.mk)
# and the mask list again
HANDOFF_MASK_REGEN            = $(MECO_MASK_RUN)

.PHONY: handoff handoff-check handoff-check-bad handoff-compare
handoff: $(MECO_FINAL) $(SSP_FINAL) $(MECO_APPLIED) $(MECO_SPARE_LIST) $(SSP_SPARE_LIST) $(MECO_MASKS)
	$(MECO_HANDOFF) HANDOFF_USED_bdu="--used $(MECO_USED)" handoff-views

handoff-check: $(MECO_APPLIED)
	$(MECO_HANDOFF) HANDOFF_USED_bdu="--used $(MECO_USED)" handoff-views-check

handoff-check-bad: $(MECO_APPLIED)
	$(MECO_HANDOFF) HANDOFF_USED_bdu="--used $(MECO_USED)" handoff-views-check-bad

# Port timing behind the views of release 1.3 against release 1.2, level
# by level and corner by corner, for the integration notes
MECO_COMPARE    := $(MECO_HANDOFF_DIR)/compare_1.2.txt

handoff-compare:
	rm -f $(MECO_COMPARE).new
	test -s $(MECO_HANDOFF_DIR)/check.txt -a -s $(BSP_HANDOFF_DIR)/check.txt \
	  || { echo "handoff-compare: run make handoff and make handoff-1.2 first"; exit 1; }
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
	  { echo "== $(level) $(corner)"; $(PYTHON) scripts/compare_views.py $(BSP_HANDOFF_DIR)/work/timing/$(level)_$(corner).tsv \
	    $(MECO_HANDOFF_DIR)/work/timing/$(level)_$(corner).tsv; } >> $(MECO_COMPARE).new || exit 1;)) true
	mv -f $(MECO_COMPARE).new $(MECO_COMPARE)
	@cat $(MECO_COMPARE)

# ----------------------------------------------------------------------
# Pictures of the fix
# ----------------------------------------------------------------------
# The hub, and a window round clusters c06 to c08, with the used spares
# ringed and the wiring of the routed nets drawn over the layout
MECO_PICTURE_HUB    := $(MECO_FINAL_DIR)/bdu_metal_eco_hub.png
MECO_PICTURE_FIX    := $(MECO_FINAL_DIR)/bdu_metal_eco_fix.png
MECO_FIX_WINDOW     := 30 460 300 700

$(MECO_PICTURE_HUB) $(MECO_PICTURE_FIX): $(MECO_SPARE_LIST) flow/bdu_metal_eco/picture.py
	env PICTURE_LEFS="$(BSP_VIEWS)" PICTURE_DEF=$(MECO_FINAL_DIR)/bdu.def PICTURE_SPARES=$(MECO_SPARE_LIST) \
	  PICTURE_CHANGES=$(MECO_REPORTS)/meco_changes.txt \
	  PICTURE_WINDOW="$(if $(findstring hub,$@),$(TOP_HUB_WINDOW),$(MECO_FIX_WINDOW))" PICTURE_WIDTH=800 \
	  PICTURE_RING=$(if $(findstring hub,$@),10,4) PICTURE_PNG=$@ \
	  $(PYTHON_EXE) flow/bdu_metal_eco/picture.py > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@test -s $@

.PHONY: meco-pictures
meco-pictures: $(MECO_PICTURE_HUB) $(MECO_PICTURE_FIX)

# ======================================================================
# Groups
# ======================================================================
# The release's own checks, and its part of continuous integration: the
# fix through its final layout, its equivalence, the spare check and the
# mask list with their bad cases.
.PHONY: checks-meco-all ci-meco
checks-meco-all: model-check-meco unit-meco check-meco-plan-bad check-meco-stage-bad equiv-meco equiv-meco-bad \
                 check-meco-spares check-meco-spares-bad meco-spare-list checks-meco meco-masks \
                 check-mask-list-bad check-mask-list-moved meco-pictures mutants-meco-hand

# CI keeps the fix's flow. Its equivalence and the rest of the release's
# checks run in make signoff (checks-meco-all).
ci-meco: final-meco

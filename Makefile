# ======================================================================
# Makefile : Spirula-BDU build from RTL to layout
# ======================================================================

.DEFAULT_GOAL := help
SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD         := build
PYTHON        ?= python3
OPENROAD      ?= openroad

PDK_ROOT      ?= /opt/pdk
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------
# Kit views and cell choices
# ----------------------------------------------------------------------
TECH_LEF        := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STD_LEF         := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STD_LIB_SLOW    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_LIB_FAST    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

CLOCK_GATE_CELL := sg13g2_slgcp_1
WITHDRAWN_SRAM  := RM_IHPSG13_1P_1024x64_c2_bm_bist
SYNTH_DONT_USE  := $(WITHDRAWN_SRAM) sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

include tools/tools.mk

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# A stamp holds a hash of its input files and settings and is rewritten
# only when they change. Stages depend on stamps, never on file dates,
# so a checkout that is laid anew rebuilds nothing whose content is kept.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1) | cut -d' ' -f1; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# Paths named by a file list, one a line
list_files = $(shell sed -e 's://.*::' -e 's:\#.*::' $(1) 2>/dev/null)

.PHONY: FORCE
FORCE:

# ======================================================================
# Memory list
# ======================================================================
MEMLIST_DIR   := $(BUILD)/memlist
MEMLIST_MK    := $(MEMLIST_DIR)/memlist.mk
MEM_SOURCES   += $(SLICE_F)

$(MEMLIST_DIR)/inputs.sha: FORCE
	$(call stamp,scripts/memlist.py $(MEM_SOURCES) $(foreach list,$(filter %.f,$(MEM_SOURCES)),$(call list_files,$(list))),$(SRAM_KIT) $(shell ls -l --time-style=+%s $(SRAM_KIT)/{lef,lib,gds,verilog} | sha256sum))

$(MEMLIST_MK): $(MEMLIST_DIR)/inputs.sha
	$(PYTHON) scripts/memlist.py --kit $(SRAM_KIT) --out $(MEMLIST_DIR) $(MEM_SOURCES)
	touch $@

-include $(MEMLIST_MK)

.PHONY: memlist
memlist: $(MEMLIST_MK)
	@cat $(MEMLIST_DIR)/memlist.txt

# ======================================================================
# Slice bdu_slice
# ======================================================================
SLICE_F         ?= rtl/slice.f
SLICE_SDC       := constraints/bdu_slice_func.sdc
SLICE_DIR       := $(BUILD)/bdu_slice
SLICE_STAMPS    := $(SLICE_DIR)/stamps
SLICE_REPORTS   := $(SLICE_DIR)/reports
SLICE_HOOKS     := flow/bdu_slice

SLICE_NETLIST   := $(SLICE_DIR)/synth/bdu_slice.v
SLICE_FLOORPLAN := $(SLICE_DIR)/bdu_slice_floorplan.odb
SLICE_PLACED    := $(SLICE_DIR)/bdu_slice_placed.odb
SLICE_PICTURE   := $(SLICE_DIR)/bdu_slice_placed.png

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
$(SLICE_STAMPS)/synth.sha: FORCE | $(MEMLIST_MK)
	$(call stamp,$(SLICE_F) $(call list_files,$(SLICE_F)) $(SLICE_SDC) $(SYNTH_SCRIPT) $(MEMLIST_MK),$(SYNTH_SETTINGS) $(STD_LIB_SLOW))

$(SLICE_NETLIST): $(SLICE_STAMPS)/synth.sha
	$(call synth_run,bdu_slice,$(SLICE_F),$(SLICE_SDC),$(@D),none,$(STD_LIB_SLOW) $(MEM_LIB_SLOW),$(STD_LEF) $(MEM_LEF))
	$(PYTHON) scripts/check_withdrawn.py $@
	$(call synth_counts,$(@D))

.PHONY: synth-slice
synth-slice: $(SLICE_NETLIST)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------
# The stock flow runs each stage unconditionally (its do- targets); the
# stamps decide when a stage is due.
SLICE_WORK      := $(SLICE_DIR)/flow
SLICE_RESULTS   := $(SLICE_WORK)/results/ihp-sg13g2/bdu_slice/base
SLICE_FLOW       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(CURDIR)/$(SLICE_HOOKS)/config.mk WORK_HOME=$(CURDIR)/$(SLICE_WORK) \
                   PROJECT_ROOT=$(CURDIR) SLICE_NETLIST=$(CURDIR)/$(SLICE_NETLIST) \
                   MEMLIST_MK=$(CURDIR)/$(MEMLIST_MK) $(FLOW_TOOL_VARS)

SLICE_VIEWS      = $(TECH_LEF) $(STD_LEF) $(MEM_LEF)

# slice_report: stage name, database, SDC, timing (0 or 1), trial route (0 or 1)
define slice_report
	env REPORT_ODB=$(2) REPORT_SDC=$(3) REPORT_STAGE=$(1) REPORT_OUT=$(SLICE_DIR) \
	    REPORT_LIBS="$(STD_LIB_SLOW) $(MEM_LIB_SLOW)" REPORT_TIMING=$(4) REPORT_ROUTE=$(5) \
	    PLATFORM_DIR=$(PLATFORM_DIR) FASTROUTE_TCL=$(SLICE_HOOKS)/routing.tcl \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	    $(call pnr_run,$(SLICE_HOOKS)/report.tcl,$(SLICE_DIR)/logs/report_$(1).log)
	$(PYTHON) scripts/check_withdrawn.py $(SLICE_DIR)/bdu_slice_$(1).v $(SLICE_DIR)/bdu_slice_$(1).def
endef

$(SLICE_STAMPS)/floorplan.sha: FORCE | $(MEMLIST_MK) $(SLICE_NETLIST)
	$(call stamp,$(SLICE_NETLIST) $(SLICE_SDC) $(MEMLIST_MK) $(SLICE_HOOKS)/config.mk \
	  $(addprefix $(SLICE_HOOKS)/,tracks.tcl routing.tcl scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl pins.tcl report.tcl), \
	  $(PNR_VERSION) $(FLOW_HOME))

$(SLICE_FLOORPLAN): $(SLICE_STAMPS)/floorplan.sha
	rm -rf $(SLICE_WORK) && mkdir -p $(SLICE_DIR)/logs
	$(SLICE_FLOW) do-yosys do-1_synth do-floorplan > $(SLICE_DIR)/logs/floorplan.log 2>&1 \
	  || { tail -30 $(SLICE_DIR)/logs/floorplan.log; exit 1; }
	cp $(SLICE_RESULTS)/2_floorplan.sdc $(SLICE_DIR)/bdu_slice_floorplan.sdc
	cp $(SLICE_RESULTS)/2_floorplan.odb $@
	$(call slice_report,floorplan,$@,$(SLICE_DIR)/bdu_slice_floorplan.sdc,0,0)

.PHONY: floorplan-slice
floorplan-slice: $(SLICE_FLOORPLAN)

$(SLICE_STAMPS)/place.sha: FORCE | $(SLICE_FLOORPLAN)
	$(call stamp,$(SLICE_FLOORPLAN) $(SLICE_HOOKS)/config.mk \
	  $(addprefix $(SLICE_HOOKS)/,place.tcl scan_stitch.tcl routing.tcl report.tcl picture.tcl), \
	  $(PNR_VERSION) $(FLOW_HOME))

$(SLICE_PLACED): $(SLICE_STAMPS)/place.sha
	cp $(SLICE_FLOORPLAN) $(SLICE_RESULTS)/2_floorplan.odb
	cp $(SLICE_DIR)/bdu_slice_floorplan.sdc $(SLICE_RESULTS)/2_floorplan.sdc
	$(SLICE_FLOW) do-place > $(SLICE_DIR)/logs/place.log 2>&1 \
	  || { tail -30 $(SLICE_DIR)/logs/place.log; exit 1; }
	cp $(SLICE_RESULTS)/3_place.odb $@
	cp $(SLICE_WORK)/reports/ihp-sg13g2/bdu_slice/base/scan_chains.txt $(SLICE_REPORTS)/scan_chains.txt
	$(call slice_report,placed,$@,$(SLICE_RESULTS)/3_place.sdc,1,1)
	env PICTURE_LEFS="$(SLICE_VIEWS)" PICTURE_DEF=$(SLICE_DIR)/bdu_slice_placed.def PICTURE_PNG=$(SLICE_PICTURE) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(SLICE_HOOKS)/picture.tcl \
	  > $(SLICE_DIR)/logs/picture.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/picture.log; exit 1; }
	@test -s $(SLICE_PICTURE)
	@cat $(SLICE_REPORTS)/placed_timing.txt | head -20

.PHONY: place-slice
place-slice: $(SLICE_PLACED)

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
SLICE_NETLISTS  := $(SLICE_NETLIST) $(addprefix $(SLICE_DIR)/bdu_slice_,floorplan.v floorplan.def placed.v placed.def)

.PHONY: check-withdrawn check-withdrawn-bad
check-withdrawn: $(SLICE_NETLIST) $(SLICE_FLOORPLAN) $(SLICE_PLACED)
	$(PYTHON) scripts/check_withdrawn.py $(SLICE_NETLISTS)

# The check must refuse the bad case (exit 1) and pass the good one.
check-withdrawn-bad:
	status=0; $(PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn/bad_netlist.v || status=$$?; \
	  test $$status -eq 1 || { echo "check-withdrawn-bad: expected exit 1, got $$status"; exit 1; }
	$(PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn/good_netlist.v

.PHONY: clean-slice
clean-slice:
	rm -rf $(filter-out $(SLICE_DIR)/standin,$(wildcard $(SLICE_DIR)/*))

# ----------------------------------------------------------------------
# Hand-off views of the slice
# ----------------------------------------------------------------------
-include flow/bdu_slice/views.mk

# ======================================================================
# Top level bdu
# ======================================================================
-include flow/bdu/bdu.mk

# ======================================================================
# Verification
# ======================================================================
SIGNOFF        ?= signoff
SIGNOFF_CORES  ?= 4
SIGNOFF_DIR    := $(BUILD)/signoff
UNIT_DIR       := $(BUILD)/unit
UNIT_TESTS     := slice_front_tb:tb/unit/slice_front.f slice_back_tb:tb/unit/slice_back.f \
                  ingress_tb:tb/unit/ingress_tb.f hub_tb:tb/unit/hub_tb.f

.PHONY: model-check unit bench mutants early probe checks check-latency-bad ci

# Reference model and its generated cases
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

# Unit tests in the simulator, judged by exit status and their pass line
unit:
	mkdir -p $(UNIT_DIR)
	for entry in $(UNIT_TESTS); do \
	  top=$${entry%%:*}; list=$${entry#*:}; log=$(UNIT_DIR)/$$top.log; \
	  $(call sim_run,$$list,$$top,1) > $$log 2>&1 || { tail -20 $$log; echo "unit: $$top failed"; exit 1; }; \
	  grep -Eq '(BENCH PASS|^PASS|passed, 0 failed)' $$log || { tail -20 $$log; echo "unit: $$top gave no pass line"; exit 1; }; \
	  echo "unit: $$top passed"; \
	done

# Sign-off bench at both levels; each run has its own folder
bench:
	$(SIGNOFF) run signoff/bdu.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/bdu_bench
	$(SIGNOFF) run signoff/bdu_slice.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/bdu_slice_bench

mutants:
	$(SIGNOFF) run signoff/bdu.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/bdu_mutants

# Constraints and taps on the placed databases
early: $(SLICE_PLACED) place-top
	$(SIGNOFF) run signoff/bdu_slice.toml --early $(SLICE_DIR)/bdu_slice_placed.def -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/bdu_slice_early
	$(SIGNOFF) run signoff/bdu.toml --early $(BUILD)/bdu/bdu_placed.def -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/bdu_early

# Sum-bank probe: its latency must equal the bench's pair_latency_cycles
probe: bench
	mkdir -p $(UNIT_DIR)
	printf '%s\n' -f tb/kit_models.f -f rtl/bdu.f -f tb/bench.f tb/sum_probe_tb.sv > $(UNIT_DIR)/probe.f
	$(call sim_run,$(UNIT_DIR)/probe.f,sum_probe_tb,1) +period_ns=8 > $(UNIT_DIR)/probe.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/probe.log; exit 1; }
	$(PYTHON) scripts/compare_latency.py $(UNIT_DIR)/probe.log $(SIGNOFF_DIR)/bdu_bench/report.json

# The comparison must refuse a probe figure that differs from the bench's
check-latency-bad:
	$(PYTHON) scripts/compare_latency.py tests/cases/latency/probe_good.log tests/cases/latency/report.json
	! $(PYTHON) scripts/compare_latency.py tests/cases/latency/probe_bad.log tests/cases/latency/report.json

# Stage check: macros legal, supplies whole, nets routed, slack or listed.
# stage_check: level, database, SDC, libraries, stage, report
define stage_check
	env CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_SDC=$(3) CHECK_LIBS="$(4)" CHECK_STAGE=$(5) \
	    CHECK_OUT=$(6) CHECK_PENDING=signoff/pending PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_run,scripts/stage_check.tcl,$(6).log) && cat $(6) || { cat $(6); exit 1; }
endef

SLICE_CHECK_LIBS = $(STD_LIB_SLOW) $(MEM_LIB_SLOW)

.PHONY: check-stage check-stage-bad
check-stage: $(SLICE_PLACED) place-top
	mkdir -p $(BUILD)/checks
	$(call stage_check,bdu_slice,$(SLICE_PLACED),$(SLICE_SDC),$(SLICE_CHECK_LIBS),placed,$(BUILD)/checks/bdu_slice_placed.txt)
	$(call stage_check,bdu,$(BUILD)/bdu/bdu_placed.odb,constraints/bdu_func.sdc,$(SLICE_CHECK_LIBS) $(BUILD)/bdu_slice/views/bdu_slice_slow.lib,placed,$(BUILD)/checks/bdu_placed.txt)

# The stage check must refuse a database with two overlapping SRAMs
check-stage-bad: $(SLICE_PLACED)
	mkdir -p $(BUILD)/checks
	env BAD_SOURCE=$(SLICE_PLACED) BAD_OUT=$(BUILD)/checks/overlap.odb \
	  $(call pnr_run,tests/cases/stage/overlap.tcl,$(BUILD)/checks/overlap.log)
	! { $(call stage_check,bdu_slice,$(BUILD)/checks/overlap.odb,$(SLICE_SDC),$(SLICE_CHECK_LIBS),placed,$(BUILD)/checks/overlap.txt); }
	grep -q "MISS macros" $(BUILD)/checks/overlap.txt

checks: check-withdrawn check-withdrawn-bad check-floorplan check-floorplan-bad check-latency-bad check-stage check-stage-bad

# Continuous integration, the test command of the README
ci: model-check unit bench mutants place-slice place-top early checks probe

# ======================================================================
# Housekeeping
# ======================================================================
.PHONY: clean-memlist clean help
clean-memlist:
	rm -rf $(MEMLIST_DIR)

clean: clean-slice clean-memlist

help:
	@echo "memlist              memory list from the kit's SRAM views ($(MEMLIST_DIR))"
	@echo "synth-slice          synthesized slice netlist"
	@echo "floorplan-slice      slice floorplan: SRAM stack, scan flops, grid, pins"
	@echo "place-slice          placed slice with stitched scan chains, reports and picture"
	@echo "check-withdrawn      withdrawn-SRAM check on every slice netlist"
	@echo "check-withdrawn-bad  the same check on a bad netlist, which must fail"
	@echo "clean                remove this Makefile's results under $(BUILD)"
	@echo "SLICE_F=LIST         file list of the slice RTL (default rtl/slice.f)"
	@echo "Tools: tools/README.rst"

# ======================================================================
# bdu.mk : top level bdu from synthesis to GDS
# ======================================================================

TOP_DIR         := $(BUILD)/bdu
TOP_HOOKS       := flow/bdu
TOP_F           := $(TOP_HOOKS)/bdu.f
TOP_SDC         := constraints/bdu_func.sdc
TOP_SDC_func    := $(TOP_SDC)
TOP_SDC_shift   := constraints/bdu_shift.sdc
# Settings files of the stages: the hooks' own, or a grade's that include them
TOP_CONFIG_DIR  := $(TOP_HOOKS)
TOP_EXTRA_CONFIG :=
TOP_STAMPS      := $(TOP_DIR)/stamps
TOP_REPORTS     := $(TOP_DIR)/reports
TOP_MEMLIST     := $(BUILD)/memlist/memlist.mk

TOP_NETLIST     := $(TOP_DIR)/synth/bdu.v
TOP_FLOORPLAN   := $(TOP_DIR)/bdu_floorplan.odb
TOP_PLACED      := $(TOP_DIR)/bdu_placed.odb
TOP_PICTURE     := $(TOP_DIR)/bdu_placed.png
TOP_PICTURE_HUB := $(TOP_DIR)/bdu_placed_hub.png
TOP_HUB_WINDOW  := 0 0 560 1140

# Runs of the top are held to four threads.
TOP_THREADS     := 4

# Hub SRAMs out of the memory list
TOP_SHAPES       = %_256x32_c2_bm_bist %_256x64_c2_bm_bist
TOP_MEM_LEF      = $(filter $(addsuffix .lef,$(TOP_SHAPES)),$(MEM_LEF))
TOP_MEM_SLOW     = $(filter $(addsuffix _slow_1p08V_125C.lib,$(TOP_SHAPES)),$(MEM_LIB_SLOW))

# Slice views, made by views-slice from the latest slice database
TOP_SLICE_LEF   := $(BUILD)/bdu_slice/views/bdu_slice.lef
TOP_SLICE_LIB   := $(BUILD)/bdu_slice/views/bdu_slice_slow.lib

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
$(TOP_STAMPS)/synth.sha: FORCE | $(TOP_MEMLIST)
	$(call stamp,$(TOP_F) $(call list_files,$(TOP_F)) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_MEMLIST),$(SYNTH_SETTINGS) $(STD_LIB_SLOW))

$(TOP_NETLIST): SYNTH_THREADS := $(TOP_THREADS)
$(TOP_NETLIST): $(TOP_STAMPS)/synth.sha
	$(call synth_run,bdu,$(TOP_F),$(TOP_SDC),$(@D),bdu_slice,$(STD_LIB_SLOW) $(TOP_MEM_SLOW),$(STD_LEF) $(TOP_MEM_LEF))
	$(PYTHON) scripts/check_withdrawn.py $@
	$(call synth_counts,$(@D))

.PHONY: synth-top
synth-top: $(TOP_NETLIST)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------
TOP_WORK        := $(TOP_DIR)/flow
TOP_RESULTS     := $(TOP_WORK)/results/ihp-sg13g2/bdu/base
TOP_RUN_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/bdu/base
# top_flow: settings file of the stages (config.mk up to placement, layout.mk after)
top_flow         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG_DIR)/$(1) WORK_HOME=$(CURDIR)/$(TOP_WORK) \
                   BDU_BUILD=$(CURDIR)/$(TOP_DIR) SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_NETLIST) \
                   SLICE_LEF=$(CURDIR)/$(TOP_SLICE_LEF) SLICE_LIB=$(CURDIR)/$(TOP_SLICE_LIB) \
                   $(FLOW_TOOL_VARS)
TOP_FLOW         = $(call top_flow,config.mk)
TOP_VIEWS        = $(TECH_LEF) $(STD_LEF) $(TOP_MEM_LEF) $(TOP_SLICE_LEF)
TOP_LIBS         = $(STD_LIB_SLOW) $(TOP_MEM_SLOW) $(TOP_SLICE_LIB)

# top_report: stage name, database, SDC, timing (0 or 1)
define top_report
	mkdir -p $(TOP_REPORTS) $(TOP_DIR)/logs
	env REPORT_ODB=$(2) REPORT_SDC=$(3) REPORT_STAGE=$(1) REPORT_OUT=$(TOP_DIR) REPORT_LIBS="$(TOP_LIBS)" \
	    REPORT_TIMING=$(4) PLATFORM_DIR=$(PLATFORM_DIR) FASTROUTE_TCL=$(TOP_HOOKS)/fastroute.tcl \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	    $(call pnr_run,$(TOP_HOOKS)/report.tcl,$(TOP_DIR)/logs/report_$(1).log)
	$(PYTHON) scripts/check_withdrawn.py $(TOP_DIR)/bdu_$(1).v $(TOP_DIR)/bdu_$(1).def
endef

$(TOP_STAMPS)/floorplan.sha: FORCE | $(TOP_MEMLIST) $(TOP_NETLIST) views-slice
	$(call stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_MEMLIST) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_HOOKS)/config.mk $(TOP_EXTRA_CONFIG) \
	  $(addprefix $(TOP_HOOKS)/,outline.py tracks.tcl fastroute.tcl macro_place.tcl scan_swap.tcl tapcell.tcl pdn.tcl \
	    pdn_join.tcl report.tcl), \
	  $(PNR_VERSION) $(FLOW_HOME))

$(TOP_FLOORPLAN): PNR_THREADS := $(TOP_THREADS)
$(TOP_FLOORPLAN): $(TOP_STAMPS)/floorplan.sha | $(TOP_NETLIST)
	rm -rf $(TOP_WORK) && mkdir -p $(TOP_DIR)/logs
	$(TOP_FLOW) do-yosys do-1_synth do-floorplan > $(TOP_DIR)/logs/floorplan.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/logs/floorplan.log; exit 1; }
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_DIR)/bdu_floorplan.sdc
	cp $(TOP_RESULTS)/2_floorplan.odb $@
	$(call top_report,floorplan,$@,$(TOP_DIR)/bdu_floorplan.sdc,0)

.PHONY: floorplan-top
floorplan-top: $(TOP_FLOORPLAN)

$(TOP_STAMPS)/place.sha: FORCE | $(TOP_FLOORPLAN)
	$(call stamp,$(TOP_FLOORPLAN) $(TOP_HOOKS)/config.mk $(TOP_EXTRA_CONFIG) \
	  $(addprefix $(TOP_HOOKS)/,pins.tcl scan_stitch.tcl fastroute.tcl report.tcl picture.py sram_access.tcl), \
	  $(PNR_VERSION) $(FLOW_HOME))

$(TOP_PLACED): PNR_THREADS := $(TOP_THREADS)
$(TOP_PLACED): $(TOP_STAMPS)/place.sha
	cp $(TOP_FLOORPLAN) $(TOP_RESULTS)/2_floorplan.odb
	cp $(TOP_DIR)/bdu_floorplan.sdc $(TOP_RESULTS)/2_floorplan.sdc
	$(TOP_FLOW) do-place > $(TOP_DIR)/logs/place.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/logs/place.log; exit 1; }
	cp $(TOP_RESULTS)/3_place.odb $@
	$(call top_report,placed,$@,$(TOP_RESULTS)/3_place.sdc,1)
	env PICTURE_LEFS="$(TOP_VIEWS)" PICTURE_DEF=$(TOP_DIR)/bdu_placed.def PICTURE_PNG=$(TOP_PICTURE) \
	  $(PYTHON) $(TOP_HOOKS)/picture.py > $(TOP_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }
	@test -s $(TOP_PICTURE)
	env PICTURE_LEFS="$(TOP_VIEWS)" PICTURE_DEF=$(TOP_DIR)/bdu_placed.def PICTURE_PNG=$(TOP_PICTURE_HUB) \
	  PICTURE_WINDOW="$(TOP_HUB_WINDOW)" PICTURE_WIDTH=1400 \
	  $(PYTHON) $(TOP_HOOKS)/picture.py > $(TOP_DIR)/logs/picture_hub.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/picture_hub.log; exit 1; }
	@test -s $(TOP_PICTURE_HUB)
	env ACCESS_ODB=$@ ACCESS_OUT=$(TOP_REPORTS) FASTROUTE_TCL=$(TOP_HOOKS)/fastroute.tcl \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	    $(call pnr_run,$(TOP_HOOKS)/sram_access.tcl,$(TOP_DIR)/logs/sram_access.log)
	@cat $(TOP_REPORTS)/sram_access.txt
	@test $$(grep -c 'missed: 0$$' $(TOP_REPORTS)/sram_access.txt) -eq 2
	@test $$(grep -c 'within 20.0 um: 0$$' $(TOP_REPORTS)/sram_access.txt) -eq 2
	@head -2 $(TOP_REPORTS)/placed_timing.txt

.PHONY: place-top
place-top: $(TOP_PLACED)

# ----------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------
TOP_CTS         := $(TOP_DIR)/bdu_cts.odb
TOP_GRT         := $(TOP_DIR)/bdu_grt.odb
TOP_ROUTED      := $(TOP_DIR)/bdu_routed.odb
TOP_FINAL_DIR   := $(TOP_DIR)/final
TOP_FINAL       := $(TOP_FINAL_DIR)/bdu.odb
TOP_FINAL_PNG   := $(TOP_FINAL_DIR)/bdu.png
TOP_FINAL_HUB   := $(TOP_FINAL_DIR)/bdu_hub.png

TOP_SLICE_FAST  := $(BUILD)/bdu_slice/views/bdu_slice_fast.lib
TOP_SLICE_GDS    = $(wildcard $(BUILD)/bdu_slice/final/bdu_slice.gds)
TOP_MEM_FAST     = $(filter $(addsuffix _fast_1p32V_m55C.lib,$(TOP_SHAPES)),$(MEM_LIB_FAST))
TOP_MEM_GDS      = $(filter $(addsuffix .gds,$(TOP_SHAPES)),$(MEM_GDS))

# Hold into IHP's SRAMs needs a margin of 0.1 ns; every hold repair of the
# top, functional and shift, keeps it. The core-clock outputs are repaired
# with 0.2 ns more, for the flat reading of their budgets (port_hold.tcl).
TOP_HOLD_MARGIN      := 0.1
TOP_PORT_HOLD_EXTRA  := 0.2
# Extra hold that the shift-mode repair asks of the reset ports' paths
# (shift_hold.tcl): none here
TOP_RESET_HOLD_EXTRA :=

TOP_LATE_CONFIG  = $(addprefix $(TOP_HOOKS)/,config.mk layout.mk) $(TOP_EXTRA_CONFIG)
TOP_LATE_FLOW    = $(call top_flow,layout.mk) SLICE_LIB_FAST=$(CURDIR)/$(TOP_SLICE_FAST) \
                   HOLD_SLACK_MARGIN=$(TOP_HOLD_MARGIN) TOP_PORT_HOLD_EXTRA=$(TOP_PORT_HOLD_EXTRA) \
                   $(if $(TOP_SLICE_GDS),SLICE_GDS=$(CURDIR)/$(TOP_SLICE_GDS))
TOP_MODES       := func shift
TOP_LIBS_slow    = $(STD_LIB_SLOW) $(TOP_MEM_SLOW) $(TOP_SLICE_LIB)
TOP_LIBS_fast    = $(STD_LIB_FAST) $(TOP_MEM_FAST) $(TOP_SLICE_FAST)

$(TOP_CTS) $(TOP_GRT) $(TOP_ROUTED) $(TOP_FINAL): PNR_THREADS := $(TOP_THREADS)

# top_route_check: router report; a violation in it, or no report, fails
top_route_check = { test -f $(1) || { echo "$(1): no router report"; false; }; } && \
                  count=$$(grep -c '^violation type' $(1) || true) && \
                  echo "$(1): $$count router violations" && test "$$count" -eq 0

# top_timing: stage name, database, parasitics (placement, global_routing or a SPEF file).
# One session for each mode and corner, as at sign-off.
define top_timing
	$(foreach mode,$(TOP_MODES),$(foreach corner,slow fast, \
	  env REPORT_ODB=$(2) REPORT_STAGE=$(1) REPORT_MODE=$(mode) REPORT_SDC=$(TOP_SDC_$(mode)) \
	      REPORT_CORNER=$(corner) REPORT_LIBS="$(TOP_LIBS_$(corner))" REPORT_PARASITICS=$(subst %c,$(corner),$(3)) \
	      REPORT_OUT=$(TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) TOP_LATENCY_TCL=$(TOP_HOOKS)/latency.tcl \
	      $(call pnr_run,$(TOP_HOOKS)/timing.tcl,$(TOP_DIR)/logs/timing_$(1)_$(mode)_$(corner).log);))
	{ printf '%-6s %-6s %-6s %10s %10s %10s %10s\n' stage mode corner setup_wns setup_tns hold_wns hold_tns; \
	  for mode in $(TOP_MODES); do for corner in slow fast; do \
	    printf '%-6s %-6s %-6s' $(1) $$mode $$corner; \
	    awk 'NR <= 4 { printf " %10s", $$2 } END { print "" }' $(TOP_REPORTS)/$(1)_$${mode}_$${corner}.txt; \
	  done; done; } > $(TOP_REPORTS)/$(1)_summary.txt
	@cat $(TOP_REPORTS)/$(1)_summary.txt
endef

# top_shift_hold: database in, database out, log
define top_shift_hold
	env HOLD_ODB=$(1) HOLD_OUT=$(2) HOLD_SDC=$(TOP_SDC_shift) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	    TOP_PORT_HOLD_EXTRA=$(TOP_PORT_HOLD_EXTRA) TOP_RESET_HOLD_EXTRA=$(TOP_RESET_HOLD_EXTRA) \
	    HOLD_LIBS_SLOW="$(TOP_LIBS_slow)" HOLD_LIBS_FAST="$(TOP_LIBS_fast)" \
	    HOLD_DONT_USE="$(SYNTH_DONT_USE) $(CLOCK_GATE_CELL)" PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_run,$(TOP_HOOKS)/shift_hold.tcl,$(3))
endef

$(TOP_STAMPS)/cts.sha: FORCE | $(TOP_PLACED)
	$(call stamp,$(TOP_PLACED) $(TOP_DIR)/bdu_floorplan.sdc $(TOP_SLICE_FAST) $(TOP_LATE_CONFIG) \
	  $(TOP_SDC_func) $(TOP_SDC_shift) \
	  $(addprefix $(TOP_HOOKS)/,clock_trunk.tcl cts_repair.tcl shift_hold.tcl port_hold.tcl latency.tcl timing.tcl), \
	  $(PNR_VERSION) $(FLOW_HOME) $(TOP_HOLD_MARGIN) $(TOP_PORT_HOLD_EXTRA) $(TOP_RESET_HOLD_EXTRA))

$(TOP_CTS): $(TOP_STAMPS)/cts.sha
	mkdir -p $(TOP_RESULTS) $(TOP_DIR)/logs
	cp $(TOP_PLACED) $(TOP_RESULTS)/3_place.odb
	cp $(TOP_DIR)/bdu_floorplan.sdc $(TOP_RESULTS)/3_place.sdc
	$(TOP_LATE_FLOW) do-cts > $(TOP_DIR)/logs/cts.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/logs/cts.log; exit 1; }
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_DIR)/bdu_cts.sdc
	$(call top_shift_hold,$(TOP_RESULTS)/4_cts.odb,$@,$(TOP_DIR)/logs/cts_shift_hold.log)
	$(call top_timing,cts,$@,placement)

.PHONY: cts-top
cts-top: $(TOP_CTS)

$(TOP_STAMPS)/grt.sha: FORCE | $(TOP_CTS)
	$(call stamp,$(TOP_CTS) $(TOP_DIR)/bdu_cts.sdc $(TOP_LATE_CONFIG) \
	  $(addprefix $(TOP_HOOKS)/,fastroute.tcl route_setup.tcl after_global_route.tcl latency.tcl timing.tcl), \
	  $(PNR_VERSION) $(FLOW_HOME) $(TOP_HOLD_MARGIN))

$(TOP_GRT): $(TOP_STAMPS)/grt.sha
	cp $(TOP_CTS) $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_DIR)/bdu_cts.sdc $(TOP_RESULTS)/4_cts.sdc
	rm -f $(TOP_RUN_REPORTS)/congestion*.rpt $(TOP_RUN_REPORTS)/grt_antennas.log
	$(TOP_LATE_FLOW) do-grt > $(TOP_DIR)/logs/grt.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/logs/grt.log; exit 1; }
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_DIR)/bdu_grt.sdc
	@# The router writes a congestion report only where it overflows.
	{ sed -n '/GRT-0096/,/GRT-0014/p' $(TOP_DIR)/logs/grt.log | tail -n +2; \
	  cat $(TOP_RUN_REPORTS)/congestion.rpt 2> /dev/null || echo "no overflow"; } > $(TOP_REPORTS)/grt_congestion.rpt
	cp $(TOP_RUN_REPORTS)/grt_antennas.log $(TOP_REPORTS)/grt_antennas.txt
	cp $(TOP_RESULTS)/5_1_grt.odb $@
	$(call top_timing,grt,$@,global_routing)

.PHONY: grt-top
grt-top: $(TOP_GRT)

$(TOP_STAMPS)/route.sha: FORCE | $(TOP_GRT)
	$(call stamp,$(TOP_GRT) $(TOP_DIR)/bdu_grt.sdc $(TOP_LATE_CONFIG) $(TOP_HOOKS)/route_repair.tcl, \
	  $(PNR_VERSION) $(FLOW_HOME))

# The nets of any violation that the detailed route leaves are routed
# again on the routed layout (route_repair.tcl); the check then reads the
# report of that second pass.
TOP_SEED        := $(shell sed -n 's/^export OR_SEED *= *//p' $(TOP_HOOKS)/layout.mk)

$(TOP_ROUTED): $(TOP_STAMPS)/route.sha
	cp $(TOP_GRT) $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP_DIR)/bdu_grt.sdc $(TOP_RESULTS)/5_1_grt.sdc
	$(TOP_LATE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TOP_DIR)/logs/route.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/logs/route.log; exit 1; }
	cp $(TOP_RUN_REPORTS)/5_route_drc.rpt $(TOP_REPORTS)/route_drc_first.rpt
	cp $(TOP_RUN_REPORTS)/drt_antennas.log $(TOP_REPORTS)/route_antennas.txt
	env REPAIR_IN=$(TOP_RESULTS)/5_route.odb REPAIR_OUT=$(TOP_DIR)/bdu_repaired.odb \
	    REPAIR_REPORT=$(TOP_REPORTS)/route_drc_first.rpt REPAIR_DRC=$(TOP_REPORTS)/route_drc.rpt \
	    OR_SEED=$(TOP_SEED) FASTROUTE_TCL=$(TOP_HOOKS)/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	    $(call pnr_run,$(TOP_HOOKS)/route_repair.tcl,$(TOP_DIR)/logs/route_repair.log)
	@grep '^route_repair:' $(TOP_DIR)/logs/route_repair.log
	$(call top_route_check,$(TOP_REPORTS)/route_drc.rpt)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_DIR)/bdu_routed.sdc
	mv $(TOP_DIR)/bdu_repaired.odb $@

.PHONY: route-top
route-top: $(TOP_ROUTED)

# The route check must refuse a report with one short and a missing report.
.PHONY: check-route-bad
check-route-bad:
	mkdir -p $(TOP_DIR)/checks
	printf 'violation type: Short\n\tsrcs: net:scan_en net:VSS\n\tbbox = (308.7150, 200.2400) - (310.6450, 200.4000) on Layer Metal3\n' \
	  > $(TOP_DIR)/checks/short_drc.rpt
	! { $(call top_route_check,$(TOP_DIR)/checks/short_drc.rpt); }
	! { $(call top_route_check,$(TOP_DIR)/checks/absent_drc.rpt); }
	: > $(TOP_DIR)/checks/clean_drc.rpt
	$(call top_route_check,$(TOP_DIR)/checks/clean_drc.rpt)

$(TOP_STAMPS)/final.sha: FORCE | $(TOP_ROUTED)
	$(call stamp,$(TOP_ROUTED) $(TOP_DIR)/bdu_routed.sdc $(TOP_LATE_CONFIG) $(TOP_SLICE_GDS) $(TOP_MEM_GDS) \
	  $(addprefix $(TOP_HOOKS)/,latency.tcl timing.tcl picture.py) $(SLICE_RC_INPUTS) $(FILL_INPUTS), \
	  $(PNR_VERSION) $(OPENROAD_VERSION) $(FLOW_HOME) $(TOP_SLICE_GDS))

# The final top is extracted in OpenRCX as the slice is, and each corner is
# timed on its own scaling of that extraction. Metal fill is added to the
# GDS alone, outside the slices and SRAMs.
$(TOP_FINAL): $(TOP_STAMPS)/final.sha
	mkdir -p $(TOP_FINAL_DIR)
	cp $(TOP_ROUTED) $(TOP_RESULTS)/5_route.odb
	cp $(TOP_DIR)/bdu_routed.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_LATE_FLOW) do-finish do-gds > $(TOP_DIR)/logs/final.log 2>&1 \
	  || { tail -30 $(TOP_DIR)/logs/final.log; exit 1; }
	$(foreach kind,def gds v sdc,cp $(TOP_RESULTS)/6_final.$(kind) $(TOP_FINAL_DIR)/bdu.$(kind);)
	$(call metal_fill,$(TOP_FINAL_DIR)/bdu.gds,$(TOP_FINAL_DIR)/bdu.def,$(TOP_FILL_MACROS),1,$(TOP_DIR)/logs/fill.log)
	$(PYTHON) scripts/check_withdrawn.py $(TOP_FINAL_DIR)/bdu.v $(TOP_FINAL_DIR)/bdu.def
	$(call rc_extract,$(TOP_VIEWS),$(TOP_FINAL_DIR)/bdu.def,$(TOP_FINAL_DIR)/bdu)
	cp $(TOP_RESULTS)/6_final.odb $@
	$(call top_timing,final,$@,$(TOP_FINAL_DIR)/bdu_%c.spef)
	env PICTURE_LEFS="$(TOP_VIEWS)" PICTURE_DEF=$(TOP_FINAL_DIR)/bdu.def PICTURE_PNG=$(TOP_FINAL_PNG) \
	  $(PYTHON) $(TOP_HOOKS)/picture.py > $(TOP_DIR)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/picture_final.log; exit 1; }
	@test -s $(TOP_FINAL_PNG)
	env PICTURE_LEFS="$(TOP_VIEWS)" PICTURE_DEF=$(TOP_FINAL_DIR)/bdu.def PICTURE_PNG=$(TOP_FINAL_HUB) \
	  PICTURE_WINDOW="$(TOP_HUB_WINDOW)" PICTURE_WIDTH=1400 \
	  $(PYTHON) $(TOP_HOOKS)/picture.py > $(TOP_DIR)/logs/picture_final_hub.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/picture_final_hub.log; exit 1; }
	@test -s $(TOP_FINAL_HUB)

.PHONY: final-top
final-top: $(TOP_FINAL)

# ----------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------
TOP_CHECK        = $(PYTHON) scripts/check_floorplan.py --level top --config $(TOP_HOOKS)/config.mk \
                   --limits signoff/bdu.limits.toml --lef $(TECH_LEF) --lef $(STD_LEF) $(addprefix --lef ,$(TOP_MEM_LEF))
SLICE_CHECK      = $(PYTHON) scripts/check_floorplan.py --level slice --config flow/bdu_slice/config.mk \
                   --limits signoff/bdu_slice.limits.toml --lef $(TECH_LEF) --lef $(STD_LEF) $(addprefix --lef ,$(MEM_LEF))
TOP_CASES       := tests/cases/floorplan

# Starting utilization is read from each level's floorplan, before
# placement adds its buffers; the rest of the rules from its placement.
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(TOP_PLACED)
	$(TOP_CHECK) --lef $(TOP_SLICE_LEF) --stage floorplan $(TOP_DIR)/bdu_floorplan.def
	$(TOP_CHECK) --lef $(TOP_SLICE_LEF) --stage placed $(TOP_DIR)/bdu_placed.def
	$(SLICE_CHECK) --stage floorplan $(BUILD)/bdu_slice/bdu_slice_floorplan.def
	$(SLICE_CHECK) --stage placed $(BUILD)/bdu_slice/bdu_slice_placed.def

# The good case must pass, each bad case must be refused (exit 1) with
# the miss that its .expect file names, and a missing DEF must not pass.
# The slice's own floorplan must be refused against a target five points
# lower, since its starting utilization is held to a window.
check-floorplan-bad: | $(TOP_MEMLIST) $(SLICE_FLOORPLAN)
	mkdir -p $(TOP_DIR)/logs
	$(PYTHON) $(TOP_CASES)/make_cases.py --check
	$(TOP_CHECK) --lef $(TOP_CASES)/bdu_slice.lef --stage floorplan $(TOP_CASES)/good.def
	for case in $(TOP_CASES)/bad_*.def; do \
	  log=$(TOP_DIR)/logs/$$(basename $$case .def).txt; status=0; \
	  $(TOP_CHECK) --lef $(TOP_CASES)/bdu_slice.lef --stage floorplan $$case > $$log 2>&1 || status=$$?; \
	  test $$status -eq 1 || { cat $$log; echo "$$case: expected exit 1, got $$status"; exit 1; }; \
	  grep -qF "$$(sed -n 's/^# expect: //p' $${case%.def}.expect)" $$log \
	    || { cat $$log; echo "$$case: the expected miss is not named"; exit 1; }; \
	  echo "$$case: refused, $$(grep -m1 -F "$$(sed -n 's/^# expect: //p' $${case%.def}.expect)" $$log)"; \
	done
	status=0; $(TOP_CHECK) --stage floorplan $(TOP_CASES)/absent.def > /dev/null 2>&1 || status=$$?; \
	  test $$status -eq 2 || { echo "a missing DEF gave exit $$status, not 2"; exit 1; }
	status=0; $(TOP_CHECK) --lef $(TOP_CASES)/bdu_slice.lef --limits $(TOP_CASES)/absent.toml --stage floorplan \
	  $(TOP_CASES)/good.def > /dev/null 2>&1 || status=$$?; \
	  test $$status -eq 2 || { echo "missing limits gave exit $$status, not 2"; exit 1; }
	status=0; $(SLICE_CHECK) --stage floorplan --target 0.57 $(BUILD)/bdu_slice/bdu_slice_floorplan.def \
	  > $(TOP_DIR)/logs/bad_slice_window.txt 2>&1 || status=$$?; \
	  test $$status -eq 1 && grep -q 'MISS utilization: slice' $(TOP_DIR)/logs/bad_slice_window.txt \
	    || { cat $(TOP_DIR)/logs/bad_slice_window.txt; echo "the slice was not refused at a 57% target"; exit 1; }; \
	  echo "slice floorplan at a 57% target: refused with $$(grep -m1 'MISS utilization' $(TOP_DIR)/logs/bad_slice_window.txt)"

.PHONY: clean-top
clean-top:
	rm -rf $(TOP_DIR)

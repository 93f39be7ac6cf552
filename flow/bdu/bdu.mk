# ======================================================================
# bdu.mk : top level bdu from synthesis to placement
# ======================================================================

TOP_DIR         := $(BUILD)/bdu
TOP_HOOKS       := flow/bdu
TOP_F           := $(TOP_HOOKS)/bdu.f
TOP_SDC         := constraints/bdu_func.sdc
TOP_STAMPS      := $(TOP_DIR)/stamps
TOP_REPORTS     := $(TOP_DIR)/reports
TOP_MEMLIST     := $(BUILD)/memlist/memlist.mk

TOP_NETLIST     := $(TOP_DIR)/synth/bdu.v
TOP_FLOORPLAN   := $(TOP_DIR)/bdu_floorplan.odb
TOP_PLACED      := $(TOP_DIR)/bdu_placed.odb
TOP_PICTURE     := $(TOP_DIR)/bdu_placed.png
TOP_PICTURE_HUB := $(TOP_DIR)/bdu_placed_hub.png
TOP_HUB_WINDOW  := 0 0 780 1140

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
TOP_FLOW         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(CURDIR)/$(TOP_HOOKS)/config.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) \
                   BDU_BUILD=$(CURDIR)/$(TOP_DIR) SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_NETLIST) \
                   SLICE_LEF=$(CURDIR)/$(TOP_SLICE_LEF) SLICE_LIB=$(CURDIR)/$(TOP_SLICE_LIB) \
                   $(FLOW_TOOL_VARS)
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
	$(call stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_MEMLIST) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_HOOKS)/config.mk \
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
	$(call stamp,$(TOP_FLOORPLAN) $(TOP_HOOKS)/config.mk \
	  $(addprefix $(TOP_HOOKS)/,pins.tcl scan_stitch.tcl fastroute.tcl report.tcl picture.py detbuf_access.tcl), \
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
	    $(call pnr_run,$(TOP_HOOKS)/detbuf_access.tcl,$(TOP_DIR)/logs/detbuf_access.log)
	@cat $(TOP_REPORTS)/detbuf_access.txt
	@grep -q 'missed: 0$$' $(TOP_REPORTS)/detbuf_access.txt
	@grep -q 'of the buffer: 0$$' $(TOP_REPORTS)/detbuf_access.txt
	@head -2 $(TOP_REPORTS)/placed_timing.txt

.PHONY: place-top
place-top: $(TOP_PLACED)

# ----------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------
TOP_CHECK        = $(PYTHON) scripts/check_floorplan.py --level top --config $(TOP_HOOKS)/config.mk \
                   --lef $(TECH_LEF) --lef $(STD_LEF) $(addprefix --lef ,$(TOP_MEM_LEF))
TOP_CASES       := tests/cases/floorplan

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(TOP_PLACED)
	$(TOP_CHECK) --lef $(TOP_SLICE_LEF) --stage placed $(TOP_DIR)/bdu_placed.def
	$(if $(wildcard $(BUILD)/bdu_slice/bdu_slice_placed.def), \
	  $(PYTHON) scripts/check_floorplan.py --level slice --config flow/bdu_slice/config.mk \
	    --lef $(TECH_LEF) --lef $(STD_LEF) $(addprefix --lef ,$(MEM_LEF)) --stage placed \
	    $(BUILD)/bdu_slice/bdu_slice_placed.def)

# The good case must pass, each bad case must be refused (exit 1) with
# the miss that its .expect file names, and a missing DEF must not pass.
check-floorplan-bad: | $(TOP_MEMLIST)
	mkdir -p $(TOP_DIR)/logs
	$(TOP_CHECK) --lef $(TOP_CASES)/bdu_slice.lef --stage floorplan $(TOP_CASES)/good.def
	for case in $(TOP_CASES)/bad_*.def; do \
	  log=$(TOP_DIR)/logs/$$(basename $$case .def).txt; status=0; \
	  $(TOP_CHECK) --lef $(TOP_CASES)/bdu_slice.lef --stage floorplan $$case > $$log 2>&1 || status=$$?; \
	  test $$status -eq 1 || { cat $$log; echo "$$case: expected exit 1, got $$status"; exit 1; }; \
	  grep -qF "$$(sed -n 's/^# expect: //p' $${case%.def}.expect)" $$log \
	    || { cat $$log; echo "$$case: the expected miss is not named"; exit 1; }; \
	  echo "$$case: refused, $$(grep -m1 '^MISS' $$log)"; \
	done
	status=0; $(TOP_CHECK) --stage floorplan $(TOP_CASES)/absent.def > /dev/null 2>&1 || status=$$?; \
	  test $$status -eq 2 || { echo "a missing DEF gave exit $$status, not 2"; exit 1; }

.PHONY: clean-top
clean-top:
	rm -rf $(TOP_DIR)

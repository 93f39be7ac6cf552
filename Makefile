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
# The simulation file lists name the kit's models through the environment
export PDK_ROOT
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
include flow/fill.mk

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# A stamp holds a hash of its input files and settings and is rewritten
# only when they change. Stages depend on stamps, never on file dates,
# so a checkout that is laid anew rebuilds nothing whose content is kept.
# Each run writes its own scratch file, so that two makes that meet the
# same stamp at once (CI's two parts) leave it whole.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1) | cut -d' ' -f1; } > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; echo "$@: inputs changed"; fi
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
# Settings files of the stages: those of the hooks' folder, or of a grade
# whose own config.mk and layout.mk include them and set some anew
SLICE_CONFIG_DIR := $(SLICE_HOOKS)
SLICE_EXTRA_CONFIG :=

SLICE_NETLIST   := $(SLICE_DIR)/synth/bdu_slice.v
SLICE_FLOORPLAN := $(SLICE_DIR)/bdu_slice_floorplan.odb
SLICE_PLACED    := $(SLICE_DIR)/bdu_slice_placed.odb
SLICE_PICTURE   := $(SLICE_DIR)/bdu_slice_placed.png

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
$(SLICE_STAMPS)/synth.sha: FORCE | $(MEMLIST_MK)
	$(call stamp,$(SLICE_F) $(call list_files,$(SLICE_F)) $(SLICE_SDC) $(SYNTH_SCRIPT) $(MEMLIST_MK),$(SYNTH_SETTINGS) $(STD_LIB_SLOW))

# Synthesis and the early stages run at the same fixed thread count as the
# later ones, so that their results repeat.
$(SLICE_NETLIST): private SYNTH_THREADS := 6
$(SLICE_FLOORPLAN) $(SLICE_PLACED): private PNR_THREADS := 6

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
# slice_flow: settings file of the stages (config.mk up to placement, layout.mk after)
slice_flow       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG_DIR)/$(1) WORK_HOME=$(CURDIR)/$(SLICE_WORK) \
                   PROJECT_ROOT=$(CURDIR) SLICE_NETLIST=$(CURDIR)/$(SLICE_NETLIST) \
                   MEMLIST_MK=$(CURDIR)/$(MEMLIST_MK) $(FLOW_TOOL_VARS)
SLICE_FLOW       = $(call slice_flow,config.mk)
SLICE_LATE_FLOW  = $(call slice_flow,layout.mk) SLICE_CLOCK_TCL=$(CURDIR)/$(SLICE_HOOKS)/clock_lead.tcl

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
	$(call stamp,$(SLICE_NETLIST) $(SLICE_SDC) $(MEMLIST_MK) $(SLICE_HOOKS)/config.mk $(SLICE_EXTRA_CONFIG) \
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
	$(call stamp,$(SLICE_FLOORPLAN) $(SLICE_HOOKS)/config.mk $(SLICE_EXTRA_CONFIG) \
	  $(addprefix $(SLICE_HOOKS)/,place.tcl corner_blocks.tcl scan_stitch.tcl feed_build.tcl feedthrough.tcl port_buffers.tcl routing.tcl report.tcl picture.tcl), \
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
# Clock tree, routing and final views
# ----------------------------------------------------------------------
SLICE_CTS         := $(SLICE_DIR)/bdu_slice_cts.odb
SLICE_GRT         := $(SLICE_DIR)/bdu_slice_grt.odb
SLICE_ROUTED      := $(SLICE_DIR)/bdu_slice_routed.odb
SLICE_FINAL_DIR   := $(SLICE_DIR)/final
SLICE_FINAL       := $(SLICE_FINAL_DIR)/bdu_slice.odb
SLICE_FINAL_PNG   := $(SLICE_FINAL_DIR)/bdu_slice.png

SLICE_LATE_CONFIG := $(addprefix $(SLICE_HOOKS)/,config.mk layout.mk) $(SLICE_EXTRA_CONFIG)
SLICE_MODES       := func shift
SLICE_SDC_func    := $(SLICE_SDC)
SLICE_SDC_shift   := constraints/bdu_slice_shift.sdc
SLICE_MODE_SDCS   := $(foreach mode,$(SLICE_MODES),$(SLICE_SDC_$(mode)))
SLICE_LIBS_slow    = $(STD_LIB_SLOW) $(MEM_LIB_SLOW)
SLICE_LIBS_fast    = $(STD_LIB_FAST) $(MEM_LIB_FAST)
SLICE_TIMING_TCL  := $(addprefix $(SLICE_HOOKS)/,timing.tcl clock_lead.tcl)

# These stages run at a fixed thread count, so that their results repeat.
$(SLICE_CTS) $(SLICE_GRT) $(SLICE_ROUTED) $(SLICE_FINAL): private PNR_THREADS := 6

# slice_timing: stage name, database, parasitics (placement, global_routing or a SPEF file,
# in whose name %c stands for the corner).
# One session for each mode and corner, as at sign-off.
define slice_timing
	$(foreach mode,$(SLICE_MODES),$(foreach corner,slow fast, \
	  env REPORT_ODB=$(2) REPORT_STAGE=$(1) REPORT_MODE=$(mode) REPORT_SDC=$(SLICE_SDC_$(mode)) \
	      REPORT_CORNER=$(corner) REPORT_LIBS="$(SLICE_LIBS_$(corner))" REPORT_PARASITICS=$(subst %c,$(corner),$(3)) \
	      REPORT_OUT=$(SLICE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SLICE_CLOCK_TCL=$(SLICE_HOOKS)/clock_lead.tcl \
	      $(call pnr_run,$(SLICE_HOOKS)/timing.tcl,$(SLICE_DIR)/logs/timing_$(1)_$(mode)_$(corner).log);))
	{ printf '%-6s %-6s %-6s' stage mode corner; \
	  awk 'NR <= 8 { printf " %13s", $$1 } END { print "" }' $(SLICE_REPORTS)/$(1)_func_slow.txt; \
	  for mode in $(SLICE_MODES); do for corner in slow fast; do \
	    printf '%-6s %-6s %-6s' $(1) $$mode $$corner; \
	    awk 'NR <= 8 { printf " %13s", $$2 } END { print "" }' $(SLICE_REPORTS)/$(1)_$${mode}_$${corner}.txt; \
	  done; done; } > $(SLICE_REPORTS)/$(1)_summary.txt
	@cat $(SLICE_REPORTS)/$(1)_summary.txt
endef

# route_clean: route log, count file. Fails unless the router's last counts
# of violations and of antenna nets are both there and both zero.
define route_clean
	awk '/Number of violations =/ { drc = $$NF + 0 } /Found [0-9]+ net violations/ { antenna = $$4 + 0 } \
	     END { if (drc == "" || antenna == "") { print "route_clean: no violation count in $(1)"; exit 1 } \
	           printf "%-24s %6d\n%-24s %6d\n", "router_violations", drc, "antenna_nets", antenna; \
	           exit (drc + antenna > 0) }' $(1) > $(2) || { cat $(2); exit 1; }
	@cat $(2)
endef

# route_antennas_clean: route log, router report after the repair, count
# file. Fails unless the route log's last antenna count is there and zero
# and the report lists no violation.
define route_antennas_clean
	test -f $(2) || { echo "route_antennas_clean: no router report $(2)"; exit 1; }
	awk -v drc=$$(grep -c '^violation type' $(2) || true) \
	    '/Found [0-9]+ net violations/ { antenna = $$4 + 0 } \
	     END { if (antenna == "") { print "route_antennas_clean: no antenna count in $(1)"; exit 1 } \
	           printf "%-24s %6d\n%-24s %6d\n", "router_violations", drc, "antenna_nets", antenna; \
	           exit (drc + antenna > 0) }' $(1) > $(3) || { cat $(3); exit 1; }
	@cat $(3)
endef

$(SLICE_STAMPS)/cts.sha: FORCE | $(SLICE_PLACED)
	$(call stamp,$(SLICE_PLACED) $(SLICE_DIR)/bdu_slice_floorplan.sdc $(SLICE_MODE_SDCS) $(SLICE_LATE_CONFIG) \
	  $(addprefix $(SLICE_HOOKS)/,cts_repair.tcl feedthrough.tcl) $(SLICE_TIMING_TCL), \
	  $(PNR_VERSION) $(FLOW_HOME))

$(SLICE_CTS): $(SLICE_STAMPS)/cts.sha
	mkdir -p $(SLICE_RESULTS) $(SLICE_DIR)/logs
	cp $(SLICE_PLACED) $(SLICE_RESULTS)/3_place.odb
	cp $(SLICE_DIR)/bdu_slice_floorplan.sdc $(SLICE_RESULTS)/3_place.sdc
	$(SLICE_LATE_FLOW) do-cts > $(SLICE_DIR)/logs/cts.log 2>&1 \
	  || { tail -30 $(SLICE_DIR)/logs/cts.log; exit 1; }
	cp $(SLICE_RESULTS)/4_cts.sdc $(SLICE_DIR)/bdu_slice_cts.sdc
	cp $(SLICE_RESULTS)/4_cts.odb $@
	$(call slice_timing,cts,$@,placement)

.PHONY: cts-slice
cts-slice: $(SLICE_CTS)

$(SLICE_STAMPS)/grt.sha: FORCE | $(SLICE_CTS)
	$(call stamp,$(SLICE_CTS) $(SLICE_DIR)/bdu_slice_cts.sdc $(SLICE_MODE_SDCS) $(SLICE_LATE_CONFIG) \
	  $(addprefix $(SLICE_HOOKS)/,routing.tcl route_setup.tcl antennas.tcl feedthrough.tcl) $(SLICE_TIMING_TCL), \
	  $(PNR_VERSION) $(FLOW_HOME))

$(SLICE_GRT): $(SLICE_STAMPS)/grt.sha
	cp $(SLICE_CTS) $(SLICE_RESULTS)/4_cts.odb
	cp $(SLICE_DIR)/bdu_slice_cts.sdc $(SLICE_RESULTS)/4_cts.sdc
	$(SLICE_LATE_FLOW) do-grt > $(SLICE_DIR)/logs/grt.log 2>&1 \
	  || { tail -30 $(SLICE_DIR)/logs/grt.log; exit 1; }
	grep -E 'GRT-9010|GRT-9011' $(SLICE_DIR)/logs/grt.log | tail -2 > $(SLICE_REPORTS)/grt_overflow.txt
	cp $(SLICE_RESULTS)/5_1_grt.sdc $(SLICE_DIR)/bdu_slice_grt.sdc
	cp $(SLICE_WORK)/reports/ihp-sg13g2/bdu_slice/base/congestion.rpt $(SLICE_REPORTS)/grt_congestion.rpt
	cp $(SLICE_WORK)/reports/ihp-sg13g2/bdu_slice/base/grt_antennas.log $(SLICE_REPORTS)/grt_antennas.txt
	cp $(SLICE_RESULTS)/5_1_grt.odb $@
	$(call slice_timing,grt,$@,global_routing)

.PHONY: grt-slice
grt-slice: $(SLICE_GRT)

$(SLICE_STAMPS)/route.sha: FORCE | $(SLICE_GRT)
	$(call stamp,$(SLICE_GRT) $(SLICE_DIR)/bdu_slice_grt.sdc $(SLICE_LATE_CONFIG) $(SLICE_HOOKS)/fill_corners.tcl \
	  $(SLICE_HOOKS)/corner_blocks.tcl $(TOP_HOOKS)/route_repair.tcl, \
	  $(PNR_VERSION) $(FLOW_HOME))

$(SLICE_ROUTED): $(SLICE_STAMPS)/route.sha
	cp $(SLICE_GRT) $(SLICE_RESULTS)/5_1_grt.odb
	cp $(SLICE_DIR)/bdu_slice_grt.sdc $(SLICE_RESULTS)/5_1_grt.sdc
	$(SLICE_LATE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(SLICE_DIR)/logs/route.log 2>&1 \
	  || { tail -30 $(SLICE_DIR)/logs/route.log; exit 1; }
	cp $(SLICE_WORK)/reports/ihp-sg13g2/bdu_slice/base/5_route_drc.rpt $(SLICE_REPORTS)/route_drc_first.rpt
	cp $(SLICE_WORK)/reports/ihp-sg13g2/bdu_slice/base/drt_antennas.log $(SLICE_REPORTS)/route_antennas.txt
	env REPAIR_IN=$(SLICE_RESULTS)/5_route.odb REPAIR_OUT=$(SLICE_DIR)/bdu_slice_repaired.odb \
	    REPAIR_REPORT=$(SLICE_REPORTS)/route_drc_first.rpt REPAIR_DRC=$(SLICE_REPORTS)/route_drc.rpt \
	    OR_SEED=$(SLICE_SEED) FASTROUTE_TCL=$(SLICE_HOOKS)/routing.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	    $(call pnr_run,$(TOP_HOOKS)/route_repair.tcl,$(SLICE_DIR)/logs/route_repair.log)
	@grep '^route_repair:' $(SLICE_DIR)/logs/route_repair.log
	$(call route_antennas_clean,$(SLICE_WORK)/logs/ihp-sg13g2/bdu_slice/base/5_2_route.log,$(SLICE_REPORTS)/route_drc.rpt,$(SLICE_REPORTS)/route_clean.txt)
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_DIR)/bdu_slice_routed.sdc
	mv $(SLICE_DIR)/bdu_slice_repaired.odb $@

.PHONY: route-slice
route-slice: $(SLICE_ROUTED)

# ----------------------------------------------------------------------
# Extraction and routed ECO
# ----------------------------------------------------------------------
include $(SLICE_HOOKS)/eco.mk

SLICE_ECO         := $(SLICE_DIR)/bdu_slice_eco.odb
SLICE_ECO_DIR     := $(SLICE_DIR)/eco
OPENROAD_VERSION  := $(shell $(OPENROAD) -version 2>&1 | head -1)

$(SLICE_ECO): private PNR_THREADS := 6
SLICE_RC_INPUTS   := $(SLICE_HOOKS)/eco.mk $(SLICE_HOOKS)/extract.tcl $(SLICE_HOOKS)/def.tcl

# rc_extract: LEFs, DEF, prefix. Writes PREFIX.spef at nominal capacitance
# and PREFIX_slow.spef and PREFIX_fast.spef with the corners' unit of
# capacitance.
define rc_extract
	env EXTRACT_LEFS="$(1)" EXTRACT_DEF=$(2) EXTRACT_RULES=$(SLICE_RC_RULES) EXTRACT_SPEF=$(3).spef \
	  $(OPENROAD) -no_splash -no_init -threads $(PNR_THREADS) -exit $(SLICE_HOOKS)/extract.tcl > $(3)_extract.log 2>&1 \
	  || { tail -20 $(3)_extract.log; exit 1; }
	grep -q '^\*C_UNIT 1 PF$$' $(3).spef || { echo "$(3).spef: no capacitance unit of 1 PF"; exit 1; }
	$(foreach corner,slow fast,sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT $(SLICE_CAP_SCALE_$(corner)) PF/' $(3).spef > $(3)_$(corner).spef;)
endef
slice_extract = $(call rc_extract,$(SLICE_VIEWS),$(1),$(2))

$(SLICE_STAMPS)/eco.sha: FORCE | $(SLICE_ROUTED)
	$(call stamp,$(SLICE_ROUTED) $(SLICE_SDC) $(SLICE_MODE_SDCS) $(SLICE_LATE_CONFIG) $(SLICE_RC_INPUTS) \
	  $(addprefix $(SLICE_HOOKS)/,eco.tcl fill_corners.tcl corner_blocks.tcl routing.tcl) $(SLICE_TIMING_TCL) $(MEMLIST_MK), \
	  $(PNR_VERSION) $(OPENROAD_VERSION) $(FLOW_HOME) $(SLICE_ECO_SETUP_MARGIN) $(SLICE_ECO_SETUP_FREE))

# The ECO repairs setup, hold and limits on the extraction of the routed
# slice, routes the changed nets and is timed on a new extraction.
$(SLICE_ECO): $(SLICE_STAMPS)/eco.sha
	rm -rf $(SLICE_ECO_DIR) && mkdir -p $(SLICE_ECO_DIR)
	env DEF_ODB=$(SLICE_ROUTED) DEF_OUT=$(SLICE_ECO_DIR)/routed.def \
	  $(call pnr_run,$(SLICE_HOOKS)/def.tcl,$(SLICE_ECO_DIR)/def.log)
	$(call slice_extract,$(SLICE_ECO_DIR)/routed.def,$(SLICE_ECO_DIR)/routed)
	env ECO_IN=$(SLICE_ROUTED) ECO_OUT=$(SLICE_ECO_DIR)/eco.odb ECO_SDC=$(SLICE_SDC) \
	    ECO_SPEF_SLOW=$(SLICE_ECO_DIR)/routed_slow.spef ECO_SPEF_FAST=$(SLICE_ECO_DIR)/routed_fast.spef \
	    ECO_LIBS_SLOW="$(SLICE_LIBS_slow)" ECO_LIBS_FAST="$(SLICE_LIBS_fast)" \
	    ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) ECO_SETUP_FREE="$(SLICE_ECO_SETUP_FREE)" ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) \
	    CAP_MARGIN=$(SLICE_ECO_CAP_MARGIN) SLEW_MARGIN=$(SLICE_ECO_SLEW_MARGIN) \
	    ECO_CLOCK_SLEW=$(SLICE_ECO_CLOCK_SLEW) ECO_CLOCK_BUFFER=$(SLICE_ECO_CLOCK_BUFFER) \
	    FASTROUTE_TCL=$(SLICE_HOOKS)/routing.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	    FILL_CELLS="$(SLICE_FILL_CELLS)" OR_SEED=$(SLICE_SEED) SLICE_EDGE_HALO=$(SLICE_EDGE_HALO) \
	    SLICE_CORNER_TCL=$(SLICE_HOOKS)/corner_blocks.tcl \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_run,$(SLICE_HOOKS)/eco.tcl,$(SLICE_DIR)/logs/eco.log)
	$(call route_clean,$(SLICE_DIR)/logs/eco.log,$(SLICE_REPORTS)/eco_clean.txt)
	$(call slice_extract,$(SLICE_ECO_DIR)/eco.def,$(SLICE_ECO_DIR)/eco)
	$(call slice_timing,eco,$(SLICE_ECO_DIR)/eco.odb,$(SLICE_ECO_DIR)/eco_%c.spef)
	cp $(SLICE_ECO_DIR)/eco.odb $@

.PHONY: eco-slice
eco-slice: $(SLICE_ECO)

$(SLICE_STAMPS)/final.sha: FORCE | $(SLICE_ECO)
	$(call stamp,$(SLICE_ECO) $(SLICE_DIR)/bdu_slice_routed.sdc $(SLICE_MODE_SDCS) $(SLICE_LATE_CONFIG) \
	  $(SLICE_RC_INPUTS) $(SLICE_HOOKS)/picture.tcl $(SLICE_TIMING_TCL) $(FILL_INPUTS), \
	  $(PNR_VERSION) $(OPENROAD_VERSION) $(FLOW_HOME))

# The final layout is extracted as for the ECO; each corner is timed on
# its own scaling of that extraction. Metal fill is added to the GDS
# alone, after the DEF is written.
$(SLICE_FINAL): $(SLICE_STAMPS)/final.sha
	mkdir -p $(SLICE_FINAL_DIR)
	cp $(SLICE_ECO) $(SLICE_RESULTS)/5_route.odb
	cp $(SLICE_DIR)/bdu_slice_routed.sdc $(SLICE_RESULTS)/5_route.sdc
	$(SLICE_LATE_FLOW) do-finish do-gds > $(SLICE_DIR)/logs/final.log 2>&1 \
	  || { tail -30 $(SLICE_DIR)/logs/final.log; exit 1; }
	$(foreach kind,def gds v sdc,cp $(SLICE_RESULTS)/6_final.$(kind) $(SLICE_FINAL_DIR)/bdu_slice.$(kind);)
	$(PYTHON) scripts/check_withdrawn.py $(SLICE_FINAL_DIR)/bdu_slice.v $(SLICE_FINAL_DIR)/bdu_slice.def
	$(call metal_fill,$(SLICE_FINAL_DIR)/bdu_slice.gds,$(SLICE_FINAL_DIR)/bdu_slice.def,$(SLICE_FILL_MACROS),1,$(SLICE_DIR)/logs/fill.log)
	$(call slice_extract,$(SLICE_FINAL_DIR)/bdu_slice.def,$(SLICE_FINAL_DIR)/bdu_slice)
	cp $(SLICE_RESULTS)/6_final.odb $@
	$(call slice_timing,final,$@,$(SLICE_FINAL_DIR)/bdu_slice_%c.spef)
	env PICTURE_LEFS="$(SLICE_VIEWS)" PICTURE_DEF=$(SLICE_FINAL_DIR)/bdu_slice.def PICTURE_PNG=$(SLICE_FINAL_PNG) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(SLICE_HOOKS)/picture.tcl \
	  > $(SLICE_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/picture_final.log; exit 1; }
	@test -s $(SLICE_FINAL_PNG)

.PHONY: final-slice
final-slice: $(SLICE_FINAL)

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
# Mutant and bench runs take all cores but one; CI runs nothing beside
# them. A whole run keeps to 4, since its deck runs each took up to 12 GB.
SIGNOFF_CORES        ?= 14
SIGNOFF_WHOLE_CORES  ?= 4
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

# Sign-off bench and coverage at both levels (coverage from RTL freeze on);
# each run has its own folder
bench:
	$(SIGNOFF) run signoff/bdu.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/bdu_bench
	$(SIGNOFF) run signoff/bdu_slice.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/bdu_slice_bench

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
# stage_check: level, database, SDC, libraries, stage, report, SPEF
define stage_check
	env CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_SDC=$(3) CHECK_LIBS="$(4)" CHECK_STAGE=$(5) \
	    CHECK_OUT=$(6) CHECK_SPEF=$(7) CHECK_PENDING=signoff/pending PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_run,scripts/stage_check.tcl,$(6).log) && cat $(6) || { cat $(6); exit 1; }
endef

SLICE_CHECK_LIBS = $(STD_LIB_SLOW) $(MEM_LIB_SLOW)

.PHONY: check-stage check-stage-bad
check-stage: final-slice final-top
	mkdir -p $(BUILD)/checks
	$(call stage_check,bdu_slice,$(SLICE_DIR)/final/bdu_slice.odb,$(SLICE_SDC),$(SLICE_CHECK_LIBS),routed,$(BUILD)/checks/bdu_slice_final.txt,$(SLICE_DIR)/final/bdu_slice_slow.spef)
	$(call stage_check,bdu,$(BUILD)/bdu/final/bdu.odb,constraints/bdu_func.sdc,$(SLICE_CHECK_LIBS) $(BUILD)/bdu_slice/views/bdu_slice_slow.lib,routed,$(BUILD)/checks/bdu_final.txt,$(BUILD)/bdu/final/bdu_slow.spef)

# The stage check must refuse a database with two overlapping SRAMs
check-stage-bad: $(SLICE_PLACED)
	mkdir -p $(BUILD)/checks
	env BAD_SOURCE=$(SLICE_PLACED) BAD_OUT=$(BUILD)/checks/overlap.odb \
	  $(call pnr_run,tests/cases/stage/overlap.tcl,$(BUILD)/checks/overlap.log)
	( $(call stage_check,bdu_slice,$(BUILD)/checks/overlap.odb,$(SLICE_SDC),$(SLICE_CHECK_LIBS),placed,$(BUILD)/checks/overlap.txt,none) ) \
	  && { echo "check-stage-bad: the overlapping SRAMs were not refused"; exit 1; } || true
	grep -q "MISS macros" $(BUILD)/checks/overlap.txt

checks: check-withdrawn check-withdrawn-bad check-floorplan check-floorplan-bad check-latency-bad \
        check-stage check-stage-bad check-route-bad check-fill-bad

# Whole sign-off of every level from the committed files, outside CI:
# the slice, the release 1.0 top, the release 1.1 ECO, both levels of
# release 1.2 and the release 1.3 top. Each top's run takes its slice as a
# black box on the strength of that slice's passing run, so both slices
# run first, side by side. A top's run held 25 GB in one process, and two
# side by side ran out of memory, so the tops run one at a time, each
# beside the own checks and hand-off check of a release. Every run has
# its log, and all must pass. The hand-off of release 1.3 and its bad
# cases run beside the last top. The 137.5 MHz grade of release 1.4 has a target of its
# own, make signoff-fast (flow/bdu_fast/fast.mk): all eight levels in one
# run would take about five hours.
# SIGNOFF_RECORD = --record writes the runs' main figures to the run
# table of sign-off in place of comparing them, where a figure moved.
SIGNOFF_RECORD ?=
SIGNOFF_WHOLE   = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_WHOLE_CORES) $(SIGNOFF_RECORD) \
                  > $(SIGNOFF_DIR)/$(1)_whole.log 2>&1

# signoff_beside: level, make targets run beside its whole run, log name
define signoff_beside
	$(call SIGNOFF_WHOLE,$(1)) & first=$$!; status=0; \
	  $(MAKE) --no-print-directory $(2) > $(SIGNOFF_DIR)/$(3).log 2>&1 || status=1; wait $$first || status=1; \
	  cat $(SIGNOFF_DIR)/$(1)_whole.log $(SIGNOFF_DIR)/$(3).log; exit $$status
endef

.PHONY: signoff
signoff: final-slice views-slice final-top final-eco final-slice-spares views-slice-spares final-spares final-meco
	mkdir -p $(SIGNOFF_DIR)
	$(call SIGNOFF_WHOLE,bdu_slice) & first=$$!; status=0; \
	  $(call SIGNOFF_WHOLE,bdu_slice_spares) || status=1; wait $$first || status=1; \
	  cat $(SIGNOFF_DIR)/bdu_slice_whole.log $(SIGNOFF_DIR)/bdu_slice_spares_whole.log; exit $$status
	$(call signoff_beside,bdu,checks checks-own flat-timing early probe equiv-slice equiv-top handoff-1.0,checks_1.0)
	$(call signoff_beside,bdu_eco,model-check-eco unit-eco checks-eco-all handoff-1.1,checks_1.1)
	$(call signoff_beside,bdu_spares,checks-spares-all handoff-1.2,checks_1.2)
	$(call signoff_beside,bdu_metal_eco,checks-meco-all handoff handoff-check-bad,checks_1.3)

# Continuous integration, the test command of the README. The bench,
# mutants, early checks, own checks, probe and equivalence of release 1.0
# run in make signoff beside its whole runs, which judge the same bench,
# mutants and equivalence. The checks that need the sources alone (the
# model, the unit tests, the ping gap test at K = 4 and 6, the lost ping
# and owed-ping calibration tests at K = 4, 6 and 8 with their bad copies,
# the lost ping test's hand mutants, and the grade's bench, mutants and
# reset checks) run on 8 cores beside the layouts of all eight levels, once the memory
# list and the sources are laid out.
CI_SOURCES := model-check unit unit-ping-gap unit-ping-gap-bad unit-lost-ping unit-lost-ping-bad unit-lost-ping-mutants \
              unit-owed-calib unit-owed-calib-bad \
              bench-fast mutants-fast bench-edges-fast bench-reset-bad-fast
CI_LAYOUTS := final-slice final-top ci-eco ci-spares ci-meco final-slice-fast final-fast early-fast equiv-fast
CI_CORES   := 8

.PHONY: ci
ci:
	$(MAKE) --no-print-directory memlist fast-src
	mkdir -p $(BUILD)/ci
	$(MAKE) --no-print-directory SIGNOFF_CORES=$(CI_CORES) $(CI_SOURCES) > $(BUILD)/ci/sources.log 2>&1 & sources=$$!; \
	  status=0; $(MAKE) --no-print-directory $(CI_LAYOUTS) || status=1; \
	  wait $$sources || { echo "ci: a check of the sources failed"; status=1; }; \
	  cat $(BUILD)/ci/sources.log; exit $$status

# Own checks of the final netlists: scan flush, four-state reset, flat timing
-include flow/checks.mk

# Equivalence of the last netlists against the RTL
-include flow/equiv.mk

# Hand-off views and pin orders of both levels
-include flow/handoff.mk

# ======================================================================
# Release 1.1: functional ECO of the top
# ======================================================================
-include flow/bdu_eco/eco.mk
-include flow/bdu_eco/tests.mk

# ======================================================================
# Release 1.2: spare cells in the slice and the hub
# ======================================================================
-include flow/spares/checks.mk
-include flow/bdu_slice_spares/spares.mk
-include flow/bdu_spares/spares.mk

# ======================================================================
# Release 1.3: metal-only fix of the hub from its spares
# ======================================================================
-include flow/bdu_metal_eco/metal_eco.mk
-include flow/bdu_metal_eco/tests.mk
-include flow/mask_list.mk

# ======================================================================
# Release 1.4: the 137.5 MHz grade
# ======================================================================
-include flow/bdu_fast/fast.mk
-include flow/bench_reset.mk
-include flow/ping_gap.mk
-include flow/lost_ping.mk
-include flow/owed_calib.mk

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

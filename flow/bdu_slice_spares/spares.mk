# ======================================================================
# spares.mk : release 1.2, spare cells in the final slice
# ======================================================================
# The slice of releases 1.0 and 1.1 stays as it is. The spare stage works
# on its final database, and the final views of the level are made in a
# folder of their own.

SSP_DIR         := $(BUILD)/bdu_slice_spares
SSP_HOOKS       := flow/bdu_slice_spares
SSP_STAMPS      := $(SSP_DIR)/stamps
SSP_REPORTS     := $(SSP_DIR)/reports
SSP_SETTINGS    := $(SSP_HOOKS)/spares.toml
SSP_PLAN        := $(SSP_DIR)/spares.txt
SSP_ROUTED      := $(SSP_DIR)/bdu_slice_spares_routed.odb
SSP_THREADS     := 6

# A spare that the first legalization leaves farther than this from its
# cluster's target is placed again on sites that only Metal1 wiring bars
# (both levels).
SPARE_MAX_SHIFT_UM := 25

# ----------------------------------------------------------------------
# Spare netlist
# ----------------------------------------------------------------------
$(SSP_STAMPS)/plan.sha: FORCE
	$(call stamp,$(SSP_SETTINGS) scripts/spare_plan.py $(STD_LEF),)

$(SSP_PLAN): $(SSP_STAMPS)/plan.sha
	$(PYTHON) scripts/spare_plan.py netlist --settings $(SSP_SETTINGS) --lef $(STD_LEF) --out $@

# ----------------------------------------------------------------------
# Spare stage on the final slice
# ----------------------------------------------------------------------
$(SSP_ROUTED): PNR_THREADS := $(SSP_THREADS)

$(SSP_STAMPS)/stage.sha: FORCE | $(SSP_PLAN) $(SLICE_FINAL)
	$(call stamp,$(SSP_PLAN) $(SLICE_FINAL) $(SLICE_FINAL_DIR)/bdu_slice_slow.spef $(SLICE_FINAL_DIR)/bdu_slice_fast.spef \
	  flow/spares/spares.tcl $(ROUTER_MESSAGES_TCL) $(SLICE_SDC) $(SLICE_HOOKS)/routing.tcl $(SLICE_LATE_CONFIG), \
	  $(PNR_VERSION) $(FLOW_HOME) $(SLICE_SEED) $(SPARE_MAX_SHIFT_UM))

# The router's report and the antenna count of the stage must both be clean.
$(SSP_ROUTED): $(SSP_STAMPS)/stage.sha
	mkdir -p $(SSP_REPORTS) $(SSP_DIR)/logs
	env SPARE_IN=$(SLICE_FINAL) SPARE_OUT=$@ SPARE_NETLIST=$(SSP_PLAN) SPARE_SDC=$(SLICE_SDC) \
	    SPARE_LIBS_SLOW="$(SLICE_LIBS_slow)" SPARE_LIBS_FAST="$(SLICE_LIBS_fast)" \
	    SPARE_SPEF_SLOW=$(SLICE_FINAL_DIR)/bdu_slice_slow.spef SPARE_SPEF_FAST=$(SLICE_FINAL_DIR)/bdu_slice_fast.spef \
	    SPARE_MAX_SHIFT_UM=$(SPARE_MAX_SHIFT_UM) SPARE_LOG_DIR=$(SSP_REPORTS) FASTROUTE_TCL=$(SLICE_HOOKS)/routing.tcl \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 OR_SEED=$(SLICE_SEED) \
	    FILL_CELLS="$(SLICE_FILL_CELLS)" PLATFORM_DIR=$(PLATFORM_DIR) ROUTER_MESSAGES_TCL=$(ROUTER_MESSAGES_TCL) \
	    $(call pnr_run,flow/spares/spares.tcl,$(SSP_DIR)/logs/spares.log)
	@grep '^spares:' $(SSP_DIR)/logs/spares.log
	$(call top_route_check,$(SSP_REPORTS)/spares_drc.rpt)
	$(call route_clean,$(SSP_DIR)/logs/spares.log,$(SSP_REPORTS)/spares_clean.txt)

.PHONY: spares-slice
spares-slice: $(SSP_ROUTED)

# ----------------------------------------------------------------------
# Final views of the level
# ----------------------------------------------------------------------
SSP_WORK        := $(SSP_DIR)/flow
SSP_RESULTS     := $(SSP_WORK)/results/ihp-sg13g2/bdu_slice/base
SSP_FINAL_DIR   := $(SSP_DIR)/final
SSP_FINAL       := $(SSP_FINAL_DIR)/bdu_slice.odb
SSP_FINAL_PNG   := $(SSP_FINAL_DIR)/bdu_slice.png
SSP_LATE_FLOW    = $(subst WORK_HOME=$(CURDIR)/$(SLICE_WORK),WORK_HOME=$(CURDIR)/$(SSP_WORK),$(SLICE_LATE_FLOW))

# ssp_timing: stage name, database, parasitics. One session for each mode
# and corner, as for the slice.
define ssp_timing
	$(foreach mode,$(SLICE_MODES),$(foreach corner,slow fast, \
	  env REPORT_ODB=$(2) REPORT_STAGE=$(1) REPORT_MODE=$(mode) REPORT_SDC=$(SLICE_SDC_$(mode)) \
	      REPORT_CORNER=$(corner) REPORT_LIBS="$(SLICE_LIBS_$(corner))" REPORT_PARASITICS=$(subst %c,$(corner),$(3)) \
	      REPORT_OUT=$(SSP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SLICE_CLOCK_TCL=$(SSP_HOOKS)/clock_lead.tcl \
	      $(call pnr_run,$(SLICE_HOOKS)/timing.tcl,$(SSP_DIR)/logs/timing_$(1)_$(mode)_$(corner).log);))
	{ printf '%-6s %-6s %-6s' stage mode corner; \
	  awk 'NR <= 8 { printf " %13s", $$1 } END { print "" }' $(SSP_REPORTS)/$(1)_func_slow.txt; \
	  for mode in $(SLICE_MODES); do for corner in slow fast; do \
	    printf '%-6s %-6s %-6s' $(1) $$mode $$corner; \
	    awk 'NR <= 8 { printf " %13s", $$2 } END { print "" }' $(SSP_REPORTS)/$(1)_$${mode}_$${corner}.txt; \
	  done; done; } > $(SSP_REPORTS)/$(1)_summary.txt
	@cat $(SSP_REPORTS)/$(1)_summary.txt
endef

$(SSP_FINAL): PNR_THREADS := $(SSP_THREADS)

$(SSP_STAMPS)/final.sha: FORCE | $(SSP_ROUTED)
	$(call stamp,$(SSP_ROUTED) $(SLICE_DIR)/bdu_slice_routed.sdc $(SLICE_MODE_SDCS) $(SLICE_LATE_CONFIG) \
	  $(SLICE_RC_INPUTS) $(SLICE_HOOKS)/picture.tcl $(SLICE_TIMING_TCL) $(SSP_HOOKS)/clock_lead.tcl $(FILL_INPUTS), \
	  $(PNR_VERSION) $(OPENROAD_VERSION) $(FLOW_HOME))

$(SSP_FINAL): $(SSP_STAMPS)/final.sha
	rm -rf $(SSP_WORK) && mkdir -p $(SSP_RESULTS) $(SSP_FINAL_DIR)
	cp $(SSP_ROUTED) $(SSP_RESULTS)/5_route.odb
	cp $(SLICE_DIR)/bdu_slice_routed.sdc $(SSP_RESULTS)/5_route.sdc
	$(SSP_LATE_FLOW) do-finish do-gds > $(SSP_DIR)/logs/final.log 2>&1 \
	  || { tail -30 $(SSP_DIR)/logs/final.log; exit 1; }
	$(foreach kind,def gds v sdc,cp $(SSP_RESULTS)/6_final.$(kind) $(SSP_FINAL_DIR)/bdu_slice.$(kind);)
	$(PYTHON) scripts/check_withdrawn.py $(SSP_FINAL_DIR)/bdu_slice.v $(SSP_FINAL_DIR)/bdu_slice.def
	$(call metal_fill,$(SSP_FINAL_DIR)/bdu_slice.gds,$(SSP_FINAL_DIR)/bdu_slice.def,$(SLICE_FILL_MACROS),1,$(SSP_DIR)/logs/fill.log)
	$(call slice_extract,$(SSP_FINAL_DIR)/bdu_slice.def,$(SSP_FINAL_DIR)/bdu_slice)
	cp $(SSP_RESULTS)/6_final.odb $@
	$(call ssp_timing,final,$@,$(SSP_FINAL_DIR)/bdu_slice_%c.spef)
	env PICTURE_LEFS="$(SLICE_VIEWS)" PICTURE_DEF=$(SSP_FINAL_DIR)/bdu_slice.def PICTURE_PNG=$(SSP_FINAL_PNG) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(SLICE_HOOKS)/picture.tcl \
	  > $(SSP_DIR)/logs/picture_final.log 2>&1 || { tail -20 $(SSP_DIR)/logs/picture_final.log; exit 1; }
	@test -s $(SSP_FINAL_PNG)

.PHONY: final-slice-spares
final-slice-spares: $(SSP_FINAL)

# ----------------------------------------------------------------------
# Hand-off views of the level
# ----------------------------------------------------------------------
# The slice's view recipe, on the level's final database, into the
# level's own folder.
SSP_VIEW_DIR    := $(SSP_DIR)/views
SSP_VIEWS        = $(MAKE) --no-print-directory SLICE_VIEW_SOURCE=$(SSP_FINAL) SLICE_VIEW_DIR=$(SSP_VIEW_DIR)

.PHONY: views-slice-spares
views-slice-spares: $(SSP_FINAL)
	$(SSP_VIEWS) views-slice

# ======================================================================
# tools.mk : team tools, their options and their commands
# ======================================================================

# ----------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------
SYNTH_EXE      := gatesyn
PNR_EXE        := /usr/local/bin/laypnr
SIM_EXE        := poppy
EQUIV_EXE      := eqcheck

SYNTH_VERSION  := $(shell $(SYNTH_EXE) --version 2>&1 | head -1)
PNR_VERSION    := $(shell $(PNR_EXE) --version 2>&1 | head -1)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_THREADS  ?= 8
SYNTH_EFFORT   ?= medium
SYNTH_SDC_DIR  := /opt/signoff

# Settings that change a netlist, for the content stamps
SYNTH_SETTINGS  = $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(SYNTH_VERSION)

# synth_run: top, file list, SDC files, output folder, black boxes, libraries, LEFs
define synth_run
	mkdir -p $(4)
	env SYNTH_TOP=$(1) SYNTH_FILE_LIST=$(2) SYNTH_SDC="$(3)" SYNTH_OUT=$(4) \
	    SYNTH_BLACKBOX="$(5)" SYNTH_LIBS="$(6)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(7)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) \
	    SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_EXE) --run-record $(4)/run.json $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 \
	    || { tail -20 $(4)/synth.log; exit 1; }
	grep -E '^(ERROR|Warning|Note: \[FLOW-04[0-2]\])' $(4)/synth.log || true
endef

# synth_counts: cell report of a run folder, written as a plain table.
# Buffers are the ones that synthesis leaves for placement to rebuild.
define synth_counts
	awk '/^ +[0-9]+ +[0-9.]+ +[A-Za-z]/ && $$3 != "cells" { cells[$$3] = $$1 } \
	     END { for (name in cells) { total += cells[name]; \
	             if (name ~ /^RM_IHPSG13/) macros += cells[name]; \
	             if (name ~ /^sg13g2_(buf|dlygate)/) buffers += cells[name]; \
	             if (name ~ /^sg13g2_s?df/) flops += cells[name]; \
	             if (name ~ /gcp_/) gates += cells[name] } \
	           printf "%-28s %8d\n", "macros", macros; \
	           printf "%-28s %8d\n", "standard_cells", total - macros; \
	           printf "%-28s %8d\n", "synthesis_buffers", buffers; \
	           printf "%-28s %8d\n", "cells_without_buffers", total - macros - buffers; \
	           printf "%-28s %8d\n", "flops", flops; \
	           printf "%-28s %8d\n", "clock_gates", gates }' \
	    $(1)/cell_usage_flat.txt > $(1)/counts.txt
	awk '/^area/ { printf "%-28s %8.0f\n", "area_um2", $$2 }' $(1)/results.txt >> $(1)/counts.txt
	cat $(1)/counts.txt
endef

# ----------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------
PNR_THREADS    ?= 8

# The stock flow runs on the router through these variables.
FLOW_TOOL_VARS  = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS)

# pnr_run: script, log; the script reads its settings from the environment
pnr_run = $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# pnr_cmd: script, log; the same run as a command whose status is the caller's
pnr_cmd = $(PNR_EXE) -no_init -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1

# Reading of the router's report of pins without access, for layout
# scripts that route around held wiring
ROUTER_MESSAGES_TCL := tools/router_messages.tcl

# ----------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------
# sim_run: file list, top, seed
sim_run = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3)

# equiv_run: job file, run in its own folder
equiv_run = cd $(dir $(1)) && $(EQUIV_EXE) --config $(notdir $(1))

# Equivalence inputs: synthesis that also writes its inner stages, the
# reference of the RTL and the writer of the job file
EQUIV_SYNTH_SCRIPT := tools/equiv_synth.tcl
EQUIV_JOB           = $(PYTHON) tools/equiv_job.py
EQUIV_THREADS      := 4

# equiv_ref: top, file list, libraries, black boxes, ports to remove, output file
define equiv_ref
	$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) \
	    $(addprefix --remove-port ,$(5)) --threads $(EQUIV_THREADS) --findings $(dir $(6))findings.txt \
	    -o $(6) $$(sed -e 's://.*::' $(2)) > $(6).log 2>&1 || { tail -20 $(6).log; exit 1; }
endef

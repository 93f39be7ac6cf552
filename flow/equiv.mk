# ======================================================================
# equiv.mk : last netlist of each level against its RTL
# ======================================================================

EQUIV_DIR      := $(BUILD)/equiv
EQUIV_WALL_S   ?= 1800

# Netlists under check: the final netlist of a level where it exists,
# else the placed one
EQUIV_SLICE_NETLIST ?= $(firstword $(wildcard $(SLICE_DIR)/final/bdu_slice.v) $(SLICE_DIR)/bdu_slice_placed.v)
EQUIV_TOP_NETLIST   ?= $(firstword $(wildcard $(BUILD)/bdu/final/bdu.v) $(BUILD)/bdu/bdu_placed.v)

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------
# The scan chains are out of scope. scan_en is held at 0, and the chain
# outputs are taken off the reference and off the copy of the netlist.
# At the top the scan pins of the slice boxes are cut in both designs as
# well, because the layout threads the hub's flops into the chains ahead
# of slice 0, so those pins are driven differently from the RTL.
EQUIV_SCAN_PORTS       := scan_out

EQUIV_bdu_slice_LIST   := $(SLICE_F)
EQUIV_bdu_slice_LIBS    = $(STD_LIB_SLOW) $(MEM_LIB_SLOW)
EQUIV_bdu_slice_BOXES  :=
EQUIV_bdu_slice_PINS   :=
EQUIV_bdu_slice_CLOCKS := clk

EQUIV_bdu_LIST         := $(TOP_F)
EQUIV_bdu_LIBS          = $(STD_LIB_SLOW) $(TOP_MEM_SLOW)
EQUIV_bdu_BOXES        := bdu_slice
EQUIV_bdu_PINS         := bdu_slice.scan_in bdu_slice.scan_out
EQUIV_bdu_CLOCKS       := clk pclk scan_clk

# ----------------------------------------------------------------------
# Synthesis with stages
# ----------------------------------------------------------------------
# Each level is synthesized once more with the script of the flow, which
# also writes the inner stages that guide the check. Its netlist equals
# that of synthesis when both are of the same RTL. A difference is only
# reported, because the stages guide the check and prove nothing.
EQUIV_SLICE_SYNTH := $(EQUIV_DIR)/synth/bdu_slice/bdu_slice.v
EQUIV_TOP_SYNTH   := $(EQUIV_DIR)/synth/bdu/bdu.v

# equiv_same_netlist: netlist of the second run, netlist of synthesis
define equiv_same_netlist
	if cmp -s $(1) $(2); then echo "equiv: $(1) is the synthesis netlist"; \
	else echo "equiv: $(1) differs from $(2), which is not of the current RTL"; fi
endef

$(EQUIV_DIR)/synth/bdu_slice.sha: FORCE | $(MEMLIST_MK)
	$(call stamp,$(SLICE_F) $(call list_files,$(SLICE_F)) $(SLICE_SDC) $(SYNTH_SCRIPT) $(EQUIV_SYNTH_SCRIPT) $(MEMLIST_MK),$(SYNTH_SETTINGS) $(STD_LIB_SLOW))

$(EQUIV_SLICE_SYNTH): private SYNTH_SCRIPT  := $(EQUIV_SYNTH_SCRIPT)
$(EQUIV_SLICE_SYNTH): private SYNTH_THREADS := $(EQUIV_THREADS)
$(EQUIV_SLICE_SYNTH): $(EQUIV_DIR)/synth/bdu_slice.sha
	$(call synth_run,bdu_slice,$(SLICE_F),$(SLICE_SDC),$(@D),none,$(STD_LIB_SLOW) $(MEM_LIB_SLOW),$(STD_LEF) $(MEM_LEF))
	$(call equiv_same_netlist,$@,$(SLICE_NETLIST))

$(EQUIV_DIR)/synth/bdu.sha: FORCE | $(MEMLIST_MK)
	$(call stamp,$(TOP_F) $(call list_files,$(TOP_F)) $(TOP_SDC) $(SYNTH_SCRIPT) $(EQUIV_SYNTH_SCRIPT) $(MEMLIST_MK),$(SYNTH_SETTINGS) $(STD_LIB_SLOW))

$(EQUIV_TOP_SYNTH): private SYNTH_SCRIPT  := $(EQUIV_SYNTH_SCRIPT)
$(EQUIV_TOP_SYNTH): private SYNTH_THREADS := $(EQUIV_THREADS)
$(EQUIV_TOP_SYNTH): $(EQUIV_DIR)/synth/bdu.sha
	$(call synth_run,bdu,$(TOP_F),$(TOP_SDC),$(@D),bdu_slice,$(STD_LIB_SLOW) $(TOP_MEM_SLOW),$(STD_LEF) $(TOP_MEM_LEF))
	$(call equiv_same_netlist,$@,$(TOP_NETLIST))

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
# equiv_check: run folder, level, netlist, held inputs, pulse guard (on or off), expected exit status
# The check runs in the real path of its folder, with its inputs in in/.
define equiv_check
	test -s $(3) || { echo "equiv: netlist $(3) is missing"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/in
	$(call equiv_ref,$(2),$(EQUIV_$(2)_LIST),$(EQUIV_$(2)_LIBS),$(EQUIV_$(2)_BOXES),$(EQUIV_SCAN_PORTS),$(1)/in/ref.v)
	$(EQUIV_JOB) write --run $(1) --top $(2) --netlist $(3) --guide $(EQUIV_DIR)/synth/$(2)/stages \
	  $(addprefix --lib ,$(EQUIV_$(2)_LIBS)) $(addprefix --clock ,$(EQUIV_$(2)_CLOCKS)) \
	  $(addprefix --const ,$(4)) --pulse-guard $(5) $(addprefix --drop-port ,$(EQUIV_SCAN_PORTS)) \
	  $(addprefix --drop-box-pin ,$(EQUIV_$(2)_PINS)) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
	status=0; cd "$$(readlink -f $(1))" && $(call equiv_run,job.yaml) > run.log 2>&1 || status=$$?; \
	  echo $$status > $(CURDIR)/$(1)/exit_status
	$(EQUIV_JOB) summary $(1)
	status=$$(cat $(1)/exit_status); test $$status -eq $(6) \
	  || { echo "equiv: $(1) ended with exit status $$status where $(6) was expected"; exit 1; }
endef

.PHONY: equiv-slice equiv-top equiv-bad clean-equiv

# Two jobs for the slice. The reset bypass of test mode is a mux built of
# gates, which the guard against pulses on clocks and clears reports as a
# possible pulse when test_mode changes. The first job leaves test_mode
# free without the guard, the second holds functional mode with it.
equiv-slice: $(EQUIV_SLICE_SYNTH)
	$(call equiv_check,$(EQUIV_DIR)/bdu_slice,bdu_slice,$(EQUIV_SLICE_NETLIST),scan_en=0,off,0)
	$(call equiv_check,$(EQUIV_DIR)/bdu_slice_func,bdu_slice,$(EQUIV_SLICE_NETLIST),scan_en=0 test_mode=0,on,0)

# Three clocks at the top, so the pulse guard is off.
equiv-top: $(EQUIV_TOP_SYNTH)
	$(call equiv_check,$(EQUIV_DIR)/bdu,bdu,$(EQUIV_TOP_NETLIST),scan_en=0,off,0)

# One gate swapped in each level's netlist: the check must answer "not
# equivalent" (exit status 1). Any other status fails this target.
equiv-bad: $(EQUIV_SLICE_SYNTH) $(EQUIV_TOP_SYNTH)
	mkdir -p $(EQUIV_DIR)/bad
	$(PYTHON) tests/cases/equiv/swap_gate.py --level bdu_slice --netlist $(EQUIV_SLICE_NETLIST) --out $(EQUIV_DIR)/bad/bdu_slice.v
	$(call equiv_check,$(EQUIV_DIR)/bad_bdu_slice,bdu_slice,$(EQUIV_DIR)/bad/bdu_slice.v,scan_en=0,off,1)
	$(PYTHON) tests/cases/equiv/swap_gate.py --level bdu --netlist $(EQUIV_TOP_NETLIST) --out $(EQUIV_DIR)/bad/bdu.v
	$(call equiv_check,$(EQUIV_DIR)/bad_bdu,bdu,$(EQUIV_DIR)/bad/bdu.v,scan_en=0,off,1)

clean-equiv:
	rm -rf $(EQUIV_DIR)

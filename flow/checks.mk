# ======================================================================
# checks.mk : scan flush, four-state reset and flat timing
# ======================================================================

CHECKS_DIR          := $(BUILD)/checks_own
CHECK_SLICE_NETLIST ?= $(BUILD)/bdu_slice/final/bdu_slice.v
CHECK_TOP_NETLIST   ?= $(BUILD)/bdu/final/bdu.v
CHECK_SEED          ?= 1
CHECK_MODELS        := tb/kit_models.f

# Extra options of the chain trace (a release with spares names them)
SCAN_TRACE_ARGS     ?=

# The simulator starts a thread for every CPU it may use, so each run is
# held to four CPUs.
CHECK_CPUS          ?= 0-3

# check_sim: file list, top, log
check_sim = taskset --cpu-list $(CHECK_CPUS) $(call sim_run,$(1),$(2),$(CHECK_SEED)) > $(3) 2>&1

# write_list: file list, entries
write_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

.PHONY: scan-flush-slice scan-flush-top scan-flush-bad
.PHONY: four-state-slice four-state-top four-state-bad
.PHONY: flat-timing flat-timing-placed flat-timing-bad checks-own clean-checks-own

# ======================================================================
# Scan flush
# ======================================================================
SCAN_DIR     := $(CHECKS_DIR)/scan
SCAN_CASES   := tests/cases/scan
SCAN_CHECKER := tests/scan/scan_flush_checker.sv

# scan_flush: level folder, file list entries, bench top
define scan_flush
	$(call write_list,$(SCAN_DIR)/$(1)/sim.f,-f $(CHECK_MODELS) $(2) -f $(SCAN_DIR)/$(1)/lengths.f)
	$(call check_sim,$(SCAN_DIR)/$(1)/sim.f,$(3),$(SCAN_DIR)/$(1)/flush.log) \
	  || { tail -30 $(SCAN_DIR)/$(1)/flush.log; exit 1; }
	grep -q '^SCAN FLUSH PASS' $(SCAN_DIR)/$(1)/flush.log || { tail -30 $(SCAN_DIR)/$(1)/flush.log; exit 1; }
	{ echo "scan flush of $(1), seed $(CHECK_SEED)"; \
	  echo "run: SI/Q trace of the netlist, shift simulation with the kit's cell models and no delays"; \
	  echo "not run: capture cycles, shift timing (see flat-timing, mode shift)"; \
	  grep -E '^(design|block|chain) ' $(SCAN_DIR)/$(1)/chains.txt; \
	  grep -E '^(scan_flush|SCAN FLUSH)' $(SCAN_DIR)/$(1)/flush.log; } > $(SCAN_DIR)/$(1)/report.txt
	@cat $(SCAN_DIR)/$(1)/report.txt
endef

scan-flush-slice:
	$(PYTHON) scripts/scan_flush_trace.py --netlist $(CHECK_SLICE_NETLIST) --top bdu_slice --out $(SCAN_DIR)/slice $(SCAN_TRACE_ARGS)
	$(call scan_flush,slice,$(CHECK_SLICE_NETLIST) $(SCAN_CHECKER) tests/scan/scan_flush_slice_tb.sv,scan_flush_slice_tb)

# The top's chains run through the hub and then the slices, so the slice
# netlist defines the module bdu_slice here.
scan-flush-top:
	$(PYTHON) scripts/scan_flush_trace.py --netlist $(CHECK_TOP_NETLIST) --top bdu \
	  --block bdu_slice=$(CHECK_SLICE_NETLIST) --out $(SCAN_DIR)/top $(SCAN_TRACE_ARGS)
	$(call scan_flush,top,$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) $(SCAN_CHECKER) tests/scan/scan_flush_top_tb.sv,scan_flush_top_tb)

# The trace must refuse broken_slice.v, and the flush must refuse the four
# faulty chains of bad_slice.v and pass its four good ones.
scan-flush-bad:
	mkdir -p $(SCAN_DIR)/broken
	status=0; $(PYTHON) scripts/scan_flush_trace.py --netlist $(SCAN_CASES)/broken_slice.v --top bdu_slice \
	  --out $(SCAN_DIR)/broken 2> $(SCAN_DIR)/broken/trace.log || status=$$?; \
	test $$status -eq 1 || { cat $(SCAN_DIR)/broken/trace.log; echo "scan-flush-bad: trace exited $$status, expected 1"; exit 1; }
	for expected in 'chain 1 breaks after chain1_flop1' 'chain 3 forks after chain3_flop0' \
	                'chain 5 ends at scan_out\[6\]' 'chain 6 ends at scan_out\[5\]'; do \
	  grep -q "$$expected" $(SCAN_DIR)/broken/trace.log \
	    || { cat $(SCAN_DIR)/broken/trace.log; echo "scan-flush-bad: no '$$expected'"; exit 1; }; \
	done
	$(PYTHON) scripts/scan_flush_trace.py --netlist $(SCAN_CASES)/bad_slice.v --top bdu_slice --out $(SCAN_DIR)/bad
	$(call write_list,$(SCAN_DIR)/bad/sim.f,-f $(CHECK_MODELS) $(SCAN_CASES)/bad_slice.v $(SCAN_CHECKER) \
	  tests/scan/scan_flush_slice_tb.sv -f $(SCAN_DIR)/bad/lengths.f)
	! $(call check_sim,$(SCAN_DIR)/bad/sim.f,scan_flush_slice_tb,$(SCAN_DIR)/bad/flush.log)
	for expected in 'chain 1: the output follows the input after 2 cycles, the netlist has 3 flops' \
	                'chain 2: [0-9]* of [0-9]* bits wrong (0 unknown)' 'chain 4: [0-9]* of [0-9]* bits wrong ([1-9]' \
	                'chain 6: [0-9]* of [0-9]* bits wrong ([1-9]' 'SCAN FLUSH FAIL: 4 of 8 chains' \
	                'chain 0: 3 flops' 'chain 3: 3 flops' 'chain 5: 3 flops' 'chain 7: 3 flops'; do \
	  grep -q "$$expected" $(SCAN_DIR)/bad/flush.log \
	    || { cat $(SCAN_DIR)/bad/flush.log; echo "scan-flush-bad: no '$$expected'"; exit 1; }; \
	done
	@cat $(SCAN_DIR)/broken/trace.log
	@grep -E '^(ERROR|scan_flush)' $(SCAN_DIR)/bad/flush.log
	@echo "scan-flush-bad: both stand-ins refused as expected"

# ======================================================================
# Four-state reset
# ======================================================================
FOUR_STATE_DIR   := $(CHECKS_DIR)/fourstate
FOUR_STATE_CASES := tests/cases/fourstate

# four_state: level folder, file list entries, bench top
define four_state
	$(call write_list,$(FOUR_STATE_DIR)/$(1)/sim.f,-f $(CHECK_MODELS) $(2))
	$(call check_sim,$(FOUR_STATE_DIR)/$(1)/sim.f,$(3),$(FOUR_STATE_DIR)/$(1)/reset.log) \
	  || { tail -30 $(FOUR_STATE_DIR)/$(1)/reset.log; exit 1; }
	grep -q '^FOUR STATE PASS' $(FOUR_STATE_DIR)/$(1)/reset.log || { tail -30 $(FOUR_STATE_DIR)/$(1)/reset.log; exit 1; }
	{ echo "four-state reset of $(1), seed $(CHECK_SEED)"; \
	  echo "netlists: $(filter %.v,$(2))"; \
	  echo "run: function mode from unknown flops and SRAM words, both resets at their minimum lengths, idle inputs"; \
	  echo "not run: outputs that carry data (det_data, res_out_data), stream traffic, cell delays"; \
	  grep -E '^(four_state|FOUR STATE)' $(FOUR_STATE_DIR)/$(1)/reset.log; } > $(FOUR_STATE_DIR)/$(1)/report.txt
	@cat $(FOUR_STATE_DIR)/$(1)/report.txt
endef

four-state-slice:
	$(call four_state,slice,$(CHECK_SLICE_NETLIST) tests/fourstate/four_state_slice_tb.sv,four_state_slice_tb)

# The top's bench reads ID as release 1.0 to 1.2 give it, or as release
# 1.3 does with FOUR_STATE_TOP_DEFINES=-DID_VERSION_2.
FOUR_STATE_TOP_DEFINES ?=

four-state-top:
	$(call four_state,top,$(FOUR_STATE_TOP_DEFINES) $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) tests/fourstate/four_state_top_tb.sv,four_state_top_tb)

# The stand-in has a flop without reset on res_out_valid and an unwritten
# SRAM word on res_out_kind; res_in_ready is reset and must pass.
four-state-bad:
	$(call write_list,$(FOUR_STATE_DIR)/bad/sim.f,-f $(CHECK_MODELS) $(FOUR_STATE_CASES)/bad_slice.v \
	  tests/fourstate/four_state_slice_tb.sv)
	! $(call check_sim,$(FOUR_STATE_DIR)/bad/sim.f,four_state_slice_tb,$(FOUR_STATE_DIR)/bad/reset.log)
	for expected in 'res_out_valid unknown in 400 of 400' 'res_out_kind unknown in 400 of 400' \
	                'res_in_ready known in every cycle' 'FOUR STATE FAIL: 2'; do \
	  grep -q "$$expected" $(FOUR_STATE_DIR)/bad/reset.log \
	    || { cat $(FOUR_STATE_DIR)/bad/reset.log; echo "four-state-bad: no '$$expected'"; exit 1; }; \
	done
	@grep -E '^ERROR' $(FOUR_STATE_DIR)/bad/reset.log
	@echo "four-state-bad: stand-in refused as expected"

# ======================================================================
# Flat timing
# ======================================================================
FLAT_DIR      := $(CHECKS_DIR)/flat
FLAT_CASES    := tests/cases/flat
FLAT_MODES    := func shift
FLAT_CORNERS  := slow fast
FLAT_LIBS_slow = $(STD_LIB_SLOW) $(MEM_LIB_SLOW)
FLAT_LIBS_fast = $(STD_LIB_FAST) $(MEM_LIB_FAST)

# Each level's final layout with the OpenRCX extraction of its final
# stage, scaled for the corner (%c) as at sign-off. The netlists are
# written from the final databases with the antenna diodes kept.
FLAT_TOP_ODB        ?= $(BUILD)/bdu/final/bdu.odb
FLAT_SLICE_ODB      ?= $(BUILD)/bdu_slice/final/bdu_slice.odb
FLAT_TOP_NETLIST    ?= $(FLAT_DIR)/netlists/bdu.v
FLAT_SLICE_NETLIST  ?= $(FLAT_DIR)/netlists/bdu_slice.v
FLAT_TOP_SPEF       ?= $(BUILD)/bdu/final/bdu_%c.spef
FLAT_SLICE_SPEF     ?= $(BUILD)/bdu_slice/final/bdu_slice_%c.spef
FLAT_PENDING        ?= signoff/pending

flat-timing flat-timing-placed flat-timing-bad: PNR_THREADS := 4

# flat_timing: stage, top netlist, slice netlist, top SPEF, slice SPEF (%c for the corner), output folder.
# Every mode and corner runs in a session of its own, and all four run
# before the verdict.
define flat_timing
	rm -rf $(6) && mkdir -p $(6)
	status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	( env FLAT_TOP_NETLIST=$(2) FLAT_SLICE_NETLIST=$(3) \
	    FLAT_TOP_SPEF=$(subst %c,$(corner),$(4)) FLAT_SLICE_SPEF=$(subst %c,$(corner),$(5)) \
	    FLAT_SDC=$(TOP_SDC_$(mode)) FLAT_MODE=$(mode) FLAT_CORNER=$(corner) \
	    FLAT_LIBS="$(FLAT_LIBS_$(corner))" FLAT_STAGE=$(1) FLAT_PENDING=$(FLAT_PENDING) \
	    FLAT_OUT=$(6)/$(mode)_$(corner).txt \
	    $(call pnr_run,scripts/flat_timing.tcl,$(6)/$(mode)_$(corner).log) ) || status=1;)) \
	{ echo "flat timing, $(1) stage: $(2) with $(3) at every u_slice"; \
	  echo "not run: the typical corner, pulse-width checks, crosstalk"; \
	  printf '%-6s %-6s %10s %10s %10s %10s %12s  %s\n' mode corner setup_wns setup_tns hold_wns hold_tns unannotated verdict; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    awk -v mode=$$mode -v corner=$$corner \
	      'BEGIN { split("setup_wns setup_tns hold_wns hold_tns unannotated", keys, " "); \
	               for (i in keys) value[keys[i]] = "-"; verdict = "NOT RUN (no report)" } \
	       $$1 in value { value[$$1] = $$2 } \
	       $$1 == "verdict" { $$1 = ""; verdict = substr($$0, 2) } \
	       END { printf "%-6s %-6s %10s %10s %10s %10s %12s  %s\n", mode, corner, value["setup_wns"], \
	             value["setup_tns"], value["hold_wns"], value["hold_tns"], value["unannotated"], verdict }' \
	      $(6)/$${mode}_$${corner}.txt 2> /dev/null || printf '%-6s %-6s %s\n' $$mode $$corner "NOT RUN (no report)"; \
	  done; done; } > $(6)/summary.txt; \
	cat $(6)/summary.txt; \
	exit $$status
endef

# flat_netlist: database, netlist
define flat_netlist
	mkdir -p $(dir $(2))
	env NETLIST_ODB=$(1) NETLIST_OUT=$(2) $(call pnr_run,scripts/timing_netlist.tcl,$(2).log)
endef

flat-timing: | $(MEMLIST_MK) $(SLICE_FINAL) $(TOP_FINAL)
	$(call flat_netlist,$(FLAT_TOP_ODB),$(FLAT_TOP_NETLIST))
	$(call flat_netlist,$(FLAT_SLICE_ODB),$(FLAT_SLICE_NETLIST))
	$(call flat_timing,final,$(FLAT_TOP_NETLIST),$(FLAT_SLICE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF),$(FLAT_DIR)/final)

# Until sign-off writes SPEF, each level's placed database gives SPEF
# estimated from placement. The estimate has one set of wire RC, so the
# slow and fast corners read the same file.
FLAT_PLACED_DIR := $(FLAT_DIR)/placed

# flat_estimate: level, database, libraries
define flat_estimate
	mkdir -p $(FLAT_PLACED_DIR)/spef/$(1)
	env ESTIMATE_ODB=$(2) ESTIMATE_LIBS="$(3)" ESTIMATE_SPEF=$(FLAT_PLACED_DIR)/spef/$(1)/slow.spef \
	    PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_run,scripts/flat_timing_estimate.tcl,$(FLAT_PLACED_DIR)/spef/$(1)/estimate.log)
	cp $(FLAT_PLACED_DIR)/spef/$(1)/slow.spef $(FLAT_PLACED_DIR)/spef/$(1)/fast.spef
endef

flat-timing-placed: | $(MEMLIST_MK)
	rm -rf $(FLAT_PLACED_DIR)/spef
	$(call flat_estimate,bdu_slice,$(BUILD)/bdu_slice/bdu_slice_placed.odb,$(STD_LIB_SLOW) $(MEM_LIB_SLOW))
	$(call flat_estimate,bdu,$(BUILD)/bdu/bdu_placed.odb,$(STD_LIB_SLOW) $(MEM_LIB_SLOW) $(BUILD)/bdu_slice/views/bdu_slice_slow.lib)
	$(call flat_timing,placed,$(BUILD)/bdu/bdu_placed.v,$(BUILD)/bdu_slice/bdu_slice_placed.v,$(FLAT_PLACED_DIR)/spef/bdu/%c.spef,$(FLAT_PLACED_DIR)/spef/bdu_slice/%c.spef,$(FLAT_PLACED_DIR)/timing)

# Reduced cases of two slices: the complete one must pass, and a slice
# SPEF without the instance middle, a missing SPEF and a missed period
# without a pending row must each fail.
FLAT_CASE_DIR := $(FLAT_DIR)/cases

# flat_case: name, slice SPEF, SDC, pending file, expected exit (0 or 1), verdict pattern
define flat_case
	rm -f $(FLAT_CASE_DIR)/$(1).txt
	status=0; \
	( env FLAT_TOP_NETLIST=$(FLAT_CASES)/top.v FLAT_SLICE_NETLIST=$(FLAT_CASES)/slice.v \
	    FLAT_TOP_SPEF=$(FLAT_CASES)/top.spef FLAT_SLICE_SPEF=$(FLAT_CASES)/$(2) FLAT_SDC=$(FLAT_CASES)/$(3) \
	    FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(STD_LIB_SLOW)" FLAT_STAGE=final \
	    FLAT_PENDING=$(FLAT_CASES)/$(4) FLAT_OUT=$(FLAT_CASE_DIR)/$(1).txt \
	    $(call pnr_run,scripts/flat_timing.tcl,$(FLAT_CASE_DIR)/$(1).log) ) > /dev/null || status=1; \
	test $$status -eq $(5) || { cat $(FLAT_CASE_DIR)/$(1).log; echo "flat-timing-bad: $(1) exited $$status, expected $(5)"; exit 1; }; \
	grep -q '^verdict *$(6)' $(FLAT_CASE_DIR)/$(1).txt \
	  || { cat $(FLAT_CASE_DIR)/$(1).log; echo "flat-timing-bad: $(1) gave no verdict '$(6)'"; exit 1; }; \
	echo "flat-timing-bad: $(1): $$(sed -n 's/^verdict *//p' $(FLAT_CASE_DIR)/$(1).txt)"
endef

flat-timing-bad:
	mkdir -p $(FLAT_CASE_DIR)
	$(call flat_case,complete,slice_good.spef,case.sdc,pending_closed,0,PASS)
	$(call flat_case,missing_instance,slice_missing.spef,case.sdc,pending_closed,1,FAIL .nets without parasitics)
	$(call flat_case,missing_file,absent.spef,case.sdc,pending_closed,1,NOT RUN .missing input)
	$(call flat_case,missed_period,slice_good.spef,tight.sdc,pending_closed,1,FAIL .negative slack)
	$(call flat_case,missed_period_listed,slice_good.spef,tight.sdc,pending_open,0,OPEN .negative slack)

# ======================================================================
# All own checks that run before sign-off
# ======================================================================
checks-own: scan-flush-bad four-state-bad flat-timing-bad \
            scan-flush-slice scan-flush-top four-state-slice four-state-top

clean-checks-own:
	rm -rf $(CHECKS_DIR)

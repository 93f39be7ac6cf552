# ======================================================================
# views.mk : hand-off views of the slice bdu_slice
# ======================================================================

# ----------------------------------------------------------------------
# Source and outputs
# ----------------------------------------------------------------------
# The final slice database, timed on the extraction that lies beside it
SLICE_VIEW_SOURCE  ?= $(SLICE_FINAL)
SLICE_VIEW_SDC     ?= $(SLICE_SDC)

SLICE_VIEW_DIR     := $(SLICE_DIR)/views
SLICE_VIEW_HOOKS   := flow/bdu_slice
SLICE_VIEW_CORNERS := slow typ fast
SLICE_VIEW_LEF     := $(SLICE_VIEW_DIR)/bdu_slice.lef
SLICE_VIEW_LIBS    := $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEW_DIR)/bdu_slice_$(corner).lib)
SLICE_VIEW_PORTS   := $(SLICE_VIEW_DIR)/bdu_slice_ports.txt
SLICE_VIEW_THREADS := 3

# Output bits that the RTL ties off, so they carry no arc
SLICE_VIEW_TIED    := bc_out_valid[3]

YOSYS              ?= yosys
TCLSH              ?= tclsh

# ----------------------------------------------------------------------
# Corner libraries
# ----------------------------------------------------------------------
STD_LIB_TYP        := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The kit has the SRAMs' fast view at -55 C only. It stands in for -40 C.
SLICE_VIEW_LIBS_slow = $(STD_LIB_SLOW) $(MEM_LIB_SLOW)
SLICE_VIEW_LIBS_typ  = $(STD_LIB_TYP) $(MEM_LIB_TYP)
SLICE_VIEW_LIBS_fast = $(STD_LIB_FAST) $(MEM_LIB_FAST)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
$(SLICE_VIEW_DIR)/inputs.sha: FORCE | $(SLICE_VIEW_SOURCE) $(MEMLIST_MK)
	$(call stamp,$(SLICE_VIEW_SOURCE) $(wildcard $(basename $(SLICE_VIEW_SOURCE))*.spef) $(SLICE_VIEW_SDC) \
	  $(SLICE_VIEW_HOOKS)/views.tcl $(MEMLIST_MK), \
	  $(SLICE_VIEW_SOURCE) $(PNR_VERSION) $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEW_LIBS_$(corner))))

# slice_view: kind (lef or liberty), corner, output
define slice_view
	mkdir -p $(SLICE_VIEW_DIR)/logs
	env VIEW_KIND=$(1) VIEW_ODB=$(SLICE_VIEW_SOURCE) VIEW_SDC=$(SLICE_VIEW_SDC) VIEW_LIBS="$(SLICE_VIEW_LIBS_$(2))" \
	    VIEW_NAME=bdu_slice_$(2) VIEW_CORNER=$(2) VIEW_OUT=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_run,$(SLICE_VIEW_HOOKS)/views.tcl,$(SLICE_VIEW_DIR)/logs/$(notdir $(3)).log)
	@test -s $(3)
endef

$(SLICE_VIEW_LEF) $(SLICE_VIEW_LIBS): PNR_THREADS := $(SLICE_VIEW_THREADS)

$(SLICE_VIEW_LEF): $(SLICE_VIEW_DIR)/inputs.sha
	$(call slice_view,lef,slow,$@)

$(SLICE_VIEW_DIR)/bdu_slice_%.lib: $(SLICE_VIEW_DIR)/inputs.sha
	$(call slice_view,liberty,$*,$@)

# ----------------------------------------------------------------------
# Check against the RTL ports
# ----------------------------------------------------------------------
# The ports are read from the elaborated RTL, with the kit's cells and
# SRAMs as black boxes.
define slice_view_ports
	mkdir -p $(dir $(1))
	$(YOSYS) -q -l $(SLICE_VIEW_DIR)/logs/ports.log \
	  -p "read_liberty -lib $(STD_LIB_SLOW) $(MEM_LIB_SLOW); read_slang -f $(SLICE_F) --top bdu_slice; tee -q -o $(1) portlist bdu_slice"
	@test -s $(1)
endef

# slice_view_check: ports, LEF, the slow, typical and fast Liberty, report
define slice_view_check
	$(TCLSH) $(SLICE_VIEW_HOOKS)/views_check.tcl $(1) $(2) $(3) $(foreach bit,$(SLICE_VIEW_TIED),'$(bit)') > $(4)
endef

.PHONY: views-slice views-check-bad
views-slice: $(SLICE_VIEW_LEF) $(SLICE_VIEW_LIBS) | $(MEMLIST_MK)
	$(call slice_view_ports,$(SLICE_VIEW_PORTS))
	$(call slice_view_check,$(SLICE_VIEW_PORTS),$(SLICE_VIEW_LEF),$(SLICE_VIEW_LIBS),$(SLICE_VIEW_DIR)/views_check.txt) \
	  || { cat $(SLICE_VIEW_DIR)/views_check.txt; exit 1; }
	@cat $(SLICE_VIEW_DIR)/views_check.txt

# ----------------------------------------------------------------------
# Check on bad views
# ----------------------------------------------------------------------
# Each bad case is made from the good views. It must be refused (exit 1)
# with the miss that it names, and a missing view must not pass (exit 2).
SLICE_VIEW_BAD := $(SLICE_VIEW_DIR)/bad

# slice_view_refuse: LEF, Liberty files, expected miss, case name
define slice_view_refuse
	status=0; $(call slice_view_check,$(SLICE_VIEW_PORTS),$(1),$(2),$(SLICE_VIEW_BAD)/$(4).txt) || status=$$?; \
	  test $$status -eq 1 || { cat $(SLICE_VIEW_BAD)/$(4).txt; echo "$(4): expected exit 1, got $$status"; exit 1; }; \
	  grep -qF 'MISS $(strip $(3))' $(SLICE_VIEW_BAD)/$(4).txt \
	    || { cat $(SLICE_VIEW_BAD)/$(4).txt; echo "$(4): the miss '$(strip $(3))' is not named"; exit 1; }; \
	  echo "$(4): refused, $$(grep -m1 -F 'MISS $(strip $(3))' $(SLICE_VIEW_BAD)/$(4).txt)"
endef

SLICE_VIEW_SLOW := $(SLICE_VIEW_DIR)/bdu_slice_slow.lib
SLICE_VIEW_TYP  := $(SLICE_VIEW_DIR)/bdu_slice_typ.lib
SLICE_VIEW_FAST := $(SLICE_VIEW_DIR)/bdu_slice_fast.lib

views-check-bad: views-slice
	rm -rf $(SLICE_VIEW_BAD) && mkdir -p $(SLICE_VIEW_BAD)
	sed -e 's/^\( *\)PIN res_in_kind$$/\1PIN res_in_knd/' -e 's/^\( *\)END res_in_kind$$/\1END res_in_knd/' \
	  $(SLICE_VIEW_LEF) > $(SLICE_VIEW_BAD)/renamed_pin.lef
	sed -e 's/related_pin : "bc_in_pair\[7\]"/related_pin : "clk"/' $(SLICE_VIEW_SLOW) > $(SLICE_VIEW_BAD)/no_arc_slow.lib
	cp $(SLICE_VIEW_SLOW) $(SLICE_VIEW_BAD)/slow_as_fast.lib
	$(call slice_view_refuse,$(SLICE_VIEW_BAD)/renamed_pin.lef,$(SLICE_VIEW_LIBS),LEF: no pin res_in_kind,renamed_pin)
	$(call slice_view_refuse,$(SLICE_VIEW_LEF),$(SLICE_VIEW_BAD)/no_arc_slow.lib $(SLICE_VIEW_TYP) $(SLICE_VIEW_FAST), \
	  slow: no feed-through arc to bc_out_pair[7],no_arc)
	$(call slice_view_refuse,$(SLICE_VIEW_LEF),$(SLICE_VIEW_SLOW) $(SLICE_VIEW_TYP) $(SLICE_VIEW_BAD)/slow_as_fast.lib, \
	  fast: nom_voltage 1.08,slow_as_fast)
	status=0; $(call slice_view_check,$(SLICE_VIEW_PORTS),$(SLICE_VIEW_BAD)/absent.lef,$(SLICE_VIEW_LIBS),/dev/null) \
	  2> /dev/null || status=$$?; \
	  test $$status -eq 2 || { echo "absent: a missing LEF gave exit $$status, not 2"; exit 1; }; \
	  echo "absent: refused, a missing LEF gives exit 2"

# ======================================================================
# handoff.mk : hand-off files of both levels and their check
# ======================================================================

HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_WORK      := $(HANDOFF_DIR)/work
HANDOFF_TOP       := $(HANDOFF_DIR)/bdu
HANDOFF_SLICE     := $(HANDOFF_DIR)/bdu_slice
HANDOFF_THREADS   := 3
PYTHON_EXE        ?= /opt/eda/bin/python

HANDOFF_LEVELS    := bdu bdu_slice
HANDOFF_CORNERS   := slow typ fast
HANDOFF_MODES     := func shift
HANDOFF_EDGES     := beamformer formatter west east

# Files of a level's folder; the top's folder also holds the pin orders
handoff_files      = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
                     $(1).v $(1).spef $(1)_slow.spef $(1)_fast.spef \
                     $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) $(notdir $(HANDOFF_SPARES_$(1))) \
                     $(if $(filter bdu,$(1)),$(notdir $(HANDOFF_MASKS)))
HANDOFF_PINS      := $(foreach edge,$(HANDOFF_EDGES),pins_$(edge).csv) pin_order.txt
HANDOFF_MEMLIST   := memlist.txt memlist.json

# Final top database and its folder, and the RTL of each level, for its
# ports. A later release hands off another top through these.
HANDOFF_TOP_ODB       ?= $(TOP_FINAL)
HANDOFF_TOP_FINAL_DIR ?= $(TOP_FINAL_DIR)
HANDOFF_RTL_bdu       ?= rtl/bdu.f
HANDOFF_RTL_bdu_slice := $(SLICE_F)

# Final slice database, its folder and its views, the level whose sign-off
# figures the slice's views are held to, and the stamps of the top's
# stages that record which slice files the top was built on. A later
# release hands off another slice through these.
HANDOFF_SLICE_ODB       ?= $(SLICE_FINAL)
HANDOFF_SLICE_FINAL_DIR ?= $(SLICE_FINAL_DIR)
HANDOFF_SLICE_VIEW_DIR  ?= $(SLICE_VIEW_DIR)
HANDOFF_SLICE_LEVEL     ?= bdu_slice
HANDOFF_STAMPS          ?= $(TOP_STAMPS)
HANDOFF_SLICE_VIEW_LEF   = $(HANDOFF_SLICE_VIEW_DIR)/bdu_slice.lef
HANDOFF_SLICE_VIEW_LIBS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEW_DIR)/bdu_slice_$(corner).lib)

# Spare lists of each level, where a release has them
HANDOFF_SPARES_bdu       ?=
HANDOFF_SPARES_bdu_slice ?=

# Mask list of a metal-only release, and the command that makes it again
# for a GDS given after it with --new
HANDOFF_MASKS            ?=
HANDOFF_MASK_REGEN       ?=

# Slice files and the stage of the top whose stamp holds the hash of
# the copy that the top was built on
HANDOFF_BUILT_ON  ?= bdu_slice.gds:final bdu_slice.lef:floorplan bdu_slice_slow.lib:floorplan \
                     bdu_slice_fast.lib:cts

# Operating point of each corner: voltage, temperature
HANDOFF_POINT_slow := 1.08 125
HANDOFF_POINT_typ  := 1.20 25
HANDOFF_POINT_fast := 1.32 -40

# Extraction of each corner; the typical corner takes the nominal one
HANDOFF_SPEF_bdu_slow       = $(HANDOFF_TOP_FINAL_DIR)/bdu_slow.spef
HANDOFF_SPEF_bdu_typ        = $(HANDOFF_TOP_FINAL_DIR)/bdu.spef
HANDOFF_SPEF_bdu_fast       = $(HANDOFF_TOP_FINAL_DIR)/bdu_fast.spef
HANDOFF_SPEF_bdu_slice_slow = $(HANDOFF_SLICE_FINAL_DIR)/bdu_slice_slow.spef
HANDOFF_SPEF_bdu_slice_typ  = $(HANDOFF_SLICE_FINAL_DIR)/bdu_slice.spef
HANDOFF_SPEF_bdu_slice_fast = $(HANDOFF_SLICE_FINAL_DIR)/bdu_slice_fast.spef

# Largest difference between a view's arc and its layout's timing, and
# between the slice's minimum period and its sign-off setup slack
HANDOFF_ARC_TOLERANCE     := 0.010
HANDOFF_SIGNOFF_TOLERANCE := 0.005

# Every layout database. The second make run, which writes the slice's
# views from its final database, takes them as they are, because this
# run has already brought them up to date.
HANDOFF_LAYOUTS    = $(SLICE_FLOORPLAN) $(SLICE_PLACED) $(SLICE_CTS) $(SLICE_GRT) $(SLICE_ROUTED) $(SLICE_FINAL) \
                     $(TOP_FLOORPLAN) $(TOP_PLACED) $(TOP_CTS) $(TOP_GRT) $(TOP_ROUTED) $(TOP_FINAL) \
                     $(sort $(HANDOFF_SLICE_ODB) $(HANDOFF_TOP_ODB))

# ----------------------------------------------------------------------
# Slice views of the final database
# ----------------------------------------------------------------------
HANDOFF_SLICE_VIEWS  = $(HANDOFF_SLICE_VIEW_LEF) $(HANDOFF_SLICE_VIEW_LIBS)

.PHONY: handoff-slice-views
handoff-slice-views: $(HANDOFF_SLICE_ODB)
	$(MAKE) --no-print-directory views-slice SLICE_VIEW_SOURCE=$(HANDOFF_SLICE_ODB) SLICE_VIEW_DIR=$(HANDOFF_SLICE_VIEW_DIR) \
	  $(addprefix -o ,$(HANDOFF_LAYOUTS))

# ----------------------------------------------------------------------
# Top views and the SDC of both levels
# ----------------------------------------------------------------------
HANDOFF_MEM_TYP     = $(filter $(addsuffix _typ_1p20V_25C.lib,$(TOP_SHAPES)),$(MEM_LIB_TYP))

HANDOFF_LIBS_slow   = $(STD_LIB_SLOW) $(TOP_MEM_SLOW) $(HANDOFF_SLICE_VIEW_DIR)/bdu_slice_slow.lib
HANDOFF_LIBS_typ    = $(STD_LIB_TYP) $(HANDOFF_MEM_TYP) $(HANDOFF_SLICE_VIEW_DIR)/bdu_slice_typ.lib
HANDOFF_LIBS_fast   = $(STD_LIB_FAST) $(TOP_MEM_FAST) $(HANDOFF_SLICE_VIEW_DIR)/bdu_slice_fast.lib
HANDOFF_SLICE_LIBS  = $(STD_LIB_SLOW) $(MEM_LIB_SLOW)

HANDOFF_TOP_VIEWS  := $(HANDOFF_TOP)/bdu.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/bdu_$(corner).lib)
HANDOFF_SDCS       := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc))

$(HANDOFF_TOP_VIEWS) $(HANDOFF_SDCS) handoff-views: PNR_THREADS := $(HANDOFF_THREADS)

$(HANDOFF_WORK)/bdu.sha: FORCE | $(HANDOFF_TOP_ODB) handoff-slice-views $(MEMLIST_MK)
	$(call stamp,$(HANDOFF_TOP_ODB) $(HANDOFF_TOP_FINAL_DIR)/bdu.def $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_bdu_$(corner))) \
	  $(TOP_SDC_func) $(TOP_SDC_shift) $(TOP_HOOKS)/views_top.tcl $(HANDOFF_SLICE_VIEW_LIBS) $(HANDOFF_SLICE_VIEW_LEF) \
	  $(addprefix scripts/,view_marks.py lef_straps.py lef_shapes.py), \
	  $(PNR_VERSION) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(corner))))

$(HANDOFF_WORK)/bdu_slice.sha: FORCE | $(HANDOFF_SLICE_ODB) $(MEMLIST_MK)
	$(call stamp,$(HANDOFF_SLICE_ODB) $(HANDOFF_SLICE_FINAL_DIR)/bdu_slice.spef $(SLICE_MODE_SDCS) $(TOP_HOOKS)/views_top.tcl, \
	  $(PNR_VERSION) $(HANDOFF_SLICE_LIBS))

# handoff_view: kind (lef, liberty or sdc), database, SDC, libraries, library name, output, SPEF
define handoff_view
	mkdir -p $(HANDOFF_WORK)/logs $(dir $(6))
	env VIEW_KIND=$(1) VIEW_ODB=$(2) VIEW_SDC=$(3) VIEW_LIBS="$(4)" VIEW_NAME=$(5) VIEW_OUT=$(6) VIEW_SPEF=$(7) \
	    VIEW_WORK=$(HANDOFF_WORK)/logs PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_run,$(TOP_HOOKS)/views_top.tcl,$(HANDOFF_WORK)/logs/$(notdir $(6)).log)
	@test -s $(6)
endef

# The abstract marks only the top's own wires as supply pins, and the
# slices' straps lie under its obstruction, so they are added as pins.
$(HANDOFF_TOP)/bdu.lef: $(HANDOFF_WORK)/bdu.sha
	$(call handoff_view,lef,$(HANDOFF_TOP_ODB),none,$(HANDOFF_LIBS_slow),none,$@,$(HANDOFF_SPEF_bdu_typ))
	$(PYTHON) scripts/lef_straps.py --lef $@ --def $(HANDOFF_TOP_FINAL_DIR)/bdu.def --block $(HANDOFF_SLICE_VIEW_LEF)

$(HANDOFF_TOP)/bdu_%.lib: $(HANDOFF_WORK)/bdu.sha
	$(call handoff_view,liberty,$(HANDOFF_TOP_ODB),$(TOP_SDC_func),$(HANDOFF_LIBS_$*),bdu_$*,$@,$(HANDOFF_SPEF_bdu_$*))
	$(PYTHON) scripts/view_marks.py --view $@ --point $(HANDOFF_POINT_$*) \
	  --abstract $(HANDOFF_SLICE_VIEW_DIR)/bdu_slice_$*.lib $(HANDOFF_LIBS_$*)

$(HANDOFF_TOP)/bdu_%.sdc: $(HANDOFF_WORK)/bdu.sha
	$(call handoff_view,sdc,$(HANDOFF_TOP_ODB),$(TOP_SDC_$*),$(HANDOFF_LIBS_slow),none,$@,$(HANDOFF_SPEF_bdu_typ))

$(HANDOFF_SLICE)/bdu_slice_%.sdc: $(HANDOFF_WORK)/bdu_slice.sha
	$(call handoff_view,sdc,$(HANDOFF_SLICE_ODB),$(SLICE_SDC_$*),$(HANDOFF_SLICE_LIBS),none,$@,$(HANDOFF_SPEF_bdu_slice_typ))

.PHONY: views-top
views-top: $(HANDOFF_TOP_VIEWS)

# ----------------------------------------------------------------------
# Collection
# ----------------------------------------------------------------------
# handoff_copy: source, destination. A file is copied only when its
# content differs, and a missing source takes the old copy away, so
# that the check names it.
define handoff_copy
	if [ -e $(1) ]; then cmp -s $(1) $(2) || cp $(1) $(2); else rm -f $(2); echo "$(1): missing"; fi
endef

# handoff_timing: level, database, corner, libraries, SDC. The level's own
# timing at the corner, one session each, for the views' check.
define handoff_timing
	mkdir -p $(HANDOFF_WORK)/timing
	env TIMING_ODB=$(2) TIMING_LIBS="$(4)" TIMING_SPEF=$(HANDOFF_SPEF_$(1)_$(3)) TIMING_SDC=$(5) \
	    TIMING_OUT=$(HANDOFF_WORK)/timing/$(1)_$(3).tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(call pnr_run,scripts/view_timing.tcl,$(HANDOFF_WORK)/timing/$(1)_$(3).log)
endef

# handoff_ports: level, output
define handoff_ports
	$(YOSYS) -q -l $(2).log -p "read_liberty -lib $(STD_LIB_SLOW) $(MEM_LIB_SLOW); \
	  read_slang -f $(HANDOFF_RTL_$(1)) --top $(1); tee -q -o $(2) portlist $(1)"
	@test -s $(2)
endef

.PHONY: handoff-views handoff-views-check
handoff-views: views-top $(HANDOFF_SDCS) handoff-slice-views $(HANDOFF_SLICE_ODB) $(HANDOFF_TOP_ODB) | $(MEMLIST_MK)
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_SLICE)
	$(foreach file,bdu.gds bdu.v bdu.spef bdu_slow.spef bdu_fast.spef,$(call handoff_copy,$(HANDOFF_TOP_FINAL_DIR)/$(file),$(HANDOFF_TOP)/$(file));)
	$(foreach file,bdu_slice.gds bdu_slice.v bdu_slice.spef bdu_slice_slow.spef bdu_slice_fast.spef, \
	  $(call handoff_copy,$(HANDOFF_SLICE_FINAL_DIR)/$(file),$(HANDOFF_SLICE)/$(file));)
	rm -f $(addprefix $(HANDOFF_SLICE)/,$(notdir $(HANDOFF_SLICE_VIEW_LIBS)))
	$(foreach view,$(HANDOFF_SLICE_VIEWS),$(call handoff_copy,$(view),$(HANDOFF_SLICE)/$(notdir $(view)));)
	$(foreach corner,$(HANDOFF_CORNERS),$(PYTHON) scripts/view_marks.py --view $(HANDOFF_SLICE)/bdu_slice_$(corner).lib \
	  --point $(HANDOFF_POINT_$(corner)) $(SLICE_VIEW_LIBS_$(corner));)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing,bdu,$(HANDOFF_TOP_ODB),$(corner),$(HANDOFF_LIBS_$(corner)),$(TOP_SDC_func));)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_timing,bdu_slice,$(HANDOFF_SLICE_ODB),$(corner),$(SLICE_VIEW_LIBS_$(corner)),$(SLICE_SDC));)
	$(foreach level,$(HANDOFF_LEVELS),$(foreach list,$(HANDOFF_SPARES_$(level)), \
	  $(call handoff_copy,$(list),$(HANDOFF_DIR)/$(level)/$(notdir $(list)));))
	$(foreach list,$(HANDOFF_MASKS),$(call handoff_copy,$(list),$(HANDOFF_TOP)/$(notdir $(list)));)
	$(foreach file,$(HANDOFF_MEMLIST),$(call handoff_copy,$(MEMLIST_DIR)/$(file),$(HANDOFF_DIR)/$(file));)
	@# The order check's verdict is the last line of its report, which the
	@# hand-off check reads, so its exit status is not needed here.
	$(PYTHON) scripts/pin_order.py --out $(HANDOFF_TOP) $(HANDOFF_TOP_FINAL_DIR)/bdu.def > $(HANDOFF_TOP)/pin_order.txt || true
	cat $(HANDOFF_TOP)/pin_order.txt
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_ports,$(level),$(HANDOFF_WORK)/$(level)_ports.txt);)
	cd $(HANDOFF_DIR) && for file in $(HANDOFF_MEMLIST) $(foreach level,$(HANDOFF_LEVELS),$(level)/*); do \
	  printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file; \
	done > manifest.txt
	$(call handoff_check,$(HANDOFF_DIR),$(HANDOFF_WORK),$(HANDOFF_DIR)/check.txt)

handoff-views-check:
	$(call handoff_check,$(HANDOFF_DIR),$(HANDOFF_WORK),$(HANDOFF_DIR)/check.txt)

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------
# Signal pins of a port list, a LEF or a Liberty view, one bit a line
# with its direction, sorted
handoff_rtl_bits = awk '$$1 ~ /^(input|output|inout)$$/ { split(substr($$2, 2, length($$2) - 2), range, ":"); \
                     low = range[1] < range[2] ? range[1] : range[2]; high = range[1] + range[2] - low; \
                     if (high == 0) print $$3, $$1; else for (bit = low; bit <= high; bit++) print $$3 "[" bit "]", $$1 }' \
                     $(1) | LC_ALL=C sort

handoff_lef_bits = awk '$$1 == "PIN" { pin = $$2; direction = ""; use = "SIGNAL" } \
                     pin != "" && $$1 == "DIRECTION" { direction = tolower($$2) } \
                     pin != "" && $$1 == "USE" { use = $$2 } \
                     pin != "" && $$1 == "END" && $$2 == pin { if (use != "POWER" && use != "GROUND") print pin, direction; pin = "" }' \
                     $(1) | LC_ALL=C sort

handoff_lib_bits = awk '/^ *pin *\(/ { pin = $$0; sub(/^ *pin *\( *"?/, "", pin); sub(/"? *\).*/, "", pin) } \
                     pin != "" && /^ *direction *:/ { direction = $$0; sub(/^[^:]*: */, "", direction); sub(/ *;.*/, "", direction); \
                                                      print pin, direction; pin = "" }' \
                     $(1) | LC_ALL=C sort

# handoff_check_level: level, its folder, RTL port list, report, scratch folder
define handoff_check_level
	@test -s $(3) || { echo "$(3): no RTL port list, the check cannot run" | tee -a $(4); exit 2; }
	@$(call handoff_rtl_bits,$(3)) > $(5)/$(1).rtl
	@echo "$(1): $$(wc -l < $(5)/$(1).rtl) RTL port bits" >> $(4)
	@for name in $(call handoff_files,$(1)) $(if $(filter bdu,$(1)),$(HANDOFF_PINS)); do \
	  if [ ! -e $(2)/$$name ]; then echo "MISS $(1)/$$name: missing"; \
	  elif [ ! -s $(2)/$$name ]; then echo "MISS $(1)/$$name: empty"; fi; \
	done >> $(4)
	@if [ -s $(2)/$(1).lef ]; then \
	  $(call handoff_lef_bits,$(2)/$(1).lef) > $(5)/$(1).lef; \
	  { diff $(5)/$(1).rtl $(5)/$(1).lef || true; } | sed -n \
	    -e 's/^< \([^ ]*\) \(.*\)/MISS $(1).lef: no \2 pin \1/p' \
	    -e 's/^> \([^ ]*\) \(.*\)/MISS $(1).lef: \2 pin \1 is not in the RTL/p'; \
	  grep -q '^MACRO $(1)$$' $(2)/$(1).lef || echo "MISS $(1).lef: no macro $(1)"; \
	  ! grep -q 'LAYER TopMetal2' $(2)/$(1).lef || echo "MISS $(1).lef: shapes on TopMetal2, which the chip keeps"; \
	  echo "$(1).lef: $$(wc -l < $(5)/$(1).lef) signal pins"; \
	fi >> $(4)
	@$(foreach corner,$(HANDOFF_CORNERS),if [ -s $(2)/$(1)_$(corner).lib ]; then \
	  $(call handoff_lib_bits,$(2)/$(1)_$(corner).lib) > $(5)/$(1).$(corner); \
	  { diff $(5)/$(1).rtl $(5)/$(1).$(corner) || true; } | sed -n \
	    -e 's/^< \([^ ]*\) \(.*\)/MISS $(1)_$(corner).lib: no \2 pin \1/p' \
	    -e 's/^> \([^ ]*\) \(.*\)/MISS $(1)_$(corner).lib: \2 pin \1 is not in the RTL/p'; \
	  grep -Eq '^ *cell *\( *"?$(1)"? *\)' $(2)/$(1)_$(corner).lib || echo "MISS $(1)_$(corner).lib: no cell $(1)"; \
	  awk -F '[:;]' -v voltage=$(word 1,$(HANDOFF_POINT_$(corner))) -v temperature=$(word 2,$(HANDOFF_POINT_$(corner))) \
	    '/^ *nom_voltage/ { found["voltage"] = $$2 + 0 } /^ *nom_temperature/ { found["temperature"] = $$2 + 0 } \
	     END { if (!("voltage" in found) || found["voltage"] != voltage + 0) \
	             printf "MISS $(1)_$(corner).lib: nom_voltage %s, the corner has %s\n", found["voltage"], voltage; \
	           if (!("temperature" in found) || found["temperature"] != temperature + 0) \
	             printf "MISS $(1)_$(corner).lib: nom_temperature %s, the corner has %s\n", found["temperature"], temperature }' \
	    $(2)/$(1)_$(corner).lib; \
	  echo "$(1)_$(corner).lib: $$(wc -l < $(5)/$(1).$(corner)) signal pins"; \
	fi >> $(4);)
	@if [ -s $(2)/$(1).v ]; then grep -Eq '^module $(1)\b' $(2)/$(1).v || echo "MISS $(1).v: no module $(1)"; fi >> $(4)
	@if [ -s $(2)/$(1).spef ]; then grep -q '^\*DESIGN "$(1)"' $(2)/$(1).spef || echo "MISS $(1).spef: not of design $(1)"; fi >> $(4)
	@$(foreach mode,$(HANDOFF_MODES),if [ -s $(2)/$(1)_$(mode).sdc ]; then \
	  grep -q '^current_design $(1)$$' $(2)/$(1)_$(mode).sdc || echo "MISS $(1)_$(mode).sdc: not of design $(1)"; \
	fi >> $(4);)
endef

# handoff_layout_run: name, report, scratch folder, command. The command's
# report is kept in the scratch folder; its misses and figures go into the
# report, and a command that cannot run is a miss.
define handoff_layout_run
	status=0; $(4) > $(3)/$(1).txt 2>&1 || status=$$?; \
	  grep -v -e '^PASS$$' -e '^FAIL' $(3)/$(1).txt >> $(2); \
	  if [ $$status -ne 0 ] && ! grep -q '^MISS' $(3)/$(1).txt; then \
	    echo "MISS $(1): the check cannot run (exit $$status)" >> $(2); fi
endef

HANDOFF_KIT_GDS    = $(filter %_c2_bm_bist.gds,$(MEM_GDS))
HANDOFF_TOP_DEF    = $(HANDOFF_TOP_FINAL_DIR)/bdu.def
HANDOFF_SLICE_DEF  = $(HANDOFF_SLICE_FINAL_DIR)/bdu_slice.def

# The GDS checks take a few minutes, so a result is kept for each set of
# input contents and reused by the bad cases, which leave the GDS alone.
define handoff_gds_run
	key=$$(cat $(2) $(HANDOFF_TOP_DEF) $(HANDOFF_SLICE_DEF) scripts/check_gds.py | sha256sum | cut -c1-24); \
	  cache=$(HANDOFF_WORK)/gds/$(1)_$$key.txt; mkdir -p $(HANDOFF_WORK)/gds; \
	  if [ ! -s $$cache ]; then status=0; $(PYTHON_EXE) scripts/check_gds.py --gds $(2) $(3) --kit-gds $(HANDOFF_KIT_GDS) \
	    > $$cache.new 2>&1 || status=$$?; echo "exit $$status" >> $$cache.new; mv $$cache.new $$cache; fi; \
	  grep -v -e '^PASS$$' -e '^FAIL' -e '^exit ' $$cache >> $(4); \
	  if ! grep -qx 'exit 0' $$cache && ! grep -q '^MISS' $$cache; then \
	    echo "MISS $(1): the check cannot run ($$(tail -1 $$cache))" >> $(4); fi
endef

# handoff_check_layout: hand-off folder, report, scratch folder. Views,
# pin files, GDS and memory list against the final layouts.
define handoff_check_layout
	$(call handoff_layout_run,abstract_bdu,$(2),$(3),$(PYTHON) scripts/check_abstract.py --lef $(1)/bdu/bdu.lef \
	  --def $(HANDOFF_TOP_DEF) --block $(1)/bdu_slice/bdu_slice.lef --pins $(addprefix $(1)/bdu/,$(filter %.csv,$(HANDOFF_PINS))))
	$(call handoff_layout_run,abstract_bdu_slice,$(2),$(3),$(PYTHON) scripts/check_abstract.py \
	  --lef $(1)/bdu_slice/bdu_slice.lef --def $(HANDOFF_SLICE_DEF))
	$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_layout_run,timing_bdu_$(corner),$(2),$(3),$(PYTHON) scripts/check_view_timing.py \
	    --view $(1)/bdu/bdu_$(corner).lib --layout $(HANDOFF_WORK)/timing/bdu_$(corner).tsv \
	    --point $(HANDOFF_POINT_$(corner)) --tolerance $(HANDOFF_ARC_TOLERANCE) \
	    --libraries $(HANDOFF_LIBS_$(corner)) --abstract $(HANDOFF_SLICE_VIEW_DIR)/bdu_slice_$(corner).lib);)
	$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_layout_run,timing_bdu_slice_$(corner),$(2),$(3),$(PYTHON) scripts/check_view_timing.py \
	    --view $(1)/bdu_slice/bdu_slice_$(corner).lib --layout $(HANDOFF_WORK)/timing/bdu_slice_$(corner).tsv \
	    --point $(HANDOFF_POINT_$(corner)) --tolerance $(HANDOFF_ARC_TOLERANCE) --libraries $(SLICE_VIEW_LIBS_$(corner)) \
	    $(if $(filter slow,$(corner)),--signoff runs/signoff.csv --level $(HANDOFF_SLICE_LEVEL) --signoff-tolerance $(HANDOFF_SIGNOFF_TOLERANCE)));)
	$(call handoff_gds_run,gds_bdu,$(1)/bdu/bdu.gds,--def $(HANDOFF_TOP_DEF) --top bdu \
	  --block bdu_slice $(1)/bdu_slice/bdu_slice.gds $(HANDOFF_SLICE_DEF),$(2))
	$(call handoff_gds_run,gds_bdu_slice,$(1)/bdu_slice/bdu_slice.gds,--def $(HANDOFF_SLICE_DEF) --top bdu_slice,$(2))
	$(call handoff_layout_run,memlist,$(2),$(3),$(PYTHON) scripts/check_memlist.py --list $(1)/memlist.txt \
	  --json $(1)/memlist.json $(HANDOFF_TOP_DEF) $(HANDOFF_SLICE_DEF))
endef

# handoff_spare_check: level, hand-off folder, report, scratch folder. The
# level's spare list must be the one made again from its final DEF.
define handoff_spare_check
	list=$(2)/$(1)/$(notdir $(HANDOFF_SPARES_$(1))); \
	if [ ! -s $$list ]; then :; \
	elif ! $(HANDOFF_SPARE_REGEN_$(1)) --out $(4)/$(1)_spares.txt > $(4)/$(1)_spares.log 2>&1; then \
	  echo "MISS $(1)/$(notdir $(HANDOFF_SPARES_$(1))): the list cannot be made again from the final DEF"; \
	elif ! cmp -s $(4)/$(1)_spares.txt $$list; then \
	  echo "MISS $(1)/$(notdir $(HANDOFF_SPARES_$(1))): not the spare list of the final DEF"; \
	else echo "$(1)/$(notdir $(HANDOFF_SPARES_$(1))): $$(grep -vc '^#' $$list) spare and tie cells, as in the final DEF"; \
	fi >> $(3);
endef

# handoff_mask_check: hand-off folder, report, scratch folder. The mask
# list must be the one made again from the hand-off's own merged GDS.
define handoff_mask_check
	list=$(1)/bdu/$(notdir $(HANDOFF_MASKS)); \
	if [ ! -s $$list ]; then :; \
	elif ! $(HANDOFF_MASK_REGEN) --new $(1)/bdu/bdu.gds --out $(3)/masks_report.txt --list $(3)/masks.txt \
	    > $(3)/masks.log 2>&1; then \
	  echo "MISS bdu/$(notdir $(HANDOFF_MASKS)): the mask list cannot be made again from the GDS ($$(tail -1 $(3)/masks.log))"; \
	elif ! cmp -s $(3)/masks.txt $$list; then \
	  echo "MISS bdu/$(notdir $(HANDOFF_MASKS)): not the mask list of the hand-off's GDS"; \
	else echo "bdu/$(notdir $(HANDOFF_MASKS)): masks $$(tr '\n' ' ' < $$list)as the GDS gives them"; \
	fi >> $(2);
endef

# handoff_check: hand-off folder, folder of the RTL port lists, report.
# Exit 1 on a miss, 2 where a port list is missing, so that a check that
# cannot run never passes.
define handoff_check
	@rm -f $(3) && mkdir -p $(dir $(3))work
	@$(call handoff_check_level,bdu,$(1)/bdu,$(2)/bdu_ports.txt,$(3),$(dir $(3))work)
	@$(call handoff_check_level,bdu_slice,$(1)/bdu_slice,$(2)/bdu_slice_ports.txt,$(3),$(dir $(3))work)
	@for name in $(HANDOFF_MEMLIST); do \
	  if [ ! -e $(1)/$$name ]; then echo "MISS $$name: missing"; elif [ ! -s $(1)/$$name ]; then echo "MISS $$name: empty"; fi; \
	done >> $(3)
	@for pair in $(HANDOFF_BUILT_ON); do \
	  name=$${pair%%:*}; stamp=$(HANDOFF_STAMPS)/$${pair#*:}.sha; \
	  if [ ! -s $(1)/bdu_slice/$$name ]; then continue; fi; \
	  if [ ! -s $$stamp ]; then echo "MISS bdu_slice/$$name: no stamp $$stamp to compare with"; continue; fi; \
	  case $$name in *.lib) hash=$$($(PYTHON) scripts/view_marks.py --strip --view $(1)/bdu_slice/$$name | sha256sum);; \
	    *) hash=$$(sha256sum < $(1)/bdu_slice/$$name);; esac; \
	  grep -qx "$${hash%% *}" $$stamp \
	    || echo "MISS bdu_slice/$$name: not the copy that the top was built on ($$stamp)"; \
	done >> $(3)
	@if [ -s $(1)/bdu/pin_order.txt ]; then \
	  tail -1 $(1)/bdu/pin_order.txt | grep -qx PASS || echo "MISS bdu/pin_order.txt: the pin order does not pass ($$(tail -1 $(1)/bdu/pin_order.txt))"; \
	fi >> $(3)
	@: ; $(foreach level,$(HANDOFF_LEVELS),$(if $(HANDOFF_SPARES_$(level)),$(call handoff_spare_check,$(level),$(1),$(3),$(dir $(3))work)))
	@: ; $(if $(HANDOFF_MASKS),$(call handoff_mask_check,$(1),$(3),$(dir $(3))work))
	@$(call handoff_check_layout,$(1),$(3),$(dir $(3))work)
	@misses=$$(grep -c '^MISS' $(3) || true); \
	  if [ $$misses -eq 0 ]; then echo PASS; elif [ $$misses -eq 1 ]; then echo "FAIL: 1 miss"; \
	  else echo "FAIL: $$misses misses"; fi >> $(3)
	@cat $(3)
	@tail -1 $(3) | grep -qx PASS
endef

# ----------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------
# Each case of tests/cases/handoff is a sed script for one file of the
# hand-off, or removes it. Its case folder links every other file to the
# hand-off, so the named miss must appear in its report and must not
# appear in the hand-off's own.
HANDOFF_CASES     := tests/cases/handoff
HANDOFF_CASES_ALL ?= $(HANDOFF_CASES)
HANDOFF_BAD       := $(HANDOFF_DIR)/bad
PIN_ORDER_CASES   := tests/cases/pin_order

.PHONY: handoff-views-check-bad pin-order-bad
handoff-views-check-bad: pin-order-bad
	test -s $(HANDOFF_DIR)/check.txt || { echo "no hand-off to derive the cases from: run make handoff"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	for case in $(addsuffix /*.sed,$(HANDOFF_CASES_ALL)); do \
	  name=$$(basename $$case .sed); folder=$(HANDOFF_BAD)/$$name; \
	  file=$$(sed -n 's/^# file: *//p' $$case); expect=$$(sed -n 's/^# expect: *//p' $$case); \
	  test -n "$$file" -a -n "$$expect" || { echo "$$case: no file or expect line"; exit 1; }; \
	  for level in $(HANDOFF_LEVELS); do \
	    mkdir -p $$folder/$$level; \
	    for good in $(CURDIR)/$(HANDOFF_DIR)/$$level/*; do ln -s $$good $$folder/$$level/; done; \
	  done; \
	  for good in $(HANDOFF_MEMLIST); do ln -s $(CURDIR)/$(HANDOFF_DIR)/$$good $$folder/; done; \
	  rm $$folder/$$file; link=$$(sed -n 's/^# link: *//p' $$case); \
	  if [ -n "$$link" ]; then ln -s $(CURDIR)/$(HANDOFF_DIR)/$$link $$folder/$$file; \
	  elif ! grep -qx '# remove' $$case; then sed -f $$case $(HANDOFF_DIR)/$$file > $$folder/$$file; fi; \
	  status=0; $(MAKE) --no-print-directory handoff-check-case HANDOFF_CASE=$$folder > $$folder.log 2>&1 || status=$$?; \
	  grep -qF "$$expect" $$folder/check.txt || { cat $$folder.log; echo "$$name: the miss '$$expect' is not named"; exit 1; }; \
	  test $$status -ne 0 || { echo "$$name: the check passed"; exit 1; }; \
	  ! grep -qF "$$expect" $(HANDOFF_DIR)/check.txt || { echo "$$name: the hand-off itself has '$$expect'"; exit 1; }; \
	  echo "$$name: refused, $$expect"; \
	done
	status=0; $(MAKE) --no-print-directory handoff-check-case HANDOFF_CASE=$(HANDOFF_BAD)/no_ports \
	  HANDOFF_CASE_PORTS=$(HANDOFF_BAD)/absent > $(HANDOFF_BAD)/no_ports.log 2>&1 || status=$$?; \
	  test $$status -ne 0 || { echo "no_ports: a missing RTL port list passed"; exit 1; }; \
	  grep -q 'the check cannot run' $(HANDOFF_BAD)/no_ports.log || { cat $(HANDOFF_BAD)/no_ports.log; exit 1; }; \
	  echo "no_ports: refused, a missing RTL port list stops the check"

# One case folder against the hand-off's RTL port lists
HANDOFF_CASE_PORTS ?= $(HANDOFF_WORK)
.PHONY: handoff-check-case
handoff-check-case:
	$(call handoff_check,$(HANDOFF_CASE),$(HANDOFF_CASE_PORTS),$(HANDOFF_CASE)/check.txt)

# The good DEF must pass, each bad one must be refused (exit 1) with the
# miss that its .expect file names, and a missing DEF must not pass.
pin-order-bad:
	mkdir -p $(HANDOFF_WORK)/pin_order
	$(PYTHON) scripts/pin_order.py $(PIN_ORDER_CASES)/good.def
	for case in $(PIN_ORDER_CASES)/bad_*.def; do \
	  log=$(HANDOFF_WORK)/pin_order/$$(basename $$case .def).txt; status=0; \
	  $(PYTHON) scripts/pin_order.py $$case > $$log 2>&1 || status=$$?; \
	  test $$status -eq 1 || { cat $$log; echo "$$case: expected exit 1, got $$status"; exit 1; }; \
	  grep -qF "$$(sed -n 's/^# expect: //p' $${case%.def}.expect)" $$log \
	    || { cat $$log; echo "$$case: the expected miss is not named"; exit 1; }; \
	  echo "$$case: refused, $$(grep -m1 '^MISS' $$log)"; \
	done
	status=0; $(PYTHON) scripts/pin_order.py $(PIN_ORDER_CASES)/absent.def > /dev/null 2>&1 || status=$$?; \
	  test $$status -eq 2 || { echo "a missing DEF gave exit $$status, not 2"; exit 1; }; \
	  echo "$(PIN_ORDER_CASES)/absent.def: refused, exit 2"

# ----------------------------------------------------------------------
# Picture of the strip
# ----------------------------------------------------------------------
# Drawn from the merged GDS of the hand-off, for the README
STRIP_PICTURE := runs/bdu_strip.png

.PHONY: strip-picture
strip-picture: $(HANDOFF_DIR)/check.txt
	$(PYTHON_EXE) scripts/strip_picture.py --gds $(HANDOFF_TOP)/bdu.gds \
	  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --out $(STRIP_PICTURE)

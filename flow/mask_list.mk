# ======================================================================
# mask_list.mk : mask list of a fix and its bad cases
# ======================================================================

BUILD            ?= build
PYTHON_EXE       ?= python3

MASK_LIST         = $(PYTHON_EXE) scripts/mask_list.py
MASK_CASES       := tests/cases/mask_list
MASK_CASES_DIR   := $(BUILD)/mask_list/cases
MASK_MOVED_DIR   := $(BUILD)/mask_list/moved

# Merged GDS of release 1.2, and the masks a plausible fix may change
MASK_OLD         ?= $(BUILD)/bdu_spares/final/bdu.gds
MASK_MOVED_ALLOW ?= Metal2 Metal3 Via1 Via2

.PHONY: check-mask-list-bad check-mask-list-moved

# mask_case: case, GDS against base.gds, options, exit status, line the
# report must hold
define mask_case
	@status=0; $(MASK_LIST) --old $(MASK_CASES_DIR)/base.gds --new $(MASK_CASES_DIR)/$(2).gds --top bdu $(3) \
	  --out $(MASK_CASES_DIR)/$(1).txt --list $(MASK_CASES_DIR)/$(1).list > $(MASK_CASES_DIR)/$(1).log 2>&1 || status=$$?; \
	  test $$status -eq $(4) || { cat $(MASK_CASES_DIR)/$(1).log; echo "$(1): expected exit $(4), got $$status"; exit 1; }; \
	  grep -qF -- '$(5)' $(MASK_CASES_DIR)/$(1).txt || { cat $(MASK_CASES_DIR)/$(1).txt; echo "$(1): no '$(5)'"; exit 1; }; \
	  echo "$(1): exit $$status, $(5)"
endef

# ----------------------------------------------------------------------
# Small cases
# ----------------------------------------------------------------------
# Every variant differs from base.gds in one way. Only the good cases may
# leave a list, and the list of the moved Metal3 shape must be Metal3.
check-mask-list-bad:
	@rm -rf $(MASK_CASES_DIR)
	@$(PYTHON_EXE) $(MASK_CASES)/make_cases.py $(MASK_CASES_DIR)
	$(call mask_case,metal3_moved,metal3_moved,--allow Metal3,0,MASK LIST PASS)
	@printf 'Metal3\n' | cmp -s - $(MASK_CASES_DIR)/metal3_moved.list \
	  || { echo "metal3_moved: the list is not Metal3 alone"; exit 1; }
	$(call mask_case,cell_metal1,cell_metal1,--allow Metal1 Metal2 Metal3,0,masks that differ: Metal1)
	$(call mask_case,metal3_split,metal3_split,--allow Metal3 --allow-empty,0,no mask differs)
	$(call mask_case,child_moved,child_moved,--allow Metal2 Metal3,1,masks that differ: Activ Cont GatPoly Metal1)
	$(call mask_case,metal2_wider,metal2_wider,--allow Metal3,1,not allowed: Metal2)
	$(call mask_case,same,same,--allow Metal3,1,nothing differs)
	$(call mask_case,same_allowed,same,--allow Metal3 --allow-empty,0,MASK LIST PASS: nothing differs)
	$(call mask_case,unmapped,unmapped,--allow Metal3,1,unmapped layers differ: 250/7)
	$(call mask_case,unknown_mask,metal3_moved,--allow Metal3 Metal9,2,no layer Metal9)
	$(call mask_case,no_top,metal3_moved,--allow Metal3 --top chip,2,has no cell chip)
	$(call mask_case,no_file,absent,--allow Metal3,2,is missing or empty)
	@for name in child_moved metal2_wider same unmapped unknown_mask no_top no_file; do \
	  test ! -e $(MASK_CASES_DIR)/$$name.list || { echo "$$name: a failed run left a list"; exit 1; }; \
	done

# ----------------------------------------------------------------------
# Real-size case
# ----------------------------------------------------------------------
# Release 1.2 against itself must pass with --allow-empty, and against a
# copy with one standard cell moved by one site it must fail on the base
# layers.
check-mask-list-moved:
	@test -s $(MASK_OLD) || { echo "mask list: no $(MASK_OLD)"; exit 1; }
	@mkdir -p $(MASK_MOVED_DIR)
	@status=0; $(MASK_LIST) --old $(MASK_OLD) --new $(MASK_OLD) --top bdu --allow-empty \
	  --out $(MASK_MOVED_DIR)/same.txt > $(MASK_MOVED_DIR)/same.log 2>&1 || status=$$?; \
	  test $$status -eq 0 && grep -qx 'no mask differs' $(MASK_MOVED_DIR)/same.txt \
	    || { cat $(MASK_MOVED_DIR)/same.log; echo "same: expected exit 0 and no difference, got $$status"; exit 1; }; \
	  echo "same: exit 0, $$(cat $(MASK_MOVED_DIR)/same.log)"
	@$(PYTHON_EXE) $(MASK_CASES)/move_one_cell.py --gds $(MASK_OLD) --out $(MASK_MOVED_DIR)/bdu_moved.gds
	@status=0; $(MASK_LIST) --old $(MASK_OLD) --new $(MASK_MOVED_DIR)/bdu_moved.gds --top bdu --allow $(MASK_MOVED_ALLOW) \
	  --out $(MASK_MOVED_DIR)/moved.txt > $(MASK_MOVED_DIR)/moved.log 2>&1 || status=$$?; \
	  test $$status -eq 1 || { cat $(MASK_MOVED_DIR)/moved.log; echo "moved: expected exit 1, got $$status"; exit 1; }; \
	  grep -q '^Activ  *base ' $(MASK_MOVED_DIR)/moved.txt || { cat $(MASK_MOVED_DIR)/moved.txt; echo "moved: Activ not reported"; exit 1; }; \
	  echo "moved: exit 1, $$(grep '^masks that differ' $(MASK_MOVED_DIR)/moved.txt)"
	@rm -f $(MASK_MOVED_DIR)/bdu_moved.gds

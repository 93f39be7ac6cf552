# ======================================================================
# checks.mk : spare check and spare list against their cases
# ======================================================================

SPARE_CHECK      = $(PYTHON) scripts/check_spares.py
SPARE_LIST       = $(PYTHON) scripts/spare_list.py

SPARE_CASES     := tests/cases/spares
SPARE_CASES_DIR := $(BUILD)/spares_check
SPARE_LIST_CASE := $(SPARE_CASES)/list

# The cases hold one of the kit's SRAMs, to show that macros are left out
# of the reach rule.
SPARE_CASE_SRAM ?= $(SRAM_KIT)/lef/RM_IHPSG13_1P_256x8_c3_bm_bist.lef
SPARE_CASE_RUN   = $(SPARE_CHECK) --settings $(SPARE_CASES)/settings.toml --lef $(STD_LEF) --lef $(SPARE_CASE_SRAM)
SPARE_LIST_RUN   = $(SPARE_LIST) --settings $(SPARE_CASES)/settings.toml --lef $(STD_LEF) \
                   --lef $(SPARE_LIST_CASE)/tile.lef --block 'u_tile*=$(SPARE_LIST_CASE)/tile.def'

.PHONY: check-spares-bad

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------
# The good case must pass. Each bad case must be refused (exit 1) with the
# miss of its .expect file, and each broken case, like a missing DEF, must
# stop the check (exit 2) with the message of its .expect file. The list
# of the two tiles must equal expect.txt, a tile turned east must stop the
# list and a DEF without spares must not give one.
check-spares-bad:
	@mkdir -p $(SPARE_CASES_DIR)
	@$(PYTHON) $(SPARE_CASES)/make_cases.py --check
	@status=0; $(SPARE_CASE_RUN) --report $(SPARE_CASES_DIR)/good.txt $(SPARE_CASES)/good.def \
	  > $(SPARE_CASES_DIR)/good.log 2>&1 || status=$$?; \
	  test $$status -eq 0 || { cat $(SPARE_CASES_DIR)/good.log; echo "good.def: expected exit 0, got $$status"; exit 1; }; \
	  echo "good.def: exit 0, $$(tail -1 $(SPARE_CASES_DIR)/good.txt), worst $$(sed -n 's/^worst distance *//p' $(SPARE_CASES_DIR)/good.txt)"
	@for case in $(SPARE_CASES)/bad_*.def $(SPARE_CASES)/broken_*.def; do \
	  name=$$(basename $$case .def); log=$(SPARE_CASES_DIR)/$$name.log; \
	  case $$name in bad_*) want=1 ;; *) want=2 ;; esac; \
	  expect=$$(sed -n 's/^# expect: //p' $(SPARE_CASES)/$$name.expect 2>/dev/null); \
	  test -n "$$expect" || { echo "$$name.def: no expected message in $$name.expect"; exit 1; }; \
	  status=0; $(SPARE_CASE_RUN) $$case > $$log 2>&1 || status=$$?; \
	  test $$status -eq $$want || { cat $$log; echo "$$name.def: expected exit $$want, got $$status"; exit 1; }; \
	  grep -qF -- "$$expect" $$log || { cat $$log; echo "$$name.def: no '$$expect'"; exit 1; }; \
	  echo "$$name.def: exit $$status, $$(grep -m1 -F -- "$$expect" $$log)"; \
	done
	@status=0; $(SPARE_CASE_RUN) --report $(SPARE_CASES_DIR)/absent.txt $(SPARE_CASES)/absent.def \
	  > $(SPARE_CASES_DIR)/absent.log 2>&1 || status=$$?; \
	  test $$status -eq 2 || { cat $(SPARE_CASES_DIR)/absent.log; echo "absent.def: expected exit 2, got $$status"; exit 1; }; \
	  grep -q 'SPARE CHECK FAIL' $(SPARE_CASES_DIR)/absent.txt || { echo "absent.def: the report does not fail"; exit 1; }; \
	  echo "absent.def: exit 2, $$(cat $(SPARE_CASES_DIR)/absent.log)"
	@$(SPARE_LIST_RUN) --def $(SPARE_LIST_CASE)/top.def --out $(SPARE_CASES_DIR)/list.txt > $(SPARE_CASES_DIR)/list.log 2>&1 \
	  || { cat $(SPARE_CASES_DIR)/list.log; echo "list/top.def: the list was not written"; exit 1; }
	@diff $(SPARE_LIST_CASE)/expect.txt $(SPARE_CASES_DIR)/list.txt > $(SPARE_CASES_DIR)/list.diff \
	  || { cat $(SPARE_CASES_DIR)/list.diff; echo "list/top.def: the list differs from list/expect.txt"; exit 1; }
	@echo "list/top.def: exit 0, $$(grep -c -v '^#' $(SPARE_CASES_DIR)/list.txt) cells as in list/expect.txt"
	@status=0; $(SPARE_LIST_RUN) --def $(SPARE_LIST_CASE)/top_east.def --out $(SPARE_CASES_DIR)/list_east.txt \
	  > $(SPARE_CASES_DIR)/list_east.log 2>&1 || status=$$?; \
	  test $$status -eq 2 && grep -q 'is placed E' $(SPARE_CASES_DIR)/list_east.log && test ! -e $(SPARE_CASES_DIR)/list_east.txt \
	    || { cat $(SPARE_CASES_DIR)/list_east.log; echo "list/top_east.def: expected exit 2 and no list, got $$status"; exit 1; }; \
	  echo "list/top_east.def: exit 2, $$(cat $(SPARE_CASES_DIR)/list_east.log)"
	@status=0; $(SPARE_LIST) --settings $(SPARE_CASES)/settings.toml --lef $(STD_LEF) --def $(SPARE_LIST_CASE)/bare.def \
	  --out $(SPARE_CASES_DIR)/list_bare.txt > $(SPARE_CASES_DIR)/list_bare.log 2>&1 || status=$$?; \
	  test $$status -eq 1 && test ! -e $(SPARE_CASES_DIR)/list_bare.txt \
	    || { cat $(SPARE_CASES_DIR)/list_bare.log; echo "list/bare.def: expected exit 1 and no list, got $$status"; exit 1; }; \
	  echo "list/bare.def: exit 1, $$(cat $(SPARE_CASES_DIR)/list_bare.log)"

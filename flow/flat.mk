# ----------------------------------------------------------------------
# flat.mk
# Flat timing targets and their bad-input tests
# ----------------------------------------------------------------------

FLAT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_WORK    := $(FLAT_ROOT)/build/flat
FLAT_CASES   := $(FLAT_WORK)/cases
FLAT_SIGNOFF := $(FLAT_ROOT)/build/signoff
FLAT_PYTHON  ?= python3
FLAT_TIMING  := $(FLAT_PYTHON) $(FLAT_ROOT)/flow/scripts/flat_timing.py
FLAT_CORNERS ?= SS FF

.PHONY: flat-timing flat-timing-bank flat-check-tests

# ====================================================================
# Runs
# ====================================================================

flat-timing:
	$(FLAT_TIMING) --level top --signoff $(FLAT_SIGNOFF) --corners $(FLAT_CORNERS) \
	  --reports $(FLAT_WORK)/top --summary $(FLAT_WORK)

flat-timing-bank:
	$(FLAT_TIMING) --level bank --signoff $(FLAT_SIGNOFF) --corners $(FLAT_CORNERS) \
	  --reports $(FLAT_WORK)/bank --summary $(FLAT_WORK)/bank

# ====================================================================
# Bad inputs
# ====================================================================

# Each case runs the partition alone in one mode and corner.
flat_case_run = $(FLAT_TIMING) --level bank --modes func --corners SS \
                --reports $(FLAT_CASES)/$(1)/reports --summary $(FLAT_CASES)/$(1)

# Case $(1) gets a copy of the partition's sign-off folder made of links,
# and its damage script then replaces or removes files in the copy.
define flat_damage
	rm -rf $(FLAT_CASES)/$(1)
	mkdir -p $(FLAT_CASES)/$(1)/signoff/pbuf_bank
	cp -rs $(FLAT_SIGNOFF)/pbuf_bank/layout $(FLAT_SIGNOFF)/pbuf_bank/parasitics $(FLAT_SIGNOFF)/pbuf_bank/timing \
	  $(FLAT_SIGNOFF)/pbuf_bank/liberty $(FLAT_SIGNOFF)/pbuf_bank/report.json \
	  $(FLAT_CASES)/$(1)/signoff/pbuf_bank/
	sh $(FLAT_ROOT)/tests/cases/$(1).sh $(FLAT_CASES)/$(1)/signoff
endef

# Case $(1) gets its report as the only mode and corner.
define flat_report
	rm -rf $(FLAT_CASES)/$(1)
	mkdir -p $(FLAT_CASES)/$(1)/reports
	cp $(FLAT_ROOT)/tests/cases/$(1).rpt $(FLAT_CASES)/$(1)/reports/func_SS.rpt
endef

# Runs command $(2) for case $(1). It must fail and print $(3).
define flat_expect_fail
	@if $(2) > $(FLAT_CASES)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the check passed on its bad input"; exit 1; fi
	@grep -qF -- "$(3)" $(FLAT_CASES)/$(1).log || \
	  { echo "FAIL $(1): the check failed without '$(3)'"; tail -5 $(FLAT_CASES)/$(1).log; exit 1; }
	@echo "ok   $(1): $$(grep -m1 -F -- "$(3)" $(FLAT_CASES)/$(1).log | sed 's/^ *//')"
endef

flat-check-tests:
	@test -s $(FLAT_SIGNOFF)/pbuf_bank/report.json || \
	  { echo "FAIL flat-check-tests: no $(FLAT_SIGNOFF)/pbuf_bank/report.json"; exit 1; }
	mkdir -p $(FLAT_CASES)

# ---- Reports ----
	$(call flat_report,flat_section_removed)
	$(call flat_expect_fail,flat_section_removed,$(call flat_case_run,flat_section_removed) --parse-only,section 'levels' missing)
	$(call flat_report,flat_unparsed_line)
	$(call flat_expect_fail,flat_unparsed_line,$(call flat_case_run,flat_unparsed_line) --parse-only,unparsed line: hold wns)
	$(call flat_report,flat_negative_slack)
	$(call flat_expect_fail,flat_negative_slack,$(call flat_case_run,flat_negative_slack) --parse-only,MISS func SS setup)

# ---- Inputs ----
	$(call flat_damage,flat_missing_netlist)
	$(call flat_expect_fail,flat_missing_netlist,$(call flat_case_run,flat_missing_netlist) \
	  --signoff $(FLAT_CASES)/flat_missing_netlist/signoff,pbuf_bank/layout/final.v)
	$(call flat_damage,flat_truncated_spef)
	$(call flat_expect_fail,flat_truncated_spef,$(call flat_case_run,flat_truncated_spef) \
	  --signoff $(FLAT_CASES)/flat_truncated_spef/signoff,missing parasitics)
	$(call flat_damage,flat_garbled_netlist)
	$(call flat_expect_fail,flat_garbled_netlist,$(call flat_case_run,flat_garbled_netlist) \
	  --signoff $(FLAT_CASES)/flat_garbled_netlist/signoff,sta exited with status)

# ---- Time-out ----
	$(call flat_expect_fail,flat_timeout,$(call flat_case_run,flat_timeout) --timeout 3,sta timed out after 3 s)
	@echo "PASS flat-check-tests: the flat timing check failed on every bad input"

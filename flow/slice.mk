# ----------------------------------------------------------------------
# slice.mk
# Slice IR drop and Vt mix checks
# ----------------------------------------------------------------------

# Reads the sign-off folders of both levels and never starts a run.

PBUF_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON    ?= python3

.PHONY: slice-check slice-check-bank slice-check-tests

# ====================================================================
# Settings
# ====================================================================

SLICE_WORK  := $(PBUF_ROOT)/build/slice
SLICE_CASES := $(SLICE_WORK)/cases
SLICE_BANK  ?= $(PBUF_ROOT)/build/signoff/pbuf_bank
SLICE_TOP   ?= $(PBUF_ROOT)/build/signoff/pbuf_top
SLICE_CHECK := timeout 600 $(PYTHON) $(PBUF_ROOT)/flow/scripts/check_slice.py

# ====================================================================
# Checks
# ====================================================================

# Runs the check with arguments $(1) and keeps its report as $(2).
define slice_report
	mkdir -p $(SLICE_WORK)
	$(SLICE_CHECK) $(1) > $(SLICE_WORK)/$(2) 2>&1; status=$$?; cat $(SLICE_WORK)/$(2); \
	  test $$status -eq 0 || { echo "FAIL $@: check_slice.py exited with $$status"; exit 1; }
endef

slice-check:
	$(call slice_report,--bank $(SLICE_BANK) --top $(SLICE_TOP),slice_check.rpt)

# The partition's own figures, while the top has no sign-off run.
slice-check-bank:
	$(call slice_report,--bank $(SLICE_BANK) --partition-only,slice_check_bank.rpt)

# ====================================================================
# Bad inputs
# ====================================================================

# Case $(1) is the clean pair of levels with the case's own files laid
# over it.
define slice_case
	rm -rf $(SLICE_CASES)/$(1)
	mkdir -p $(SLICE_CASES)
	cp -r $(PBUF_ROOT)/tests/cases/slice_clean $(SLICE_CASES)/$(1)
	test ! -d $(PBUF_ROOT)/tests/cases/$(1) || cp -r $(PBUF_ROOT)/tests/cases/$(1)/. $(SLICE_CASES)/$(1)/
endef

define slice_run
	$(SLICE_CHECK) --bank $(SLICE_CASES)/$(1)/pbuf_bank --top $(SLICE_CASES)/$(1)/pbuf_top > $(SLICE_CASES)/$(1).log 2>&1
endef

# Runs the check on case $(1). It must fail and print $(2).
define slice_expect_fail
	$(call slice_case,$(1))
	$(3)
	@if $(call slice_run,$(1)); then \
	  echo "FAIL $(1): the check passed on its bad input"; exit 1; fi
	@grep -qF -- '$(2)' $(SLICE_CASES)/$(1).log || \
	  { echo "FAIL $(1): the check failed without '$(2)'"; tail -5 $(SLICE_CASES)/$(1).log; exit 1; }
	@echo "ok   $(1): $$(grep -m1 -F -- '$(2)' $(SLICE_CASES)/$(1).log)"
endef

slice-check-tests:
	$(call slice_case,slice_clean)
	@$(call slice_run,slice_clean) || \
	  { echo "FAIL slice_clean: the check failed on the clean levels"; tail -5 $(SLICE_CASES)/slice_clean.log; exit 1; }
	@echo "ok   slice_clean: $$(tail -1 $(SLICE_CASES)/slice_clean.log)"

# ---- Inputs ----
	$(call slice_expect_fail,slice_missing_folder,no folder,rm -rf $(SLICE_CASES)/slice_missing_folder/pbuf_top)
	$(call slice_expect_fail,slice_report_no_ir,report.json has no ir_drop_pct)
	$(call slice_expect_fail,slice_report_stale,differs from ir_drop_mv)
	$(call slice_expect_fail,slice_report_supply,gives a 750.0 mV supply)
	$(call slice_expect_fail,slice_voltage_no_column,VDD.voltage.csv has no Voltage column)
	$(call slice_expect_fail,slice_voltage_no_partition,no VSS node at u_bank1)
	$(call slice_expect_fail,slice_netlist_garbled,unparsed statement at line 27)
	$(call slice_expect_fail,slice_netlist_three_copies,places pbuf_bank as)

# ---- Targets ----
	$(call slice_expect_fail,slice_ir_over_limit,FAIL IR drop VDD)
	$(call slice_expect_fail,slice_netlist_slvt,FAIL Vt mix pbuf_bank)
	@echo "PASS slice-check-tests: the slice check failed on every bad input"

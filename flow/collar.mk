# ----------------------------------------------------------------------
# collar.mk
# Collar structure check on both levels' final netlists
# ----------------------------------------------------------------------

# Reads the final netlists of both levels and never starts a run.

PBUF_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON    ?= python3

.PHONY: collar-check collar-check-tests

# ====================================================================
# Settings
# ====================================================================

COLLAR_WORK    := $(PBUF_ROOT)/build/collar
COLLAR_CASES   := $(COLLAR_WORK)/cases
COLLAR_BANK    ?= $(PBUF_ROOT)/build/flow/pbuf_bank/results/asap7/pbuf_bank/base/6_final.v
COLLAR_TOP     ?= $(PBUF_ROOT)/build/flow/pbuf_top/results/asap7/pbuf_top/eco/6_final.v
COLLAR_LIBERTY  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
COLLAR_CHECK    = timeout 600 $(PYTHON) $(PBUF_ROOT)/flow/scripts/check_collar.py --liberty $(COLLAR_LIBERTY)

# ====================================================================
# Check
# ====================================================================

collar-check:
	mkdir -p $(COLLAR_WORK)
	$(COLLAR_CHECK) --bank $(COLLAR_BANK) --top $(COLLAR_TOP) > $(COLLAR_WORK)/collar_check.rpt 2>&1; \
	  status=$$?; cat $(COLLAR_WORK)/collar_check.rpt; \
	  test $$status -eq 0 || { echo "FAIL $@: check_collar.py exited with $$status"; exit 1; }

# ====================================================================
# Bad inputs
# ====================================================================

# Case $(1) runs the check on copies of both final netlists, edited first
# by tests/cases/$(1).sh where there is one. The check must $(2) and print
# $(3). The unedited copies must pass, so that each failure comes from its
# edit alone.
define collar_case
	rm -rf $(COLLAR_CASES)/$(1) $(COLLAR_CASES)/$(1).log
	mkdir -p $(COLLAR_CASES)/$(1)
	cp $(COLLAR_BANK) $(COLLAR_CASES)/$(1)/pbuf_bank.v
	cp $(COLLAR_TOP) $(COLLAR_CASES)/$(1)/pbuf_top.v
	test ! -f $(PBUF_ROOT)/tests/cases/$(1).sh || sh $(PBUF_ROOT)/tests/cases/$(1).sh $(COLLAR_CASES)/$(1)
	@$(COLLAR_CHECK) --bank $(COLLAR_CASES)/$(1)/pbuf_bank.v --top $(COLLAR_CASES)/$(1)/pbuf_top.v \
	  > $(COLLAR_CASES)/$(1).log 2>&1; \
	  outcome=$$(test $$? -eq 0 && echo pass || echo fail); \
	  line=$$(grep -m1 -F -- '$(3)' $(COLLAR_CASES)/$(1).log); \
	  test $$outcome = $(2) -a -n "$$line" || \
	  { echo "FAIL $(1): the check gave $$outcome, not $(2) with '$(3)'"; tail -5 $(COLLAR_CASES)/$(1).log; exit 1; }; \
	  echo "ok   $(1): $$line"
endef

collar-check-tests:
	$(call collar_case,collar_clean,pass,COLLAR CHECK PASS)

# ---- Mux levels ----
	$(call collar_case,collar_address_second_mux,fail,u_array.g_row[0].g_slice[1].u_mem.u_macro addr_in[3]: 4 collar gates)
	$(call collar_case,collar_top_second_nand,fail,g_span_log[1].u_span_log.u_mem.u_macro waddr_in[2]: 4 collar gates)
	$(call collar_case,collar_address_bypass,fail,u_array.g_row[1].g_slice[0].u_mem.u_macro addr_in[5]: no BIST select in its fan-in)

# ---- Read capture ----
	$(call collar_case,collar_read_register,fail,u_array.g_row[0].g_slice[2].u_mem.u_macro rd_out[17]: reaches no capture register)
	$(call collar_case,collar_read_mux,fail,u_array.g_row[1].g_slice[3].u_mem.u_macro rd_out[40]: select or test port joins before the capture register)

# ---- Inputs ----
	$(call collar_case,collar_macro_removed,fail,MISS macro count 35)
	$(call collar_case,collar_garbled_netlist,fail,unparsed line)
	$(call collar_case,collar_missing_netlist,fail,netlist missing)
	@echo "PASS collar-check-tests: the collar check passed on the copies and failed on every bad input"

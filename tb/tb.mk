# ----------------------------------------------------------------------
# tb.mk
# Scan, four-state reset and MBIST fault checks
# ----------------------------------------------------------------------

# Included after flow/flow.mk and flow/top.mk, whose run folders it
# reads. The checks read the placed databases and never start the flow.

PBUF_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON       ?= python3
BANK_RESULTS ?= $(PBUF_ROOT)/build/flow/pbuf_bank/results/asap7/pbuf_bank/base
BANK_REPORTS ?= $(PBUF_ROOT)/build/flow/pbuf_bank/reports/asap7/pbuf_bank/base
TOP_RESULTS  ?= $(PBUF_ROOT)/build/flow/pbuf_top/results/asap7/pbuf_top/base
TOP_REPORTS  ?= $(PBUF_ROOT)/build/flow/pbuf_top/reports/asap7/pbuf_top/base

.PHONY: chain-report chain-report-top scan-sim scan-sim-slice xcheck scan-check-tests scan-check-tests-top
.PHONY: mbist-faults mbist-check-tests

# ====================================================================
# Settings
# ====================================================================

# SCAN_STAGE=6_final checks the routed databases for hand-off, and
# SCAN_TOP_RESULTS then names the top's ECO variant.
SCAN_STAGE    ?= 3_place
SCAN_WORK     := $(PBUF_ROOT)/build/scan
SCAN_CASES    := $(SCAN_WORK)/cases
SCAN_BANK_DB  := $(BANK_RESULTS)/$(SCAN_STAGE).odb
SCAN_TOP_RESULTS ?= $(TOP_RESULTS)
SCAN_TOP_DB   := $(SCAN_TOP_RESULTS)/$(SCAN_STAGE).odb
SCAN_TIMEOUT  := timeout 900

CHAIN_REPORT  := openroad -python -no_splash -exit $(PBUF_ROOT)/flow/scripts/chain_report.py
SCAN_SIM      := $(PYTHON) $(PBUF_ROOT)/tb/scan/run_scan_sim.py
SCAN_BANK     := --bank-odb $(SCAN_BANK_DB) --bank-chains $(BANK_REPORTS)/scan_chains.txt
XCHECK        := $(PYTHON) $(PBUF_ROOT)/tb/xcheck/run_xcheck.py

# Fails with a message when a database or chain list is missing.
define scan_require
	@test -s $(1) || { echo "FAIL $(2): no $(1)"; exit 1; }
endef

# ====================================================================
# Checks
# ====================================================================

chain-report:
	$(call scan_require,$(SCAN_BANK_DB),chain report)
	mkdir -p $(SCAN_WORK)
	$(SCAN_TIMEOUT) $(CHAIN_REPORT) $(SCAN_BANK_DB) $(SCAN_WORK)/pbuf_bank_chains.rpt

chain-report-top:
	$(call scan_require,$(SCAN_TOP_DB),chain report)
	mkdir -p $(SCAN_WORK)
	$(SCAN_TIMEOUT) $(CHAIN_REPORT) $(SCAN_TOP_DB) $(SCAN_WORK)/pbuf_top_chains.rpt

scan-sim:
	$(call scan_require,$(SCAN_BANK_DB),scan shift)
	$(SCAN_TIMEOUT) $(SCAN_SIM) $(SCAN_BANK) --work $(SCAN_WORK)/sim_bank

# The whole slice, about five minutes in Icarus, so outside CI.
scan-sim-slice:
	$(call scan_require,$(SCAN_BANK_DB),scan shift)
	$(call scan_require,$(SCAN_TOP_DB),scan shift)
	timeout 1800 $(SCAN_SIM) $(SCAN_BANK) --top-odb $(SCAN_TOP_DB) --top-chains $(TOP_REPORTS)/scan_chains.txt \
	  --work $(SCAN_WORK)/sim_slice

xcheck:
	$(SCAN_TIMEOUT) $(XCHECK) --work $(SCAN_WORK)/xcheck

# ====================================================================
# Bad inputs
# ====================================================================

# Writes database $(2) with the damage of case $(1) applied.
define scan_damage
	rm -f $(SCAN_CASES)/$(1).odb
	printf 'read_db %s\nsource %s\nwrite_db %s\n' $(2) $(PBUF_ROOT)/tests/cases/$(1).tcl \
	  $(SCAN_CASES)/$(1).odb > $(SCAN_CASES)/$(1).tcl
	$(SCAN_TIMEOUT) openroad -no_init -no_splash -exit $(SCAN_CASES)/$(1).tcl > $(SCAN_CASES)/$(1).damage.log 2>&1
	test -s $(SCAN_CASES)/$(1).odb
endef

# Runs check $(2) on case $(1). It must fail and print $(3).
define scan_expect_fail
	@if $(2) > $(SCAN_CASES)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the check passed on its bad input"; exit 1; fi
	@grep -qF -- '$(3)' $(SCAN_CASES)/$(1).log || \
	  { echo "FAIL $(1): the check failed without '$(3)'"; tail -5 $(SCAN_CASES)/$(1).log; exit 1; }
	@echo "ok   $(1): $$(grep -m1 -F -- '$(3)' $(SCAN_CASES)/$(1).log | sed 's/^ *//')"
endef

scan-check-tests:
	$(call scan_require,$(SCAN_BANK_DB),scan case)
	mkdir -p $(SCAN_CASES)

# ---- Chain report ----
	$(call scan_damage,scan_chain_open,$(SCAN_BANK_DB))
	$(call scan_expect_fail,scan_chain_open,$(SCAN_TIMEOUT) $(CHAIN_REPORT) $(SCAN_CASES)/scan_chain_open.odb,breaks after)
	$(call scan_damage,scan_chain_unbalanced,$(SCAN_BANK_DB))
	$(call scan_expect_fail,scan_chain_unbalanced,$(SCAN_TIMEOUT) $(CHAIN_REPORT) $(SCAN_CASES)/scan_chain_unbalanced.odb,outside 10% of the mean)
	$(call scan_damage,scan_port_missing,$(SCAN_BANK_DB))
	$(call scan_expect_fail,scan_port_missing,$(SCAN_TIMEOUT) $(CHAIN_REPORT) $(SCAN_CASES)/scan_port_missing.odb,port scan_out[6] is missing)
	$(call scan_damage,scan_sync_last,$(SCAN_BANK_DB))
	$(call scan_expect_fail,scan_sync_last,$(SCAN_TIMEOUT) $(CHAIN_REPORT) $(SCAN_CASES)/scan_sync_last.odb,ends on synchronizer first stage)

# ---- Scan shift ----
	$(call scan_expect_fail,scan_gate_no_test_enable,$(SCAN_TIMEOUT) $(SCAN_SIM) $(SCAN_BANK) --damage $(PBUF_ROOT)/tests/cases/scan_gate_no_test_enable.tcl --work $(SCAN_CASES)/scan_gate_no_test_enable,of 8 chains)
	$(call scan_expect_fail,scan_list_garbled,$(SCAN_TIMEOUT) $(SCAN_SIM) --bank-odb $(SCAN_BANK_DB) --bank-chains $(PBUF_ROOT)/tests/cases/scan_list_garbled.txt --work $(SCAN_CASES)/scan_list_garbled,unparsed line)

# ---- Four-state reset ----
	$(call scan_expect_fail,xcheck_reset_sync_stuck,$(SCAN_TIMEOUT) $(XCHECK) --replace $(PBUF_ROOT)/tests/cases/xcheck_reset_sync_stuck.sv --work $(SCAN_CASES)/xcheck_reset_sync_stuck,clk output unknown)
	@echo "PASS scan-check-tests: every check failed on its bad input"

# The top's own rules, on the placed top.
scan-check-tests-top:
	$(call scan_require,$(SCAN_TOP_DB),scan case)
	mkdir -p $(SCAN_CASES)
	$(call scan_damage,scan_top_lockup_removed,$(SCAN_TOP_DB))
	$(call scan_expect_fail,scan_top_lockup_removed,$(SCAN_TIMEOUT) $(CHAIN_REPORT) $(SCAN_CASES)/scan_top_lockup_removed.odb,without a lockup latch)
	@echo "PASS scan-check-tests-top: the chain report failed on its bad input"

# ====================================================================
# MBIST fault runs
# ====================================================================

# The fault-free and fault runs of tb/mbist/fault_runs.txt, on the RTL
# and on the final netlists, about four minutes in Icarus.
MBIST_WORK         := $(PBUF_ROOT)/build/mbist
MBIST_BANK_NETLIST ?= $(BANK_RESULTS)/6_final.v
MBIST_TOP_NETLIST  ?= $(PBUF_ROOT)/build/flow/pbuf_top/results/asap7/pbuf_top/eco/6_final.v
MBIST_FAULTS       := $(PYTHON) $(PBUF_ROOT)/tb/mbist/run_mbist_faults.py
MBIST_TOP_DESIGN   ?= $(PBUF_ROOT)/signoff/designs/pbuf_top.json
MBIST_NETLISTS     := --bank-netlist $(MBIST_BANK_NETLIST) --top-netlist $(MBIST_TOP_NETLIST) \
                      --top-design $(MBIST_TOP_DESIGN)

mbist-faults:
	timeout 3600 $(MBIST_FAULTS) $(MBIST_NETLISTS) --work $(MBIST_WORK)/sim --log $(MBIST_WORK)/mbist.log

MBIST_CASES        := $(MBIST_WORK)/cases

# Runs check $(2) on case $(1). It must fail and print $(3).
define mbist_expect_fail
	@if $(2) > $(MBIST_CASES)/$(1).out 2>&1; then \
	  echo "FAIL $(1): the check passed on its bad input"; exit 1; fi
	@grep -qF -- '$(3)' $(MBIST_CASES)/$(1).out || \
	  { echo "FAIL $(1): the check failed without '$(3)'"; tail -5 $(MBIST_CASES)/$(1).out; exit 1; }
	@echo "ok   $(1): $$(grep -m1 -F -- '$(3)' $(MBIST_CASES)/$(1).out | sed 's/^ *//')"
endef

mbist-check-tests:
	mkdir -p $(MBIST_CASES)
	$(call mbist_expect_fail,mbist_fault_not_expected,$(SCAN_TIMEOUT) $(MBIST_FAULTS) $(MBIST_NETLISTS) --views rtl \
	  --runs $(PBUF_ROOT)/tests/cases/mbist_fault_not_expected.txt --work $(MBIST_CASES)/sim \
	  --log $(MBIST_CASES)/mbist_fault_not_expected.log,expected pass)
	$(call mbist_expect_fail,mbist_runs_garbled,$(SCAN_TIMEOUT) $(MBIST_FAULTS) $(MBIST_NETLISTS) --views rtl \
	  --runs $(PBUF_ROOT)/tests/cases/mbist_runs_garbled.txt --work $(MBIST_CASES)/sim \
	  --log $(MBIST_CASES)/mbist_runs_garbled.log,unparsed line)
	$(call mbist_expect_fail,mbist_netlist_missing,$(SCAN_TIMEOUT) $(MBIST_FAULTS) --bank-netlist $(MBIST_CASES)/none.v \
	  --top-netlist $(MBIST_TOP_NETLIST) --work $(MBIST_CASES)/sim --log $(MBIST_CASES)/mbist_netlist_missing.log,no netlist)
	@echo "PASS mbist-check-tests: the fault-run check failed on each bad input"

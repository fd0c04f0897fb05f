# ----------------------------------------------------------------------
# refused.mk
# REFUSED bench of release 1.1 and its bad inputs
# ----------------------------------------------------------------------

# Included after flow/refused.mk, whose patched sources it runs. The bench
# takes its own count from the reclaim lanes inside the top, which the
# mutant check of signoff flattens and renames, so make runs it on the RTL.

.PHONY: refused-extra-bench refused-extra-bench-tests

REFUSED_BENCH_WORK      := $(PBUF_ROOT)/build/eco/refused/bench
REFUSED_BENCH_RUNS      := workload short core_reset apb_reset mbist wrap
REFUSED_BENCH_FILES     := pbuf_tb_pkg pbuf_tb_scoreboard pbuf_tb_ingress pbuf_tb_egress pbuf_tb_apb pbuf_refused_tb
REFUSED_BENCH_MODELS    := $(sort $(wildcard $(PBUF_ROOT)/tb/models/*.v))
REFUSED_BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                           -Wno-UNOPTFLAT -j 4 --top-module pbuf_refused_tb -o bench

# ====================================================================
# Build and runs
# ====================================================================

# Builds the bench from source folder $(1) into $(2)
define refused_bench_build
	rm -rf $(2)
	mkdir -p $(2)
	timeout 900 $(REFUSED_BENCH_VERILATOR) --Mdir $(2)/obj \
	  $(patsubst $(REFUSED_SRC)/%,$(1)/%,$(REFUSED_RTL_FILES)) $(REFUSED_BENCH_MODELS) \
	  $(foreach file,$(REFUSED_BENCH_FILES),$(1)/tb/$(file).sv) > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; echo "FAIL refused bench: no build, see $(2)/build.log"; exit 1; }
endef

# Runs $(2) of the bench in $(1). A run passes with exit 0, a BENCH PASS
# line and no BENCH FAIL line.
define refused_bench_run
	cd $(PBUF_ROOT) && timeout 300 $(1)/obj/bench +test=$(2) > $(1)/$(2).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(1)/$(2).log && ! grep -q 'BENCH FAIL' $(1)/$(2).log; then \
	  echo "ok   refused bench $(2)"; \
	else \
	  grep -m3 'BENCH FAIL' $(1)/$(2).log; echo "FAIL refused bench $(2): exit $$status, see $(1)/$(2).log"; exit 1; \
	fi
endef

refused-extra-bench: $(REFUSED_RTL) $(REFUSED_TB)
	$(call refused_bench_build,$(REFUSED_SRC),$(REFUSED_BENCH_WORK))
	@failed=0; for run in $(REFUSED_BENCH_RUNS); do \
	  ( $(call refused_bench_run,$(REFUSED_BENCH_WORK),$$run) ) || failed=1; done; \
	test $$failed -eq 0 && echo "PASS refused-extra-bench: $(words $(REFUSED_BENCH_RUNS)) runs"

# ====================================================================
# Bad inputs
# ====================================================================

# Case $(1) applies tests/cases/$(1).patch to a copy of the patched
# sources. Run $(2) must then fail and print $(3).
REFUSED_BENCH_CASES := $(REFUSED_BENCH_WORK)/cases

define refused_bench_expect_fail
	rm -rf $(REFUSED_BENCH_CASES)/$(1)
	mkdir -p $(REFUSED_BENCH_CASES)/$(1)
	cp -r $(REFUSED_SRC)/rtl $(REFUSED_SRC)/tb $(REFUSED_BENCH_CASES)/$(1)/
	patch -d $(REFUSED_BENCH_CASES)/$(1) -p1 -F0 -N -s --no-backup-if-mismatch < $(PBUF_ROOT)/tests/cases/$(1).patch \
	  || { echo "FAIL $(1): the bad input does not apply"; exit 1; }
	$(call refused_bench_build,$(REFUSED_BENCH_CASES)/$(1),$(REFUSED_BENCH_CASES)/$(1)/bench)
	@if ( $(call refused_bench_run,$(REFUSED_BENCH_CASES)/$(1)/bench,$(2)) ) > $(REFUSED_BENCH_CASES)/$(1).out 2>&1; then \
	  echo "FAIL $(1): run $(2) passed on its bad input"; exit 1; fi
	@grep -qF -- '$(3)' $(REFUSED_BENCH_CASES)/$(1)/bench/$(2).log || \
	  { echo "FAIL $(1): run $(2) failed without '$(3)'"; tail -5 $(REFUSED_BENCH_CASES)/$(1)/bench/$(2).log; exit 1; }
	@echo "ok   $(1): $$(grep -m1 -F -- '$(3)' $(REFUSED_BENCH_CASES)/$(1)/bench/$(2).log | sed 's/^ *//')"
endef

refused-extra-bench-tests: $(REFUSED_RTL) $(REFUSED_TB)
	$(call refused_bench_expect_fail,refused_counts_requests,workload,REFUSED reads)
	$(call refused_bench_expect_fail,refused_saturates,wrap,after the count passed 0)
	@echo "PASS refused-extra-bench-tests: the bench failed on each bad input"

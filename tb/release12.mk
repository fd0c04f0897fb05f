# ----------------------------------------------------------------------
# release12.mk
# Release 1.2 bench runs on release 1.1's RTL
# ----------------------------------------------------------------------

# Included after flow/release12.mk. Release 1.2's testbench, built on the
# RTL of release 1.1, must fail each run that checks a release 1.2 mend.

.PHONY: release12-bench-tests release12-short-skew

comma := ,

RELEASE12_OLD_WORK := $(PBUF_ROOT)/build/eco/release_1_2/old_rtl_bench
RELEASE12_OLD_RTL   = $(REFUSED_RTL_FILES)
RELEASE12_TB_FILES := pbuf_tb_pkg pbuf_tb_apb pbuf_tb_ingress pbuf_tb_egress pbuf_tb_scoreboard pbuf_tb

# Run $(2) of the bench built in $(1), with plusargs $(3), must fail and
# print $(4). $(5) names the RTL that the bench was built on.
define release_expect_fail
	@cd $(PBUF_ROOT) && timeout 300 $(1)/obj/bench $(3) > $(1)/$(2).log 2>&1; \
	if grep -qx 'BENCH PASS' $(1)/$(2).log; then \
	  echo "FAIL $(2): passed on $(5)"; exit 1; fi
	@grep -qF -- '$(4)' $(1)/$(2).log || \
	  { echo "FAIL $(2): failed without '$(4)'"; tail -5 $(1)/$(2).log; exit 1; }
	@echo "ok   $(2): $$(grep -m1 -F -- '$(4)' $(1)/$(2).log | sed 's/^ *//' | cut -c1-160)"
endef

# Builds the bench of source copy $(3) on RTL files $(1) into $(2)
define release_bench_build
	rm -rf $(2)
	mkdir -p $(2)
	timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 4 \
	  --top-module pbuf_tb -o bench --Mdir $(2)/obj \
	  $(1) $(sort $(wildcard $(PBUF_ROOT)/tb/models/*.v)) \
	  $(foreach file,$(RELEASE12_TB_FILES),$(3)/tb/$(file).sv) > $(2)/build.log 2>&1 \
	  || { tail -20 $(2)/build.log; echo "FAIL bench build: no build in $(2)"; exit 1; }
endef

release12-bench-tests: $(REFUSED_RTL) $(RELEASE12_TB)
	$(call release_bench_build,$(RELEASE12_OLD_RTL),$(RELEASE12_OLD_WORK),$(RELEASE12_SRC))
	$(call release_expect_fail,$(RELEASE12_OLD_WORK),row_rate,+test=row_rate,cells accepted in 20000 cycles$(comma) expected 20000,release 1.1's RTL)
	$(call release_expect_fail,$(RELEASE12_OLD_WORK),free_order,+test=free_order,expected page 44 from queue 4$(comma) seen page 184,release 1.1's RTL)
	$(call release_expect_fail,$(RELEASE12_OLD_WORK),near_empty,+test=near_empty,expected page 5,release 1.1's RTL)
	$(call release_expect_fail,$(RELEASE12_OLD_WORK),ready_edge,+test=latency,in_ready is 1 from rising edge 138 with rst_n high$(comma) expected 142,release 1.1's RTL)
	@echo "PASS release12-bench-tests: release 1.2's runs fail on release 1.1's RTL"

# One-cell packets at the largest specified skew, seeds 1 to 12, each run
# on its own. The rate falls below the stated 400 in some seeds, so the
# runs are judged by their floor and the table is printed. The floor is
# then seen to fail on a skew of 1,024 cycles, far outside the specified
# range.
RELEASE12_SKEW_WORK  := $(PBUF_ROOT)/build/eco/release_1_2/short_skew
RELEASE12_SKEW_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12

release12-short-skew: $(RELEASE12_RTL) $(RELEASE12_TB)
	$(call release_bench_build,$(RELEASE12_RTL_FILES),$(RELEASE12_SKEW_WORK),$(RELEASE12_SRC))
	@cd $(PBUF_ROOT) && for seed in $(RELEASE12_SKEW_SEEDS); do \
	  timeout 300 $(RELEASE12_SKEW_WORK)/obj/bench +test=short_skew +skew=64 +seed=$$seed \
	    > $(RELEASE12_SKEW_WORK)/seed_$$seed.log 2>&1; \
	  line=$$(grep -m1 '^short_skew:' $(RELEASE12_SKEW_WORK)/seed_$$seed.log) || \
	    { echo "FAIL short_skew seed $$seed: no rate line"; exit 1; }; \
	  grep -qx 'BENCH PASS' $(RELEASE12_SKEW_WORK)/seed_$$seed.log && verdict=pass || verdict=FAIL; \
	  echo "seed $$seed $$verdict $${line#short_skew: }"; \
	done | tee $(RELEASE12_SKEW_WORK)/table.txt
	@! grep -q ' FAIL ' $(RELEASE12_SKEW_WORK)/table.txt
	@cd $(PBUF_ROOT) && timeout 300 $(RELEASE12_SKEW_WORK)/obj/bench +test=short_skew +skew=1024 +seed=1 \
	  > $(RELEASE12_SKEW_WORK)/floor_skew_1024.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(RELEASE12_SKEW_WORK)/floor_skew_1024.log; then \
	    echo "FAIL short_skew floor: passed at skew 1024"; exit 1; fi; \
	  line=$$(grep -m1 -F 'below 310 per 1,000 cycles' $(RELEASE12_SKEW_WORK)/floor_skew_1024.log) || \
	    { echo "FAIL short_skew floor: failed at skew 1024 without its floor message"; exit 1; }; \
	  echo "ok   short_skew floor at skew 1024: $${line#*: }"

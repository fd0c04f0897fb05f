# ----------------------------------------------------------------------
# release13.mk
# Release 1.3 bench runs and rate sweeps
# ----------------------------------------------------------------------

# Included after tb/release12.mk, whose macros it uses. Release 1.3's
# testbench, built on the RTL of release 1.2, must fail each run that
# checks a release 1.3 mend.

.PHONY: release13-bench-tests release13-short-skew release13-rate-sweep release13-short-sweep

RELEASE13_OLD_WORK := $(PBUF_ROOT)/build/eco/release_1_3/old_rtl_bench

release13-bench-tests: $(RELEASE12_RTL) $(RELEASE13_TB)
	$(call release_bench_build,$(RELEASE12_RTL_FILES),$(RELEASE13_OLD_WORK),$(RELEASE13_SRC))
	$(call release_expect_fail,$(RELEASE13_OLD_WORK),five_skew,+test=five_skew,5-cell packets at skew 64$(comma) cells read in order: ,release 1.2's RTL)
	$(call release_expect_fail,$(RELEASE13_OLD_WORK),near_empty,+test=near_empty,names page 5$(comma) expected page 1,release 1.2's RTL)
	@echo "PASS release13-bench-tests: release 1.3's runs fail on release 1.2's RTL"

# ---- One-cell packets -------------------------------------------------
# The floor of short_skew at the worst skew, over seeds 1 to 40, each run
# on its own, and then at a skew of 4,096 cycles, far outside the
# specified range, where the floor must fail the run.
RELEASE13_SKEW_WORK  := $(PBUF_ROOT)/build/eco/release_1_3/short_skew
RELEASE13_SKEW_WORST := 64
RELEASE13_SKEW_SEEDS ?= $(shell seq 1 40)

release13-short-skew: $(RELEASE13_RTL) $(RELEASE13_TB)
	$(call release_bench_build,$(RELEASE13_RTL_FILES),$(RELEASE13_SKEW_WORK),$(RELEASE13_SRC))
	@cd $(PBUF_ROOT) && for seed in $(RELEASE13_SKEW_SEEDS); do \
	  timeout 300 $(RELEASE13_SKEW_WORK)/obj/bench +test=short_skew +skew=$(RELEASE13_SKEW_WORST) +seed=$$seed \
	    > $(RELEASE13_SKEW_WORK)/seed_$$seed.log 2>&1; \
	  line=$$(grep -m1 '^short_skew:' $(RELEASE13_SKEW_WORK)/seed_$$seed.log) || \
	    { echo "FAIL short_skew seed $$seed: no rate line"; exit 1; }; \
	  grep -qx 'BENCH PASS' $(RELEASE13_SKEW_WORK)/seed_$$seed.log && verdict=pass || verdict=FAIL; \
	  echo "seed $$seed $$verdict $${line#short_skew: }"; \
	done | tee $(RELEASE13_SKEW_WORK)/table.txt
	@test $$(grep -c ' pass ' $(RELEASE13_SKEW_WORK)/table.txt) -eq $(words $(RELEASE13_SKEW_SEEDS))
	@cd $(PBUF_ROOT) && timeout 300 $(RELEASE13_SKEW_WORK)/obj/bench +test=short_skew +skew=4096 +seed=1 \
	  > $(RELEASE13_SKEW_WORK)/floor_skew_4096.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(RELEASE13_SKEW_WORK)/floor_skew_4096.log; then \
	    echo "FAIL short_skew floor: passed at skew 4096"; exit 1; fi; \
	  line=$$(grep -F 'below 280 per 1,000 cycles' $(RELEASE13_SKEW_WORK)/floor_skew_4096.log | head -1) && [ -n "$$line" ] || \
	    { echo "FAIL short_skew floor: failed at skew 4096 without its floor message"; exit 1; }; \
	  echo "ok   short_skew floor at skew 4096: $${line#*: }"

# ---- Full-rate packets --------------------------------------------------
# five_skew over packet lengths, skews and seeds, with the free list in
# reset order and ordered by row. Each run holds both of its windows to
# 20,000 cells accepted and every read within the grace. The table lists
# every window; the target fails on any run that does not pass.
RELEASE13_SWEEP_WORK    := $(PBUF_ROOT)/build/eco/release_1_3/rate_sweep
RELEASE13_SWEEP_LENGTHS ?= 3 4 5 6 7 8 9 12 16 4:16
RELEASE13_SWEEP_SKEWS   ?= 0 16 32 48 56 64
RELEASE13_SWEEP_SEEDS   ?= 1 2 3 4 5 6 7 8
RELEASE13_SWEEP_JOBS    ?= 12

release13-rate-sweep: $(RELEASE13_RTL) $(RELEASE13_TB)
	$(call release_bench_build,$(RELEASE13_RTL_FILES),$(RELEASE13_SWEEP_WORK),$(RELEASE13_SRC))
	@cd $(PBUF_ROOT) && for order in reset row_order; do for length in $(RELEASE13_SWEEP_LENGTHS); do \
	  for skew in $(RELEASE13_SWEEP_SKEWS); do for seed in $(RELEASE13_SWEEP_SEEDS); do \
	    echo "$$order $$length $$skew $$seed"; done; done; done; done | \
	  xargs -P $(RELEASE13_SWEEP_JOBS) -L1 bash tb/scripts/rate_run.sh $(RELEASE13_SWEEP_WORK) \
	  | sort -k1,1 -k2,2V -k3,3n -k4,4n > $(RELEASE13_SWEEP_WORK)/table.txt
	@awk '{print $$5}' $(RELEASE13_SWEEP_WORK)/table.txt | sort | uniq -c
	@! grep -v ' pass ' $(RELEASE13_SWEEP_WORK)/table.txt

# ---- One-cell sweep -----------------------------------------------------
# short_skew at skews of 0 to 64 in steps of 8, over seeds 1 to 40 up to a
# skew of 32 and over seeds 1 to 240 above, where the rate falls below 400.
# The summary gives each skew's runs, range and runs below 400, and the
# target fails on any run that does not pass its floor.
RELEASE13_SHORT_WORK := $(PBUF_ROOT)/build/eco/release_1_3/short_sweep

release13-short-sweep: $(RELEASE13_RTL) $(RELEASE13_TB)
	$(call release_bench_build,$(RELEASE13_RTL_FILES),$(RELEASE13_SHORT_WORK),$(RELEASE13_SRC))
	@cd $(PBUF_ROOT) && { for skew in 0 8 16 24 32; do for seed in $$(seq 1 40); do echo "$$skew $$seed"; done; done; \
	  for skew in 40 48 56 64; do for seed in $$(seq 1 240); do echo "$$skew $$seed"; done; done; } | \
	  xargs -P $(RELEASE13_SWEEP_JOBS) -L1 bash tb/scripts/short_run.sh $(RELEASE13_SHORT_WORK) \
	  | sort -k1,1n -k2,2n > $(RELEASE13_SHORT_WORK)/table.txt
	@awk '{ n[$$1]++; if (!($$1 in low) || $$4 < low[$$1]) low[$$1] = $$4; if ($$4 > high[$$1]) high[$$1] = $$4; \
	  if ($$4 < 400) below[$$1]++ } END { for (skew in n) printf "skew %d: %d runs, %d to %d written, %d below 400\n", \
	  skew, n[skew], low[skew], high[skew], below[skew] }' $(RELEASE13_SHORT_WORK)/table.txt | sort -k2,2n \
	  | tee $(RELEASE13_SHORT_WORK)/summary.txt
	@! grep -v ' pass ' $(RELEASE13_SHORT_WORK)/table.txt

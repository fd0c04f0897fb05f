# ----------------------------------------------------------------------
# Makefile
# Apricot-PBUF build, test and sign-off targets
# ----------------------------------------------------------------------

SHELL     := /bin/bash
PYTHON    ?= python3
SIGNOFF   ?= signoff
SIGNOFF_J ?= 4

include flow/flow.mk
include flow/top.mk
include flow/flat.mk
include flow/slice.mk
include flow/collar.mk
include flow/refused.mk
include flow/release12.mk
include flow/release13.mk
include tb/refused.mk
include tb/release12.mk
include tb/release13.mk
include tb/tb.mk
include flow/handoff.mk

.PHONY: all help ci test model model-test bench refused-bench coverage mutants early pictures signoff

all: help

help:
	@echo "make ci           what CI runs: models, bench, coverage, mutants, partition placement, checks"
	@echo "make bench        signoff lock, design and bench at both levels"
	@echo "make refused-bench the same on release 1.1's patched top"
	@echo "make refused-extra-bench  release 1.1's exact REFUSED bench on the patched RTL"
	@echo "make release12-bench   signoff lock, design and bench on release 1.2's patched top"
	@echo "make release12-bench-tests  release 1.2's runs seen to fail on release 1.1's RTL"
	@echo "make release12-top     release 1.2's top, a new run of the top flow and two ECO rounds (flow/release12.mk)"
	@echo "make release12-signoff sign-off of release 1.2's top; release12-checks the own checks on it"
	@echo "make release12-short-skew  one-cell packets at skew 64 over twelve seeds"
	@echo "make release13-bench   signoff lock, design and bench on release 1.3's patched top"
	@echo "make release13-bench-tests  release 1.3's runs seen to fail on release 1.2's RTL"
	@echo "make release13-top     release 1.3's top: a new run of the top flow, one ECO round, a Vt swap and the collar edit (flow/release13.mk)"
	@echo "make release13-signoff sign-off of release 1.3's top; release13-checks the own checks on it"
	@echo "make release13-eco-stage-tests  the Vt swap and the collar edit seen to stop on bad inputs (release 1.3's databases)"
	@echo "make release13-short-skew  one-cell packets at skew 64 over 40 seeds, held to their floor"
	@echo "make release13-rate-sweep  five_skew over packet lengths, skews, seeds and page orders"
	@echo "make mutants      signoff mutants at both levels"
	@echo "make model        Murphi models of the page lifecycle and reclaim pipeline (outside CI)"
	@echo "make bank-place   pbuf_bank through detailed placement (flow/flow.mk)"
	@echo "make top-place    pbuf_top through detailed placement (flow/top.mk)"
	@echo "make top-check    placed pbuf_top held to its floorplan and scan targets"
	@echo "make pictures     routed layout pictures of both levels of release 1.0; pictures-release12 and -release13 of the later tops"
	@echo "make signoff      release 1.3 from one checkout: partition, new top, sign-off of both, own checks"
	@echo "make handoff-release12 release 1.2's hand-off in build/handoff_1_2"
	@echo "make handoff-release13 release 1.3's hand-off in build/handoff_1_3"
	@echo "make refused-eco  release 1.1's ECO on the released top (flow/refused.mk; outside the build)"
	@echo "make refused-checks  the own checks on the ECO's netlists and sign-off folder"
	@echo "make handoff-refused release 1.1's hand-off in build/handoff_1_1"
	@echo "make pictures-refused routed layout picture of release 1.1's top"
	@echo "make chain-report scan chains of the placed partition (tb/tb.mk has the scan and reset checks)"

# ====================================================================
# Models
# ====================================================================

# Murphi runs outside CI; rumur comes from the distribution.
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	bash model/run_murphi.sh build/model

model-test:
	$(PYTHON) -m pytest -q tests

# ====================================================================
# Function checks
# ====================================================================

bench:
	$(SIGNOFF) run signoff/pbuf_bank.toml -j $(SIGNOFF_J) --only lock,design,bench --out build/signoff/pbuf_bank.bench
	$(SIGNOFF) run signoff/pbuf_top.toml -j $(SIGNOFF_J) --only lock,design,bench --out build/signoff/pbuf_top.bench

# Release 1.1's bench runs on the patched copy of the sources.
refused-bench: refused-src
	$(SIGNOFF) run signoff/pbuf_top_refused.toml -j $(SIGNOFF_J) --only lock,design,bench \
	  --out build/signoff/pbuf_top_refused.bench

coverage:
	$(SIGNOFF) run signoff/pbuf_bank.toml -j $(SIGNOFF_J) --only coverage --out build/signoff/pbuf_bank.coverage
	$(SIGNOFF) run signoff/pbuf_top.toml -j $(SIGNOFF_J) --only coverage --out build/signoff/pbuf_top.coverage

mutants:
	$(SIGNOFF) run signoff/pbuf_bank.toml -j $(SIGNOFF_J) --only mutants --out build/signoff/pbuf_bank.mutants
	$(SIGNOFF) run signoff/pbuf_top.toml -j $(SIGNOFF_J) --only mutants --out build/signoff/pbuf_top.mutants

# ====================================================================
# Constraints before routing
# ====================================================================

# The partition is judged on its placed database, the top on a netlist
# synthesized with the placed partition's views, so that neither waits
# for routing.
EARLY_TOP_NETLIST := build/flow/pbuf_top_early/results/asap7/pbuf_top/base/1_2_yosys.v

early: $(BANK_PLACED)
	$(MAKE) TOP_VIEWS=placed TOP_RUN=pbuf_top_early top-synth
	$(SIGNOFF) run signoff/pbuf_bank.toml -j $(SIGNOFF_J) --early $(BANK_PLACED) --out build/signoff/pbuf_bank.early
	$(SIGNOFF) run signoff/pbuf_top.toml -j $(SIGNOFF_J) -D bank_views=build/flow/pbuf_top_abstract \
	  --early $(EARLY_TOP_NETLIST) --out build/signoff/pbuf_top.early

# ====================================================================
# Layout pictures
# ====================================================================

# Generated by flow/scripts/layout_boxes.py and layout_picture.py, from
# the routed databases.
pictures: $(BANK_GDS) $(TOP_ECO_GDS)
	mkdir -p build/pictures
	openroad -python -exit flow/scripts/layout_boxes.py $(BANK_RESULTS)/6_final.odb build/pictures/pbuf_bank.tsv
	$(PYTHON_EXE) flow/scripts/layout_picture.py --boxes build/pictures/pbuf_bank.tsv --out doc/images/pbuf_bank_routed.png --width 500
	openroad -python -exit flow/scripts/layout_boxes.py $(TOP_ECO_RESULTS)/6_final.odb build/pictures/pbuf_top.tsv
	$(PYTHON_EXE) flow/scripts/layout_picture.py --boxes build/pictures/pbuf_top.tsv --out doc/images/pbuf_top_routed.png --width 300

# ====================================================================
# Sign-off
# ====================================================================

# Release 1.3 to GDS, then the command on each level and the project's
# own checks on the routed top. The partition's own run goes beside the
# top's flow, and the top's run waits for both, because its levels check
# reads the partition's report. A failed stage does not stop the later
# ones, so that one rebuild shows every miss; the stage table at the end
# fails the target if any stage failed. Thread counts are pinned so that a
# rebuild repeats exactly. The top's routes and ECO routes hold up to
# 27 GB and a sign-off run about 9 GB; no second route may run beside
# them, since two routes of the top have run this machine out of memory.
# SIGNOFF_RUN_FLAGS=--release makes both sign-off runs release runs,
# judged by the release bars.
SIGNOFF_OUT    := build/signoff
SIGNOFF_BANK_J := 4
SIGNOFF_TOP_J  := 12
SIGNOFF_RUN_FLAGS ?=
STAGE_LOG      := $(SIGNOFF_OUT)/stage_times.tsv
STAGE           = bash flow/scripts/stage_time.sh $(STAGE_LOG)
STAGE_NAMES    := bank_flow signoff_bank top_flow top_eco signoff_top checks

.PHONY: signoff-beside signoff-bank signoff-top-flow stage-times-tests eco-attempts-tests

signoff:
	mkdir -p $(SIGNOFF_OUT) && rm -f $(STAGE_LOG)
	-$(STAGE) bank_flow $(MAKE) -j1 bank-abstract
	-$(MAKE) -j 2 signoff-beside
	-$(STAGE) signoff_top $(MAKE) -j1 release13-signoff
	-$(STAGE) checks $(MAKE) -j1 release13-checks
	$(PYTHON) flow/scripts/stage_times.py $(STAGE_LOG) --expect $(STAGE_NAMES)

signoff-beside: signoff-bank signoff-top-flow

signoff-bank:
	-$(STAGE) signoff_bank $(SIGNOFF) run signoff/pbuf_bank.toml -j $(SIGNOFF_BANK_J) $(SIGNOFF_RUN_FLAGS) \
	  --out $(SIGNOFF_OUT)/pbuf_bank

signoff-top-flow:
	-$(STAGE) top_flow $(MAKE) -j1 release13-top-final
	$(STAGE) top_eco $(MAKE) -j1 release13-top

# ---- DRC coverage ----------------------------------------------------
# The drc check reads a fifth of each die's windows, drawn by its seed.
# Release runs add the drc check alone with further seeds, each in its
# own folder, and count the windows that the runs cover together.
DRC_SEEDS    ?= 2 3 4 5
DRC_WINDOWS   = $(PYTHON_EXE) flow/scripts/drc_windows.py

.PHONY: drc-coverage drc-windows-tests

drc-coverage:
	for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run signoff/pbuf_bank.toml --only drc --seed $$seed -j $(SIGNOFF_BANK_J) \
	    --out $(SIGNOFF_OUT)/pbuf_bank.drc_seed$$seed || exit 1; \
	  $(SIGNOFF) run signoff/pbuf_top_release13.toml --only drc --seed $$seed -j $(SIGNOFF_TOP_J) \
	    --out $(SIGNOFF_OUT)/pbuf_top_release13.drc_seed$$seed || exit 1; \
	done
	$(DRC_WINDOWS) $(SIGNOFF_OUT)/pbuf_bank/drc $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/pbuf_bank.drc_seed$(seed)/drc)
	$(DRC_WINDOWS) $(SIGNOFF_OUT)/pbuf_top_release13/drc \
	  $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/pbuf_top_release13.drc_seed$(seed)/drc)

drc-windows-tests:
	@mkdir -p build/drc_cases/empty
	@if $(DRC_WINDOWS) build/drc_cases/empty > /dev/null 2>&1; then \
	  echo "FAIL drc_windows_empty: a run without clips passed"; exit 1; fi
	@if $(DRC_WINDOWS) build/drc_cases/missing > /dev/null 2>&1; then \
	  echo "FAIL drc_windows_missing: a missing run passed"; exit 1; fi
	@echo "ok   drc windows: a run without clips and a missing run both fail"

stage-times-tests:
	@if $(PYTHON) flow/scripts/stage_times.py tests/cases/stage_times_failed.tsv \
	  --expect bank_flow signoff_bank > /dev/null 2>&1; then \
	  echo "FAIL stage_times_failed: a failed stage passed"; exit 1; fi
	@if $(PYTHON) flow/scripts/stage_times.py tests/cases/stage_times_unparsed.tsv \
	  --expect bank_flow > /dev/null 2>&1; then \
	  echo "FAIL stage_times_unparsed: an unparsed line passed"; exit 1; fi
	@echo "ok   stage times: a failed stage and an unparsed line both fail"

# The ECO's route attempts (flow/scripts/eco_route_attempts.sh) on a
# stand-in command: a stop and then a route passes, and an attempt that
# fails without a stop, a pin that stops the router twice and too many
# stops each fail.
ECO_ATTEMPTS_TMP = build/tests/eco_attempts
eco_attempts = rm -rf $(ECO_ATTEMPTS_TMP) && mkdir -p $(ECO_ATTEMPTS_TMP) && \
  ECO_FAKE_PLAN="$(2)" ECO_FAKE_LOGS=$(ECO_ATTEMPTS_TMP) ECO_FAKE_RESULTS=$(ECO_ATTEMPTS_TMP) \
  bash flow/scripts/eco_route_attempts.sh $(ECO_ATTEMPTS_TMP) $(ECO_ATTEMPTS_TMP) $(1) \
  bash tests/cases/eco_attempts_fake.sh > $(ECO_ATTEMPTS_TMP).out 2>&1
eco-attempts-tests:
	@$(call eco_attempts,3,stop:u_a/SI route) && grep -qxF u_a/SI $(ECO_ATTEMPTS_TMP)/6_0_eco_stop_pins.txt \
	  || { echo "FAIL eco_attempts: a stop and a route did not pass"; exit 1; }
	@for plan in "crash" "stop:u_a/SI stop:u_a/SI route" "stop:u_a/SI stop:u_b/SE route"; do \
	  if $(call eco_attempts,2,$$plan); then echo "FAIL eco_attempts: '$$plan' passed"; exit 1; fi; done
	@echo "ok   eco attempts: a stop then a route passes; a crash, a repeated pin and too many stops fail"

# ====================================================================
# Continuous integration
# ====================================================================

test: ci

# The scan and reset checks read the placed partition that bank-check makes.
ci: model-test bench refused-bench refused-extra-bench refused-extra-bench-tests release12-bench release12-bench-tests \
    release13-bench release13-bench-tests coverage mutants bank-gp bank-check flow-check-tests stage-times-tests eco-attempts-tests drc-windows-tests early \
    chain-report scan-sim xcheck scan-check-tests slice-check-tests

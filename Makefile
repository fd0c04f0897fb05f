# ----------------------------------------------------------------------
# Makefile
# Apricot-PBUF build, test and sign-off targets
# ----------------------------------------------------------------------

SHELL      := /bin/bash
PYTHON     ?= python3
SIGNOFF    ?= signoff
SIGNOFF_J  ?= 8

include flow/flow.mk

.PHONY: all help ci test model-test bench mutants early check-tests model

all: help

help:
	@echo "make ci          what CI runs (model tests, bench, mutants, partition placement, checks)"
	@echo "make bench       signoff function checks (lock, design, bench) at both levels"
	@echo "make mutants     signoff mutants at both levels"
	@echo "make model       Murphi models of the page lifecycle and reclaim pipeline"
	@echo "make bank-place  pbuf_bank through placement; see flow/flow.mk for the stages"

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

mutants:
	$(SIGNOFF) run signoff/pbuf_bank.toml -j $(SIGNOFF_J) --only mutants --out build/signoff/pbuf_bank.mutants
	$(SIGNOFF) run signoff/pbuf_top.toml -j $(SIGNOFF_J) --only mutants --out build/signoff/pbuf_top.mutants

# ====================================================================
# Continuous integration
# ====================================================================

test: ci

ci: model-test bench mutants bank-gp bank-check early check-tests

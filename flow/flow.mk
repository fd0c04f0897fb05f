# ----------------------------------------------------------------------
# flow.mk
# Make targets for the partition and top flows
# ----------------------------------------------------------------------

PBUF_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PBUF_FLOW  := $(PBUF_ROOT)/flow
PYTHON_EXE ?= python3

# Every run uses eight threads, so results repeat exactly.
FLOW_CORES    := 8
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
FLOW_CHECKS   := $(wildcard $(PBUF_FLOW)/scripts/check_*.tcl) $(PBUF_FLOW)/scripts/run_checks.tcl

.PHONY: bank-sdc bank-synth bank-floorplan bank-gp bank-place bank-cts bank-route bank-final \
        bank-abstract bank-clock-report bank-check bank-report flow-check-tests bank-clean FORCE

# ---- Content stamps --------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates,
# since a fresh checkout dates every source anew while build/ keeps the
# results. Each stamp lists its inputs' checksums and is rewritten only
# when they differ, and make reads its date again after the recipe.
STAMPS := $(PBUF_ROOT)/build/stamps
stamp   = $(STAMPS)/$(1).sha

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@test -n "$(strip $(STAMP_$*))" || { echo "stamp $*: no inputs listed"; exit 1; }
	@sha256sum $(sort $(STAMP_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $*: inputs changed"; fi

# ---- pbuf_bank -------------------------------------------------------
BANK_RUN     ?= pbuf_bank
BANK_WORK    := $(PBUF_ROOT)/build/flow/$(BANK_RUN)
BANK_CONFIG  := $(PBUF_FLOW)/pbuf_bank/config.mk
BANK_RESULTS := $(BANK_WORK)/results/asap7/pbuf_bank/base
BANK_REPORTS := $(BANK_WORK)/reports/asap7/pbuf_bank/base
BANK_ORFS     = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(BANK_CONFIG) \
                WORK_HOME=$(BANK_WORK) NUM_CORES=$(FLOW_CORES) \
                DONT_USE_CELLS='$(FLOW_DONT_USE)' $(BANK_ARGS)

BANK_SYNTH     := $(BANK_RESULTS)/1_synth.odb
BANK_FLOORPLAN := $(BANK_RESULTS)/2_floorplan.odb
BANK_GP        := $(BANK_RESULTS)/3_3_place_gp.odb
BANK_PLACED    := $(BANK_RESULTS)/3_place.odb
BANK_CTS       := $(BANK_RESULTS)/4_cts.odb
BANK_ROUTED    := $(BANK_RESULTS)/5_route.odb
BANK_GDS       := $(BANK_RESULTS)/6_final.gds
BANK_ABSTRACT  := $(BANK_WORK)/abstract
BANK_VIEWS     := $(BANK_RESULTS)/pbuf_bank.lef \
                  $(BANK_ABSTRACT)/pbuf_bank_slow.lib \
                  $(BANK_ABSTRACT)/pbuf_bank_fast.lib \
                  $(BANK_ABSTRACT)/pbuf_bank_typical.lib

bank-sdc:       $(BANK_WORK)/pbuf_bank_flow.sdc
bank-synth:     $(BANK_SYNTH)
bank-floorplan: $(BANK_FLOORPLAN)
bank-gp:        $(BANK_GP)
bank-place:     $(BANK_PLACED)
bank-cts:       $(BANK_CTS)
bank-route:     $(BANK_ROUTED)
bank-final:     $(BANK_GDS)
bank-abstract:  $(BANK_VIEWS)

# The configuration is an input of synthesis, so that a changed setting
# reruns every stage.
STAMP_bank_sdc       = $(PBUF_FLOW)/sdc/pbuf_bank_flow.sdc $(PBUF_FLOW)/sdc/pbuf_bank_interfaces.sdc
STAMP_bank_synth     = $(wildcard $(PBUF_ROOT)/rtl/*.sv) $(BANK_CONFIG) $(PBUF_FLOW)/scripts/post_synth.tcl \
                       $(FLOW_CHECKS)
STAMP_bank_outline   = $(PBUF_FLOW)/scripts/outline.py
STAMP_bank_floorplan = $(wildcard $(PBUF_FLOW)/pbuf_bank/*.tcl) $(PBUF_FLOW)/scripts/scan_swap.tcl
STAMP_bank_gp        = $(PBUF_FLOW)/scripts/post_global_place.tcl $(PBUF_FLOW)/scripts/scan_stitch.tcl
STAMP_bank_place     = $(PBUF_FLOW)/scripts/post_detail_place.tcl
STAMP_bank_cts       = $(PBUF_FLOW)/scripts/bank_pre_cts.tcl $(PBUF_FLOW)/scripts/post_cts.tcl
STAMP_bank_abstract  = $(PBUF_FLOW)/scripts/bank_abstract.tcl

$(BANK_WORK)/pbuf_bank_flow.sdc: $(call stamp,bank_sdc)
	mkdir -p $(BANK_WORK)
	cat $(STAMP_bank_sdc) > $@

$(BANK_SYNTH): $(BANK_WORK)/pbuf_bank_flow.sdc $(call stamp,bank_synth)
	$(BANK_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(BANK_WORK)/outline.mk: $(BANK_SYNTH) $(call stamp,bank_outline)
	$(PYTHON_EXE) $(PBUF_FLOW)/scripts/outline.py bank \
	  --stat $(BANK_REPORTS)/synth_stat.txt --out $(BANK_WORK)

$(BANK_FLOORPLAN): $(BANK_WORK)/outline.mk $(call stamp,bank_floorplan)
	$(BANK_ORFS) do-floorplan

# Ports are fixed in the floorplan, so the two steps that would place
# them are copies.
$(BANK_GP): $(BANK_FLOORPLAN) $(call stamp,bank_gp)
	cp $(BANK_FLOORPLAN) $(BANK_RESULTS)/3_1_place_gp_skip_io.odb
	cp $(BANK_FLOORPLAN) $(BANK_RESULTS)/3_2_place_iop.odb
	$(BANK_ORFS) do-3_3_place_gp

$(BANK_PLACED): $(BANK_GP) $(call stamp,bank_place)
	$(BANK_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(BANK_CTS): $(BANK_PLACED) $(call stamp,bank_cts)
	$(BANK_ORFS) do-cts

$(BANK_ROUTED): $(BANK_CTS)
	$(BANK_ORFS) do-route

# The final report writes the database and the DEF before it extracts
# parasitics, and the GDS is streamed from that DEF.
$(BANK_GDS): $(BANK_ROUTED)
	$(BANK_ORFS) do-finish
	$(BANK_ORFS) do-gds

# Clock insertion and skew by branch, after the tree or on the final
# database (BANK_CLOCK_STAGE=6_final).
BANK_CLOCK_STAGE ?= 4_cts
bank-clock-report:
	test -s $(BANK_RESULTS)/$(BANK_CLOCK_STAGE).odb
	rm -f $(BANK_REPORTS)/clock_$(BANK_CLOCK_STAGE).rpt
	$(BANK_ORFS) run RUN_SCRIPT=$(PBUF_FLOW)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_$(BANK_CLOCK_STAGE) PBUF_CLOCK_STAGE=$(BANK_CLOCK_STAGE)
	test -s $(BANK_REPORTS)/clock_$(BANK_CLOCK_STAGE).rpt

# The top's GDS merge takes the partition's GDS with empty standard cells.
STAMP_bank_merge_gds = $(PBUF_FLOW)/scripts/bank_merge_gds.py
BANK_MERGE_GDS      := $(BANK_ABSTRACT)/pbuf_bank_merge.gds
$(BANK_MERGE_GDS): $(BANK_GDS) $(call stamp,bank_merge_gds)
	mkdir -p $(BANK_ABSTRACT)
	$(PYTHON_EXE) $(PBUF_FLOW)/scripts/bank_merge_gds.py --gds $(BANK_GDS) \
	  --library '$(FLOW_HOME)/platforms/asap7/gds/*.gds' --out $@

# The top's tree reads the partition's insertion delay from this report.
BANK_CLOCK_FINAL := $(BANK_REPORTS)/clock_6_final.rpt
$(BANK_CLOCK_FINAL): $(BANK_GDS)
	$(MAKE) bank-clock-report BANK_CLOCK_STAGE=6_final

# Partition views for the top, from the routed database. Each corner is
# written in its own openroad run, because a view written with several
# corners loaded takes the slow clock-to-output at the fast corner too.
BANK_ABSTRACT_RUN = $(BANK_ORFS) run RUN_SCRIPT=$(PBUF_FLOW)/scripts/bank_abstract.tcl \
                    PBUF_ABSTRACT_DIR=$(BANK_ABSTRACT) \
                    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

$(BANK_VIEWS) &: $(BANK_GDS) $(call stamp,bank_abstract)
	rm -f $(BANK_VIEWS)
	mkdir -p $(BANK_ABSTRACT)
	$(BANK_ABSTRACT_RUN) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow
	$(BANK_ABSTRACT_RUN) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast
	$(BANK_ABSTRACT_RUN) CORNERS=typical RUN_LOG_NAME_STEM=abstract_typical
	for view in $(BANK_VIEWS); do test -s $$view || exit 1; done

bank-check: $(BANK_PLACED)
	openroad -python -exit $(PBUF_FLOW)/check_floorplan.py bank $(BANK_PLACED) $(BANK_WORK)

bank-report: $(BANK_PLACED)
	rm -f $(BANK_REPORTS)/placed_timing.rpt
	$(BANK_ORFS) run RUN_SCRIPT=$(PBUF_FLOW)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report
	test -s $(BANK_REPORTS)/placed_timing.rpt

flow-check-tests: $(BANK_PLACED)
	$(PYTHON_EXE) $(PBUF_FLOW)/scripts/check_tests.py $(BANK_RESULTS) $(BANK_WORK)

bank-clean:
	rm -rf $(BANK_WORK)

FORCE:

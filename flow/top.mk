# ----------------------------------------------------------------------
# top.mk
# Make targets for the pbuf_top flow
# ----------------------------------------------------------------------

# Included after flow/flow.mk, whose PBUF_ROOT, PBUF_FLOW, FLOW_DONT_USE
# and BANK_RESULTS it uses.

# Top runs are pinned to four threads, because the placer's results
# follow the thread count. Routing is pinned to twelve.
TOP_CORES       := 4
TOP_ROUTE_CORES := 12

.PHONY: top-abstract top-sdc top-synth top-floorplan top-gp top-place top-cts top-route top-final top-eco top-eco2 top-eco-vt top-eco-edit top-eco-stage-tests \
        top-clock-report top-check top-check-tests top-report top-paths top-clean

# ====================================================================
# Partition abstract
# ====================================================================

# The views are written from a snapshot of the partition's database, one
# corner per openroad run, so that the top keeps a consistent set while the
# partition flow goes on. The snapshot is taken only when it is missing,
# because a make prerequisite on the partition's database would rerun
# the partition flow. Remove it to take a new one.
TOP_ABSTRACT_STAGE ?= 3_place
TOP_ABSTRACT_WORK  := $(PBUF_ROOT)/build/flow/pbuf_top_abstract
TOP_ABSTRACT_DB    := $(TOP_ABSTRACT_WORK)/pbuf_bank_$(TOP_ABSTRACT_STAGE).odb
TOP_ABSTRACT_VIEWS := $(TOP_ABSTRACT_WORK)/pbuf_bank.lef \
                      $(TOP_ABSTRACT_WORK)/pbuf_bank_slow.lib \
                      $(TOP_ABSTRACT_WORK)/pbuf_bank_fast.lib \
                      $(TOP_ABSTRACT_WORK)/pbuf_bank_typical.lib
TOP_ABSTRACT_RUN    = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(BANK_CONFIG) \
                      WORK_HOME=$(TOP_ABSTRACT_WORK) NUM_CORES=$(TOP_CORES) \
                      PBUF_ABSTRACT_DB=$(TOP_ABSTRACT_DB) PBUF_ABSTRACT_DIR=$(TOP_ABSTRACT_WORK) \
                      PBUF_ABSTRACT_STAGE=$(TOP_ABSTRACT_STAGE) \
                      TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
                      PBUF_ABSTRACT_SDC='$(PBUF_FLOW)/sdc/pbuf_bank_flow.sdc $(PBUF_FLOW)/sdc/pbuf_bank_interfaces.sdc' \
                      RUN_SCRIPT=$(PBUF_FLOW)/scripts/top_abstract.tcl run

top-abstract: $(TOP_ABSTRACT_VIEWS)

$(TOP_ABSTRACT_DB):
	test -s $(BANK_RESULTS)/$(TOP_ABSTRACT_STAGE).odb
	test -s $(BANK_WORK)/outline.json
	mkdir -p $(TOP_ABSTRACT_WORK)
	cp $(BANK_RESULTS)/$(TOP_ABSTRACT_STAGE).odb $@
	cp $(BANK_WORK)/outline.json $(TOP_ABSTRACT_WORK)/outline.json

STAMP_top_abstract = $(PBUF_FLOW)/scripts/top_abstract.tcl $(STAMP_bank_sdc)

$(TOP_ABSTRACT_VIEWS) &: $(TOP_ABSTRACT_DB) $(call stamp,top_abstract)
	rm -f $(TOP_ABSTRACT_VIEWS)
	$(TOP_ABSTRACT_RUN) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow
	$(TOP_ABSTRACT_RUN) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast
	$(TOP_ABSTRACT_RUN) CORNERS=typical RUN_LOG_NAME_STEM=abstract_typical
	for view in $(TOP_ABSTRACT_VIEWS); do test -s $$view || exit 1; done

# ====================================================================
# Views that the top reads
# ====================================================================

# The top is built on the routed partition's views. TOP_VIEWS=placed
# takes the snapshot views above instead, so that the top can be
# synthesized and its constraints judged before the partition is routed.
TOP_VIEWS ?= routed
ifeq ($(TOP_VIEWS),placed)
TOP_VIEW_DIR   := $(TOP_ABSTRACT_WORK)
TOP_VIEW_FILES := $(TOP_ABSTRACT_VIEWS)
else
TOP_VIEW_DIR   := $(BANK_ABSTRACT)
TOP_VIEW_FILES := $(BANK_VIEWS)
endif

# ====================================================================
# pbuf_top
# ====================================================================

TOP_RUN     ?= pbuf_top
# A run of other sources gives its own TOP_RUN, TOP_STAMP and TOP_RTL.
TOP_STAMP   ?= top
TOP_RTL     ?= $(wildcard $(PBUF_ROOT)/rtl/*.sv)
TOP_WORK    := $(PBUF_ROOT)/build/flow/$(TOP_RUN)
TOP_CONFIG  := $(PBUF_FLOW)/pbuf_top/config.mk
TOP_RESULTS := $(TOP_WORK)/results/asap7/pbuf_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/pbuf_top/base
TOP_ORFS     = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
               WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
               PBUF_ABSTRACT_DIR=$(TOP_VIEW_DIR) \
               DONT_USE_CELLS='$(FLOW_DONT_USE)' $(TOP_ARGS)

TOP_SYNTH     := $(TOP_RESULTS)/1_synth.odb
TOP_FLOORPLAN := $(TOP_RESULTS)/2_floorplan.odb
TOP_GP        := $(TOP_RESULTS)/3_3_place_gp.odb
TOP_PLACED    := $(TOP_RESULTS)/3_place.odb
TOP_CTS       := $(TOP_RESULTS)/4_cts.odb
TOP_ROUTED    := $(TOP_RESULTS)/5_route.odb
TOP_GDS       := $(TOP_RESULTS)/6_final.gds

top-sdc:       $(TOP_WORK)/pbuf_top_flow.sdc
top-synth:     $(TOP_SYNTH)
top-floorplan: $(TOP_FLOORPLAN)
top-gp:        $(TOP_GP)
top-place:     $(TOP_PLACED)
top-cts:       $(TOP_CTS)
top-route:     $(TOP_ROUTED)
top-final:     $(TOP_GDS)

# The settings from the clock tree on are an input of the tree only.
STAMP_top_sdc       = $(PBUF_FLOW)/sdc/pbuf_top_flow.sdc $(PBUF_FLOW)/sdc/pbuf_top_interfaces.sdc
STAMP_top_synth     = $(TOP_RTL) $(TOP_CONFIG) $(PBUF_FLOW)/scripts/post_synth.tcl \
                      $(FLOW_CHECKS)
STAMP_top_outline   = $(PBUF_FLOW)/scripts/top_outline.py $(PBUF_FLOW)/scripts/outline.py
STAMP_top_floorplan = $(wildcard $(PBUF_FLOW)/pbuf_top/*.tcl) $(PBUF_FLOW)/scripts/scan_swap.tcl
STAMP_top_gp        = $(PBUF_FLOW)/scripts/top_post_global_place.tcl $(PBUF_FLOW)/scripts/top_scan_stitch.tcl
STAMP_top_cts       = $(PBUF_FLOW)/pbuf_top/finish.mk $(PBUF_FLOW)/scripts/top_pre_cts.tcl \
                      $(PBUF_FLOW)/scripts/top_post_cts.tcl $(PBUF_FLOW)/scripts/top_margins.tcl

$(TOP_WORK)/pbuf_top_flow.sdc: $(call stamp,$(TOP_STAMP)_sdc)
	mkdir -p $(TOP_WORK)
	cat $(STAMP_top_sdc) > $@

$(TOP_SYNTH): $(TOP_WORK)/pbuf_top_flow.sdc $(TOP_VIEW_FILES) $(call stamp,$(TOP_STAMP)_synth)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# The die follows from the partition outline that the views were
# written from.
$(TOP_WORK)/outline.mk: $(TOP_VIEW_FILES) $(call stamp,$(TOP_STAMP)_outline)
	$(PYTHON_EXE) $(PBUF_FLOW)/scripts/top_outline.py --bank $(BANK_WORK)/outline.json \
	  --lef $(TOP_VIEW_DIR)/pbuf_bank.lef --out $(TOP_WORK)

$(TOP_FLOORPLAN): $(TOP_SYNTH) $(TOP_WORK)/outline.mk $(call stamp,$(TOP_STAMP)_floorplan)
	$(TOP_ORFS) do-floorplan

# Ports are fixed in the floorplan, so the two steps that would place
# them are copies.
$(TOP_GP): $(TOP_FLOORPLAN) $(call stamp,$(TOP_STAMP)_gp)
	cp $(TOP_FLOORPLAN) $(TOP_RESULTS)/3_1_place_gp_skip_io.odb
	cp $(TOP_FLOORPLAN) $(TOP_RESULTS)/3_2_place_iop.odb
	$(TOP_ORFS) do-3_3_place_gp

$(TOP_PLACED): $(TOP_GP)
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_CTS): $(TOP_PLACED) $(BANK_CLOCK_FINAL) $(call stamp,$(TOP_STAMP)_cts)
	$(TOP_ORFS) do-cts

$(TOP_ROUTED): $(TOP_CTS)
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-route

# The GDS takes in the partition's own GDS.
STAMP_top_final = $(PBUF_FLOW)/pbuf_top/final.mk
$(TOP_GDS): $(TOP_ROUTED) $(BANK_MERGE_GDS) $(call stamp,$(TOP_STAMP)_final)
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-finish
	$(TOP_ORFS) do-gds

# The last hold and slew misses are mended on the routed database, timed
# with its extracted parasitics, in a flow variant of its own. The final
# report and GDS of that variant are the hand-off.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/pbuf_top/eco
TOP_ECO_GDS     := $(TOP_ECO_RESULTS)/6_final.gds
STAMP_top_eco    = $(PBUF_FLOW)/scripts/eco.tcl $(PBUF_FLOW)/scripts/eco_route.py \
                   $(PBUF_FLOW)/scripts/eco_route_attempts.sh $(PBUF_FLOW)/pbuf_top/eco.mk \
                   $(PBUF_FLOW)/pbuf_top/eco_stop_pins.txt
# Route attempts at most: an attempt that stops with DRT-1231 names a pin
# whose net the next attempt routes afresh. Release 1.3's round routed in
# its fourth attempt.
TOP_ECO_ATTEMPTS ?= 6

# One ECO round: $(1) the flow variant, $(2) the results folder of the
# routed database that it mends, $(3) further settings of eco.tcl.
define top_eco_round
	rm -rf $(TOP_WORK)/results/asap7/pbuf_top/$(1) $(TOP_WORK)/logs/asap7/pbuf_top/$(1)
	$(TOP_ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(TOP_ROUTE_CORES) run \
	  RUN_SCRIPT=$(PBUF_FLOW)/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco PBUF_ECO_SOURCE=$(2) $(3)
	bash $(PBUF_FLOW)/scripts/eco_route_attempts.sh $(TOP_WORK)/results/asap7/pbuf_top/$(1) \
	  $(TOP_WORK)/logs/asap7/pbuf_top/$(1) $(TOP_ECO_ATTEMPTS) \
	  $(TOP_ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(PBUF_FLOW)/scripts/eco_route.py
	$(TOP_ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(TOP_ROUTE_CORES) do-6_final.sdc do-6_report
	$(TOP_ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(TOP_ROUTE_CORES) do-gds
endef

top-eco: $(TOP_ECO_GDS)

$(TOP_ECO_GDS): $(TOP_GDS) $(call stamp,$(TOP_STAMP)_eco)
	$(call top_eco_round,eco,$(TOP_RESULTS))

# A run may add a second round on the first round's routed database, with
# an edit of its own that eco.tcl sources ahead of its repairs
# (TOP_ECO2_EDIT, a Tcl file).
TOP_ECO2_EDIT   ?=
TOP_ECO2_RESULTS := $(TOP_WORK)/results/asap7/pbuf_top/eco2
TOP_ECO2_GDS     := $(TOP_ECO2_RESULTS)/6_final.gds
STAMP_top_eco2   = $(STAMP_top_eco) $(TOP_ECO2_EDIT)

top-eco2: $(TOP_ECO2_GDS)

$(TOP_ECO2_GDS): $(TOP_ECO_GDS) $(call stamp,$(TOP_STAMP)_eco2)
	test -n "$(TOP_ECO2_EDIT)" || { echo "top-eco2: TOP_ECO2_EDIT names no edit"; exit 1; }
	$(call top_eco_round,eco2,$(TOP_ECO_RESULTS),PBUF_ECO_EDIT_TCL=$(TOP_ECO2_EDIT))

# A run may end with a Vt swap of the slew misses that its round left,
# on the round's routed database: each driver over its limit takes the
# same cell at the next faster Vt, whose footprint is the same, so no
# wire is routed again (flow/scripts/eco_vt.tcl). The flow's final
# report and GDS of the variant follow.
TOP_ECO_VT_RESULTS := $(TOP_WORK)/results/asap7/pbuf_top/eco_vt
TOP_ECO_VT_GDS     := $(TOP_ECO_VT_RESULTS)/6_final.gds
STAMP_top_eco_vt    = $(STAMP_top_eco) $(PBUF_FLOW)/scripts/eco_vt.tcl

top-eco-vt: $(TOP_ECO_VT_GDS)

$(TOP_ECO_VT_GDS): $(TOP_ECO_GDS) $(call stamp,$(TOP_STAMP)_eco_vt)
	rm -rf $(TOP_ECO_VT_RESULTS) $(TOP_WORK)/logs/asap7/pbuf_top/eco_vt
	$(TOP_ORFS) FLOW_VARIANT=eco_vt NUM_CORES=$(TOP_ROUTE_CORES) run \
	  RUN_SCRIPT=$(PBUF_FLOW)/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=6_1_vt PBUF_ECO_SOURCE=$(TOP_ECO_RESULTS)
	$(TOP_ORFS) FLOW_VARIANT=eco_vt NUM_CORES=$(TOP_ROUTE_CORES) do-6_final.sdc do-6_report
	$(TOP_ORFS) FLOW_VARIANT=eco_vt NUM_CORES=$(TOP_ROUTE_CORES) do-gds

# A run may then edit the netlist on the Vt stage's database, with no
# repair: TOP_ECO_EDIT names the edit's script, which writes the
# variant's 6_0_eco.odb, guides and changed cells as eco.tcl does, and
# eco_route.py routes it, taking its stop pins from TOP_ECO_EDIT_STOP_PINS
# when that is set. The flow's final report and GDS follow.
TOP_ECO_EDIT           ?=
TOP_ECO_EDIT_VARIANT   ?= eco_edit
TOP_ECO_EDIT_STOP_PINS ?=
TOP_ECO_EDIT_RESULTS   := $(TOP_WORK)/results/asap7/pbuf_top/$(TOP_ECO_EDIT_VARIANT)
TOP_ECO_EDIT_GDS       := $(TOP_ECO_EDIT_RESULTS)/6_final.gds
STAMP_top_eco_edit      = $(STAMP_top_eco_vt) $(TOP_ECO_EDIT) $(TOP_ECO_EDIT_STOP_PINS)
TOP_ECO_EDIT_ORFS       = $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_EDIT_VARIANT) NUM_CORES=$(TOP_ROUTE_CORES)

top-eco-edit: $(TOP_ECO_EDIT_GDS)

$(TOP_ECO_EDIT_GDS): $(TOP_ECO_VT_GDS) $(call stamp,$(TOP_STAMP)_eco_edit)
	test -n "$(TOP_ECO_EDIT)" || { echo "top-eco-edit: TOP_ECO_EDIT names no edit"; exit 1; }
	rm -rf $(TOP_ECO_EDIT_RESULTS) $(TOP_WORK)/logs/asap7/pbuf_top/$(TOP_ECO_EDIT_VARIANT)
	$(TOP_ECO_EDIT_ORFS) run RUN_SCRIPT=$(TOP_ECO_EDIT) RUN_LOG_NAME_STEM=6_0_eco PBUF_ECO_SOURCE=$(TOP_ECO_VT_RESULTS)
	bash $(PBUF_FLOW)/scripts/eco_route_attempts.sh $(TOP_ECO_EDIT_RESULTS) \
	  $(TOP_WORK)/logs/asap7/pbuf_top/$(TOP_ECO_EDIT_VARIANT) $(TOP_ECO_ATTEMPTS) \
	  $(TOP_ECO_EDIT_ORFS) run RUN_SCRIPT=$(PBUF_FLOW)/scripts/eco_route.py \
	  $(if $(TOP_ECO_EDIT_STOP_PINS),PBUF_ECO_STOP_PINS=$(TOP_ECO_EDIT_STOP_PINS))
	$(TOP_ECO_EDIT_ORFS) do-6_final.sdc do-6_report
	$(TOP_ECO_EDIT_ORFS) do-gds

# The Vt stage and the edit, each seen to stop on a bad input in a
# scratch variant: the Vt stage with every pin held to a slew limit of
# 60 ps, so that pins driven by a port or by an SLVT cell, which no swap
# mends, are over it, and the edit on its own result, where the cell that
# it replaces is gone.
# Each must fail, name the cause in its log and write no database.
TOP_ECO_TESTS := $(TOP_WORK)/eco_stage_tests

top-eco-stage-tests:
	test -s $(TOP_ECO_RESULTS)/6_final.odb
	test -s $(TOP_ECO_EDIT_RESULTS)/6_final.odb
	test -n "$(TOP_ECO_EDIT)" || { echo "top-eco-stage-tests: TOP_ECO_EDIT names no edit"; exit 1; }
	rm -rf $(TOP_ECO_TESTS) $(TOP_WORK)/results/asap7/pbuf_top/eco_vt_test $(TOP_WORK)/logs/asap7/pbuf_top/eco_vt_test \
	  $(TOP_WORK)/results/asap7/pbuf_top/eco_edit_test $(TOP_WORK)/logs/asap7/pbuf_top/eco_edit_test
	mkdir -p $(TOP_ECO_TESTS)
	{ cat $(TOP_WORK)/pbuf_top_flow.sdc; echo 'set_max_transition 60 [current_design]'; } > $(TOP_ECO_TESTS)/tight_slew.sdc
	! $(TOP_ORFS) FLOW_VARIANT=eco_vt_test NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(PBUF_FLOW)/scripts/eco_vt.tcl \
	  RUN_LOG_NAME_STEM=6_1_vt PBUF_ECO_SOURCE=$(TOP_ECO_RESULTS) PBUF_FLOW_SDC=$(TOP_ECO_TESTS)/tight_slew.sdc \
	  > $(TOP_ECO_TESTS)/eco_vt_test.log 2>&1
	grep -q "has no faster twin of its size\|no cell drives it" $(TOP_ECO_TESTS)/eco_vt_test.log
	test ! -e $(TOP_WORK)/results/asap7/pbuf_top/eco_vt_test/6_1_fill.odb
	@echo "ok   eco_vt on a 60 ps slew limit: $$(grep -o 'eco_vt: .* is over its slew limit and .*' $(TOP_ECO_TESTS)/eco_vt_test.log | head -1)"
	! $(TOP_ORFS) FLOW_VARIANT=eco_edit_test NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TOP_ECO_EDIT) \
	  RUN_LOG_NAME_STEM=6_0_eco PBUF_ECO_SOURCE=$(TOP_ECO_EDIT_RESULTS) > $(TOP_ECO_TESTS)/eco_edit_test.log 2>&1
	grep -q "is not a\|no instance\|is not connected\|does not" $(TOP_ECO_TESTS)/eco_edit_test.log
	test ! -e $(TOP_WORK)/results/asap7/pbuf_top/eco_edit_test/6_0_eco.odb
	@echo "ok   edit on its own result: $$(grep -o 'eco_collar: .*' $(TOP_ECO_TESTS)/eco_edit_test.log | grep -v 'before$$' | head -1)"
	@echo "PASS top-eco-stage-tests: the Vt stage and the edit stopped on their bad inputs"

ifneq ($(TOP_STAMP),top)
$(foreach stage,sdc synth outline floorplan gp cts final eco eco2 eco_vt eco_edit, \
  $(eval STAMP_$(TOP_STAMP)_$(stage) = $$(STAMP_top_$(stage))))
endif

# Clock insertion and skew by branch, the partitions' registers counted
# from the partition's own report on its final database.
TOP_CLOCK_STAGE ?= 4_cts
top-clock-report:
	test -s $(TOP_RESULTS)/$(TOP_CLOCK_STAGE).odb
	test -s $(BANK_REPORTS)/clock_6_final.rpt
	rm -f $(TOP_REPORTS)/clock_$(TOP_CLOCK_STAGE).rpt
	$(TOP_ORFS) run RUN_SCRIPT=$(PBUF_FLOW)/scripts/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_$(TOP_CLOCK_STAGE) PBUF_CLOCK_STAGE=$(TOP_CLOCK_STAGE) \
	  PBUF_PARTITION_CLOCK_REPORT=$(BANK_REPORTS)/clock_6_final.rpt
	test -s $(TOP_REPORTS)/clock_$(TOP_CLOCK_STAGE).rpt

# The placed top held to its floorplan and scan targets, and the same
# check seen to fail on damaged copies of that database.
top-check: $(TOP_PLACED)
	openroad -python -exit $(PBUF_FLOW)/check_floorplan.py top $(TOP_PLACED) $(TOP_WORK)

top-check-tests: $(TOP_PLACED)
	$(PYTHON_EXE) $(PBUF_FLOW)/scripts/check_tests.py $(TOP_RESULTS) $(TOP_WORK) top

top-report: $(TOP_PLACED)
	rm -f $(TOP_REPORTS)/placed_timing.rpt
	$(TOP_ORFS) run RUN_SCRIPT=$(PBUF_FLOW)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_report
	test -s $(TOP_REPORTS)/placed_timing.rpt

top-paths: $(TOP_PLACED)
	rm -f $(TOP_REPORTS)/placed_unit_paths.rpt
	$(TOP_ORFS) run RUN_SCRIPT=$(PBUF_FLOW)/scripts/top_report_paths.tcl RUN_LOG_NAME_STEM=3_report_paths
	test -s $(TOP_REPORTS)/placed_unit_paths.rpt

top-clean:
	rm -rf $(TOP_WORK) $(TOP_ABSTRACT_WORK)

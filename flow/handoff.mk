# ----------------------------------------------------------------------
# handoff.mk
# Views and reports that chip integration receives
# ----------------------------------------------------------------------

# Included after flow/flow.mk and flow/top.mk, whose result folders it
# reads. Nothing here starts the layout flow: inputs are checked in the
# recipes, never made prerequisites, because a prerequisite on a database
# would rebuild it.

.PHONY: handoff handoff-views handoff-gds handoff-ports

# ====================================================================
# Settings
# ====================================================================

# A release other than 1.0 names its own top database and the folders of
# its sign-off run and own checks (handoff-refused in flow/refused.mk).
HANDOFF_RELEASE     ?= 1.0
HANDOFF_DIR         ?= $(PBUF_ROOT)/build/handoff
HANDOFF_TOP_RESULTS ?= $(TOP_ECO_RESULTS)
HANDOFF_SIGNOFF     ?= $(PBUF_ROOT)/build/signoff
HANDOFF_FLAT        ?= $(PBUF_ROOT)/build/flat
HANDOFF_SCAN        ?= $(PBUF_ROOT)/build/scan
HANDOFF_MBIST_LOG   ?= $(PBUF_ROOT)/build/mbist/mbist.log
HANDOFF_WORK  := $(HANDOFF_DIR)/work
HANDOFF_CORES := 4

HANDOFF_COLLECT = $(PYTHON_EXE) $(PBUF_FLOW)/scripts/handoff_collect.py \
                  --root $(PBUF_ROOT) --out $(HANDOFF_DIR) \
                  --bank-results $(BANK_RESULTS) --bank-views $(BANK_ABSTRACT) \
                  --top-results $(HANDOFF_TOP_RESULTS) --top-views $(HANDOFF_SLICE_VIEWS) \
                  --signoff $(HANDOFF_SIGNOFF) --flat $(HANDOFF_FLAT) \
                  --scan $(HANDOFF_SCAN) --mbist-log $(HANDOFF_MBIST_LOG) --release $(HANDOFF_RELEASE)

# ====================================================================
# Hand-off
# ====================================================================

# Every input but the slice views is checked first, so that a missing
# report stops the target before the views are written.
handoff:
	$(HANDOFF_COLLECT) --check
	$(MAKE) handoff-views
	$(MAKE) handoff-gds
	$(HANDOFF_COLLECT)

# ====================================================================
# Slice views
# ====================================================================

# The slice's Liberty and LEF are written as the partition's are, by
# bank_abstract.tcl, one corner per openroad run. The run gets a results
# folder of links to the top's final database and its own copy of the top
# flow SDC. The script names its files after the partition, so they are
# renamed afterwards.
HANDOFF_SLICE_RUN   := $(HANDOFF_WORK)/pbuf_top
HANDOFF_SLICE_FINAL := $(HANDOFF_SLICE_RUN)/results/asap7/pbuf_top/base
HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE_RUN)/views
HANDOFF_SLICE_SDC   := $(PBUF_FLOW)/sdc/pbuf_top_flow.sdc $(PBUF_FLOW)/sdc/pbuf_top_interfaces.sdc
HANDOFF_SLICE_FILES := $(addprefix $(HANDOFF_SLICE_VIEWS)/,pbuf_top.lef pbuf_top_slow.lib pbuf_top_fast.lib pbuf_top_typical.lib)
HANDOFF_VIEW_INPUTS := $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.spef \
                       $(BANK_ABSTRACT)/pbuf_bank_slow.lib $(BANK_ABSTRACT)/pbuf_bank_fast.lib \
                       $(BANK_ABSTRACT)/pbuf_bank_typical.lib $(HANDOFF_SLICE_SDC) \
                       $(PBUF_FLOW)/scripts/bank_abstract.tcl
HANDOFF_VIEW_SUMS   := $(HANDOFF_WORK)/slice_views.sha

# The partition's views stand in for its instances at each corner.
HANDOFF_SLICE_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
                     WORK_HOME=$(HANDOFF_SLICE_RUN) NUM_CORES=$(HANDOFF_CORES) \
                     PBUF_ABSTRACT_DIR=$(HANDOFF_SLICE_VIEWS) \
                     SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(TOP_MACRO_LIBS) $(BANK_ABSTRACT)/pbuf_bank_slow.lib' \
                     FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(TOP_MACRO_LIBS) $(BANK_ABSTRACT)/pbuf_bank_fast.lib' \
                     TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(TOP_MACRO_LIBS) $(BANK_ABSTRACT)/pbuf_bank_typical.lib' \
                     run RUN_SCRIPT=$(PBUF_FLOW)/scripts/bank_abstract.tcl

# The views are written again only when the checksum of an input changes.
$(HANDOFF_VIEW_SUMS): FORCE
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_VIEW_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

handoff-views: $(HANDOFF_SLICE_FILES)

$(HANDOFF_SLICE_FILES) &: $(HANDOFF_VIEW_SUMS)
	rm -rf $(HANDOFF_SLICE_RUN)
	mkdir -p $(HANDOFF_SLICE_FINAL) $(HANDOFF_SLICE_VIEWS)
	ln -s $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_SLICE_FINAL)/
	cat $(HANDOFF_SLICE_SDC) > $(HANDOFF_SLICE_RUN)/pbuf_top_flow.sdc
	$(HANDOFF_SLICE_ORFS) CORNERS=slow RUN_LOG_NAME_STEM=slice_slow
	$(HANDOFF_SLICE_ORFS) CORNERS=fast RUN_LOG_NAME_STEM=slice_fast
	$(HANDOFF_SLICE_ORFS) CORNERS=typical RUN_LOG_NAME_STEM=slice_typical
	grep -q '^MACRO pbuf_top$$' $(HANDOFF_SLICE_VIEWS)/pbuf_bank.lef || { echo "handoff: the LEF holds no macro pbuf_top"; exit 1; }
	for corner in slow fast typical; do \
	  grep -q '^  cell ("pbuf_top")' $(HANDOFF_SLICE_VIEWS)/pbuf_bank_$$corner.lib || \
	    { echo "handoff: the $$corner Liberty holds no cell pbuf_top"; exit 1; }; \
	done
	mv $(HANDOFF_SLICE_VIEWS)/pbuf_bank.lef $(HANDOFF_SLICE_VIEWS)/pbuf_top.lef
	for corner in slow fast typical; do \
	  mv $(HANDOFF_SLICE_VIEWS)/pbuf_bank_$$corner.lib $(HANDOFF_SLICE_VIEWS)/pbuf_top_$$corner.lib; \
	done

# ====================================================================
# Top GDS
# ====================================================================

# The top's stream-out merges the partition in. The check holds each
# layer of the merged partition to the partition's own GDS.
handoff-gds:
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON_EXE) $(PBUF_FLOW)/scripts/handoff_gds.py --top-gds $(HANDOFF_TOP_RESULTS)/6_final.gds \
	  --bank-gds $(BANK_RESULTS)/6_final.gds --report $(HANDOFF_WORK)/gds_check.txt

# ====================================================================
# Slice Liberty against flat timing
# ====================================================================

# Reads the slice views that handoff-views writes and the sign-off
# folders that flat timing reads. Each mode and corner is one sta run.
handoff-ports:
	$(PYTHON_EXE) $(PBUF_FLOW)/scripts/handoff_ports.py --views $(HANDOFF_SLICE_VIEWS) \
	  --signoff $(HANDOFF_SIGNOFF) --def $(HANDOFF_TOP_RESULTS)/6_final.def \
	  --work $(HANDOFF_WORK)/ports

# ----------------------------------------------------------------------
# refused.mk
# Release 1.1 REFUSED counter, a functional ECO on the released top
# ----------------------------------------------------------------------

# Included after flow/flow.mk and flow/top.mk. The released rtl/ and tb/
# stay as they are; the patches in eco/refused/ are applied to a copy.

.PHONY: refused-src

# ====================================================================
# Patched sources
# ====================================================================

REFUSED_SRC := $(PBUF_ROOT)/build/eco/refused/src
REFUSED_RTL := $(REFUSED_SRC)/rtl/files.txt
REFUSED_TB  := $(REFUSED_SRC)/tb/files.txt

STAMP_refused_rtl = $(wildcard $(PBUF_ROOT)/rtl/*.sv) $(PBUF_ROOT)/eco/refused/rtl.patch
STAMP_refused_tb  = $(shell find $(PBUF_ROOT)/tb -type f -name '*.sv' -o -type f -name '*.v') \
                    $(PBUF_ROOT)/eco/refused/tb.patch

refused-src: $(REFUSED_RTL) $(REFUSED_TB)

# Made through the pattern below, so kept from make's removal.
.SECONDARY: $(call stamp,refused_rtl) $(call stamp,refused_tb)

# Each folder is copied and patched on its own, so that a change of the
# testbench does not synthesize the top again. A patch that does not
# apply exactly fails the target.
$(REFUSED_SRC)/%/files.txt: $(call stamp,refused_%)
	rm -rf $(REFUSED_SRC)/$*
	mkdir -p $(REFUSED_SRC)
	cp -r $(PBUF_ROOT)/$* $(REFUSED_SRC)/$*
	patch -d $(REFUSED_SRC) -p1 -F0 -N -s --no-backup-if-mismatch < $(PBUF_ROOT)/eco/refused/$*.patch
	cd $(REFUSED_SRC)/$* && find . -type f | sort > files.txt

# ====================================================================
# Synthesis of the patched top
# ====================================================================

# The release's top settings and the routed partition's views, with the
# patched sources in place of rtl/.
REFUSED_SYNTH_WORK    := $(PBUF_ROOT)/build/flow/pbuf_top_refused
REFUSED_SYNTH_RESULTS := $(REFUSED_SYNTH_WORK)/results/asap7/pbuf_top/base
REFUSED_SYNTH         := $(REFUSED_SYNTH_RESULTS)/1_2_yosys.v
# The patch changes files of rtl/ and adds none, so the list is rtl/'s.
REFUSED_RTL_FILES      = $(REFUSED_SRC)/rtl/pbuf_pkg.sv \
                         $(patsubst $(PBUF_ROOT)/rtl/%,$(REFUSED_SRC)/rtl/%, \
                           $(filter-out %/pbuf_pkg.sv,$(sort $(wildcard $(PBUF_ROOT)/rtl/*.sv))))

STAMP_refused_synth = $(wildcard $(PBUF_ROOT)/rtl/*.sv) $(PBUF_ROOT)/eco/refused/rtl.patch $(TOP_CONFIG) \
                      $(PBUF_FLOW)/scripts/post_synth.tcl $(FLOW_CHECKS) $(STAMP_top_sdc)

.PHONY: refused-synth
refused-synth: $(REFUSED_SYNTH)

$(REFUSED_SYNTH): $(REFUSED_RTL) $(TOP_VIEW_FILES) $(call stamp,refused_synth)
	rm -rf $(REFUSED_SYNTH_WORK)
	mkdir -p $(REFUSED_SYNTH_WORK)
	cat $(STAMP_top_sdc) > $(REFUSED_SYNTH_WORK)/pbuf_top_flow.sdc
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(REFUSED_SYNTH_WORK) NUM_CORES=$(TOP_CORES) \
	  PBUF_ABSTRACT_DIR=$(TOP_VIEW_DIR) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  VERILOG_FILES='$(REFUSED_RTL_FILES)' do-yosys-canonicalize do-yosys do-1_synth
	test -s $@

# ====================================================================
# Own checks on the ECO's top
# ====================================================================

# The checks of release 1.0, run on the ECO's database and sign-off run
# with work folders of their own. The flat timing reads a sign-off folder
# whose top is the ECO's.
REFUSED_RESULTS := $(TOP_WORK)/results/asap7/pbuf_top/refused
REFUSED_REPORTS := $(TOP_WORK)/reports/asap7/pbuf_top/refused
REFUSED_SIGNOFF := $(PBUF_ROOT)/build/signoff/pbuf_top_refused
REFUSED_CHECKS  := $(PBUF_ROOT)/build/refused_checks

.PHONY: refused-checks

refused-checks:
	test -s $(REFUSED_SIGNOFF)/report.json
	rm -rf $(REFUSED_CHECKS)/flat_signoff && mkdir -p $(REFUSED_CHECKS)/flat_signoff
	ln -s $(PBUF_ROOT)/build/signoff/pbuf_bank $(REFUSED_CHECKS)/flat_signoff/pbuf_bank
	ln -s $(REFUSED_SIGNOFF) $(REFUSED_CHECKS)/flat_signoff/pbuf_top
	$(MAKE) -j1 SCAN_STAGE=6_final SCAN_TOP_RESULTS=$(REFUSED_RESULTS) TOP_REPORTS=$(REFUSED_REPORTS) \
	  SCAN_WORK=$(REFUSED_CHECKS)/scan chain-report-top scan-sim-slice
	$(MAKE) -j1 FLAT_SIGNOFF=$(REFUSED_CHECKS)/flat_signoff FLAT_WORK=$(REFUSED_CHECKS)/flat flat-timing
	$(MAKE) -j1 SLICE_TOP=$(REFUSED_SIGNOFF) SLICE_WORK=$(REFUSED_CHECKS)/slice slice-check
	$(MAKE) -j1 COLLAR_TOP=$(REFUSED_RESULTS)/6_final.v COLLAR_WORK=$(REFUSED_CHECKS)/collar collar-check
	$(MAKE) -j1 MBIST_TOP_NETLIST=$(REFUSED_RESULTS)/6_final.v MBIST_WORK=$(REFUSED_CHECKS)/mbist \
	  MBIST_TOP_DESIGN=$(PBUF_ROOT)/signoff/designs/pbuf_top_refused.json mbist-faults

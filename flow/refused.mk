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

# Checks on top results $(1), with scan chains in $(2), sign-off folder $(3),
# work folder $(4) and design file $(5).
define release_checks
	test -s $(3)/report.json
	rm -rf $(4)/flat_signoff && mkdir -p $(4)/flat_signoff
	ln -s $(PBUF_ROOT)/build/signoff/pbuf_bank $(4)/flat_signoff/pbuf_bank
	ln -s $(3) $(4)/flat_signoff/pbuf_top
	$(MAKE) -j1 SCAN_STAGE=6_final SCAN_TOP_RESULTS=$(1) TOP_REPORTS=$(2) \
	  SCAN_WORK=$(4)/scan chain-report chain-report-top scan-sim-slice
	$(MAKE) -j1 FLAT_SIGNOFF=$(4)/flat_signoff FLAT_WORK=$(4)/flat flat-timing
	$(MAKE) -j1 SLICE_TOP=$(3) SLICE_WORK=$(4)/slice slice-check
	$(MAKE) -j1 COLLAR_TOP=$(1)/6_final.v COLLAR_WORK=$(4)/collar collar-check
	$(MAKE) -j1 MBIST_TOP_NETLIST=$(1)/6_final.v MBIST_WORK=$(4)/mbist MBIST_TOP_DESIGN=$(5) mbist-faults
endef

refused-checks:
	$(call release_checks,$(REFUSED_RESULTS),$(REFUSED_REPORTS),$(REFUSED_SIGNOFF),$(REFUSED_CHECKS),$(PBUF_ROOT)/signoff/designs/pbuf_top_refused.json)

# ---- Hand-off of release 1.1 ----------------------------------------
# The partition's files are release 1.0's. The top's are the ECO's, with
# its sign-off run and own checks. The sign-off and scan folders are made
# of links, so that each level's files sit where the collector reads them.
REFUSED_HANDOFF := $(PBUF_ROOT)/build/handoff_1_1

.PHONY: handoff-refused

handoff-refused:
	test -s $(REFUSED_CHECKS)/scan/pbuf_top_chains.rpt
	test -s $(PBUF_ROOT)/build/scan/pbuf_bank_chains.rpt
	rm -rf $(REFUSED_CHECKS)/handoff_scan && mkdir -p $(REFUSED_CHECKS)/handoff_scan
	ln -s $(PBUF_ROOT)/build/scan/pbuf_bank_chains.rpt $(REFUSED_CHECKS)/scan/pbuf_top_chains.rpt \
	  $(REFUSED_CHECKS)/handoff_scan/
	$(MAKE) -j1 HANDOFF_RELEASE=1.1 HANDOFF_DIR=$(REFUSED_HANDOFF) HANDOFF_TOP_RESULTS=$(REFUSED_RESULTS) \
	  HANDOFF_SIGNOFF=$(REFUSED_CHECKS)/flat_signoff HANDOFF_FLAT=$(REFUSED_CHECKS)/flat \
	  HANDOFF_SCAN=$(REFUSED_CHECKS)/handoff_scan HANDOFF_MBIST_LOG=$(REFUSED_CHECKS)/mbist/mbist.log handoff

# ---- Picture of the ECO's top ----------------------------------------
# Generated by flow/scripts/layout_boxes.py and layout_picture.py, as the
# pictures of release 1.0 (make pictures).
.PHONY: pictures-refused

# Picture of database $(1) named $(2)
define top_picture
	test -s $(1)
	mkdir -p build/pictures
	openroad -python -exit flow/scripts/layout_boxes.py $(1) build/pictures/$(2).tsv
	$(PYTHON_EXE) flow/scripts/layout_picture.py --boxes build/pictures/$(2).tsv \
	  --out doc/images/$(2)_routed.png --width 300
endef

pictures-refused:
	$(call top_picture,$(REFUSED_RESULTS)/6_final.odb,pbuf_top_refused)

# ==== ECO on the released top

include $(PBUF_FLOW)/pbuf_top/refused.mk

.PHONY: refused-eco refused-eco-tests

# ====================================================================
# Settings
# ====================================================================

# The released top is the 1.0 flow folder of this build. REFUSED_RELEASE
# may name another build's top folder, which is then only read.
REFUSED_RELEASE ?= $(TOP_WORK)
REFUSED_START   := $(REFUSED_RELEASE)/results/asap7/pbuf_top/eco
REFUSED_NETLIST := $(REFUSED_RELEASE)/results/asap7/pbuf_top/base/1_2_yosys.v
REFUSED_CHAINS  := $(REFUSED_RELEASE)/reports/asap7/pbuf_top/base/scan_chains.txt
ifeq ($(REFUSED_RELEASE),$(TOP_WORK))
REFUSED_NEEDS   := $(TOP_ECO_GDS)
else
REFUSED_NEEDS   := $(REFUSED_START)/6_final.odb
endif

REFUSED_LOGS    := $(TOP_WORK)/logs/asap7/pbuf_top/refused
REFUSED_GDS     := $(REFUSED_RESULTS)/6_final.gds
REFUSED_PATCH   := $(REFUSED_RESULTS)/6_0_refused_patch.json

# Routing takes the top's route threads. A development run may set fewer.
REFUSED_ECO_CORES ?= $(TOP_ROUTE_CORES)
REFUSED_ORFS       = $(TOP_ORFS) FLOW_VARIANT=refused NUM_CORES=$(REFUSED_ECO_CORES)

# ---- Cone comparison -------------------------------------------------
REFUSED_LEF     = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                  $(foreach macro,fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64, \
                    $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
                  $(TOP_VIEW_DIR)/pbuf_bank.lef
REFUSED_LIBERTY = $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT, \
                    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_*.lib.gz)))
REFUSED_CONES   = $(PYTHON_EXE) $(PBUF_FLOW)/scripts/refused_cones.py --lef $(REFUSED_LEF) \
                  --liberty $(REFUSED_LIBERTY) \
                  --new $(foreach name,$(PBUF_REFUSED_NEW),'$(name)') \
                  --changed $(foreach name,$(PBUF_REFUSED_CHANGED),'$(name)')

# ====================================================================
# ECO
# ====================================================================

# The cones of the new and changed registers are copied from the patched
# netlist into the released top (refused_eco.py), whose changed nets the
# release's own ECO route then draws. The release's ECO script, in its
# check mode, times the extracted result.
STAMP_refused_eco = $(PBUF_FLOW)/scripts/refused_cones.py $(PBUF_FLOW)/scripts/refused_eco.py \
                    $(PBUF_FLOW)/pbuf_top/refused.mk $(PBUF_FLOW)/scripts/eco_route.py \
                    $(PBUF_FLOW)/scripts/eco_route_attempts.sh $(PBUF_FLOW)/pbuf_top/eco.mk \
                    $(PBUF_FLOW)/pbuf_top/eco_stop_pins.txt

refused-eco: $(REFUSED_GDS)

$(REFUSED_GDS): $(REFUSED_NEEDS) $(REFUSED_SYNTH) $(TOP_WORK)/pbuf_top_flow.sdc $(call stamp,refused_eco)
	rm -rf $(REFUSED_RESULTS) $(REFUSED_REPORTS) $(REFUSED_LOGS)
	mkdir -p $(REFUSED_RESULTS) $(REFUSED_REPORTS) $(REFUSED_LOGS)
	$(REFUSED_CONES) --released $(REFUSED_NETLIST) --patched $(REFUSED_SYNTH) \
	  --report $(REFUSED_REPORTS)/refused_cones.rpt --patch $(REFUSED_PATCH) --work $(REFUSED_RESULTS)
	$(REFUSED_ORFS) PBUF_REFUSED_SOURCE=$(REFUSED_START) PBUF_REFUSED_PATCH=$(REFUSED_PATCH) \
	  PBUF_REFUSED_CHAINS=$(REFUSED_CHAINS) run RUN_SCRIPT=$(PBUF_FLOW)/scripts/refused_eco.py \
	  RUN_LOG_NAME_STEM=6_0_eco
	bash $(PBUF_FLOW)/scripts/eco_route_attempts.sh $(REFUSED_RESULTS) $(REFUSED_LOGS) $(TOP_ECO_ATTEMPTS) \
	  $(REFUSED_ORFS) run RUN_SCRIPT=$(PBUF_FLOW)/scripts/eco_route.py
	$(REFUSED_ORFS) do-6_final.sdc do-6_report
	$(REFUSED_ORFS) run RUN_SCRIPT=$(PBUF_FLOW)/scripts/eco.tcl RUN_LOG_NAME_STEM=6_refused_timing PBUF_ECO_CHECK=1
	$(REFUSED_ORFS) do-gds

# ====================================================================
# Bad inputs
# ====================================================================

# Case $(1) compares the released netlist with a copy of the patched one,
# edited first by tests/cases/$(1).sh where there is one. The comparison
# must $(2) and print $(3). The unedited copy must pass, so that each
# failure comes from its edit alone.
REFUSED_CASES := $(PBUF_ROOT)/build/eco/refused/cases
define refused_case
	@rm -rf $(REFUSED_CASES)/$(1) && mkdir -p $(REFUSED_CASES)/$(1)
	@cp $(REFUSED_SYNTH) $(REFUSED_CASES)/$(1)/patched.v
	@if [ -f tests/cases/$(1).sh ]; then sh tests/cases/$(1).sh $(REFUSED_CASES)/$(1)/patched.v \
	  $(REFUSED_NETLIST) || { echo "FAIL $(1): the edit did not apply"; exit 1; }; fi
	@$(REFUSED_CONES) --released $(REFUSED_NETLIST) --patched $(REFUSED_CASES)/$(1)/patched.v \
	  --report $(REFUSED_CASES)/$(1)/cones.rpt --work $(REFUSED_CASES)/$(1) > $(REFUSED_CASES)/$(1)/cones.log 2>&1; \
	  status=$$?; \
	  if [ "$(2)" = pass ] && [ $$status -ne 0 ]; then echo "FAIL $(1): the comparison failed"; exit 1; fi; \
	  if [ "$(2)" = fail ] && [ $$status -eq 0 ]; then echo "FAIL $(1): the comparison passed"; exit 1; fi; \
	  grep -qF -- '$(3)' $(REFUSED_CASES)/$(1)/cones.log || { echo "FAIL $(1): no '$(3)'"; exit 1; }
	@echo "ok   $(1)"
endef

refused-eco-tests: $(REFUSED_SYNTH)
	$(call refused_case,refused_cones_clean,pass,PASS refused cones)
	$(call refused_case,refused_cones_extra_change,fail,unexpected change of register u_apb.u_regs.window[0])
	$(call refused_case,refused_cones_extra_register,fail,unexpected new register u_apb.u_regs.spare)
	$(call refused_case,refused_cones_patch_missing,fail,expected change of register u_apb.u_regs.pslverr not found)
	$(call refused_case,refused_cones_garbled_netlist,fail,unparsed text)
	@echo "PASS refused-eco-tests: the comparison passed on the patched netlist and failed on every bad input"

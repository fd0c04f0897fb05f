# ----------------------------------------------------------------------
# release13.mk
# Release 1.3 sources, top flow and checks
# ----------------------------------------------------------------------

# Included after flow/release12.mk. The patches in eco/release_1_3/ apply
# to release 1.2's patched copy, so rtl/ and tb/ keep release 1.0.

.PHONY: release13-src

# ====================================================================
# Patched sources
# ====================================================================

RELEASE13_SRC := $(PBUF_ROOT)/build/eco/release_1_3/src
RELEASE13_RTL := $(RELEASE13_SRC)/rtl/files.txt
RELEASE13_TB  := $(RELEASE13_SRC)/tb/files.txt

STAMP_release13_rtl = $(STAMP_release12_rtl) $(PBUF_ROOT)/eco/release_1_3/rtl.patch
STAMP_release13_tb  = $(STAMP_release12_tb) $(PBUF_ROOT)/eco/release_1_3/tb.patch

release13-src: $(RELEASE13_RTL) $(RELEASE13_TB)

.SECONDARY: $(call stamp,release13_rtl) $(call stamp,release13_tb)

$(RELEASE13_SRC)/%/files.txt: $(RELEASE12_SRC)/%/files.txt $(call stamp,release13_%)
	rm -rf $(RELEASE13_SRC)/$*
	mkdir -p $(RELEASE13_SRC)
	cp -r $(RELEASE12_SRC)/$* $(RELEASE13_SRC)/$*
	rm $(RELEASE13_SRC)/$*/files.txt
	patch -d $(RELEASE13_SRC) -p1 -F0 -N -s --no-backup-if-mismatch < $(PBUF_ROOT)/eco/release_1_3/$*.patch
	cd $(RELEASE13_SRC)/$* && find . -type f | sort > files.txt

# The patch changes files of rtl/ and adds none, so the list is rtl/'s.
RELEASE13_RTL_FILES = $(patsubst $(RELEASE12_SRC)/%,$(RELEASE13_SRC)/%,$(RELEASE12_RTL_FILES))

# ====================================================================
# Top flow of the patched sources
# ====================================================================

# The release 1.0 top flow, settings and views, run in a work folder and
# with stamps of its own on the patched RTL, to the ECO's final database.
# Release 1.2's second round is not run: its feed buffer serves two
# partition clock buffers on one row and one far net, and this tree
# hangs partition 1's buffer alone on one net and the other three on the
# root net, whose slews the first round's report finds within the limit. One write-data buffer came out of the round's route over the
# slew limit, and the Vt swap of top-eco-vt mends it. Last, an edit
# (top-eco-edit, flow/scripts/eco_collar.tcl) maps the collar select of
# the free-list register file's read address bit 6 as two NOR2 levels,
# where synthesis had mapped three levels by the collar check's count.
RELEASE13_TOP_RUN     := pbuf_top_release13
RELEASE13_TOP_WORK    := $(PBUF_ROOT)/build/flow/$(RELEASE13_TOP_RUN)
RELEASE13_TOP_RESULTS := $(RELEASE13_TOP_WORK)/results/asap7/pbuf_top
RELEASE13_TOP_MAKE     = $(MAKE) TOP_RUN=$(RELEASE13_TOP_RUN) TOP_STAMP=release13_top \
                         TOP_RTL='$(RELEASE13_RTL_FILES)' TOP_ARGS="VERILOG_FILES='$(RELEASE13_RTL_FILES)'"

.PHONY: release13-top-place release13-top-final release13-top release13-top-check

release13-top-place: $(RELEASE13_RTL)
	$(RELEASE13_TOP_MAKE) top-place

release13-top-final: $(RELEASE13_RTL)
	$(RELEASE13_TOP_MAKE) top-final

RELEASE13_TOP_EDIT = TOP_ECO_EDIT=$(PBUF_FLOW)/scripts/eco_collar.tcl TOP_ECO_EDIT_VARIANT=eco_collar \
                     TOP_ECO_EDIT_STOP_PINS=$(PBUF_FLOW)/pbuf_top/eco_stop_pins_release13.txt

release13-top: $(RELEASE13_RTL)
	$(RELEASE13_TOP_MAKE) $(RELEASE13_TOP_EDIT) top-eco-edit

# The Vt stage and the collar edit on their bad inputs, on this work
# folder's databases (about five minutes, outside CI).
.PHONY: release13-eco-stage-tests
release13-eco-stage-tests:
	$(RELEASE13_TOP_MAKE) $(RELEASE13_TOP_EDIT) top-eco-stage-tests

release13-top-check: $(RELEASE13_RTL)
	$(RELEASE13_TOP_MAKE) top-check

# ====================================================================
# Sign-off and own checks
# ====================================================================

RELEASE13_RESULTS := $(RELEASE13_TOP_RESULTS)/eco_collar
RELEASE13_REPORTS := $(RELEASE13_TOP_WORK)/reports/asap7/pbuf_top/base
RELEASE13_SIGNOFF := $(PBUF_ROOT)/build/signoff/pbuf_top_release13
RELEASE13_CHECKS  := $(PBUF_ROOT)/build/release13_checks

.PHONY: release13-bench release13-signoff release13-checks

release13-bench: $(RELEASE13_RTL) $(RELEASE13_TB)
	$(SIGNOFF) run signoff/pbuf_top_release13.toml -j $(SIGNOFF_J) --only lock,design,bench \
	  --out build/signoff/pbuf_top_release13.bench

release13-signoff: $(RELEASE13_RTL) $(RELEASE13_TB)
	$(SIGNOFF) run signoff/pbuf_top_release13.toml -j $(SIGNOFF_TOP_J) $(SIGNOFF_RUN_FLAGS) --out $(RELEASE13_SIGNOFF)

# The checks of release 1.0 on the new top's database and sign-off run,
# with work folders of their own. The flat timing reads a sign-off folder
# whose top is release 1.3's.
release13-checks:
	$(RELEASE13_TOP_MAKE) -j1 top-check top-check-tests
	$(MAKE) -j1 FLAT_WORK=$(RELEASE13_CHECKS)/flat_cases flat-check-tests
	$(call release_checks,$(RELEASE13_RESULTS),$(RELEASE13_REPORTS),$(RELEASE13_SIGNOFF),$(RELEASE13_CHECKS),$(PBUF_ROOT)/signoff/designs/pbuf_top_release13.json)

# ---- Hand-off of release 1.3 ----------------------------------------
# The partition's files are release 1.0's; the top's are those of the
# collar edit, after the ECO round and its Vt swap, with its sign-off run
# and own checks, whose scan folder holds the chain reports of both
# levels.
RELEASE13_HANDOFF := $(PBUF_ROOT)/build/handoff_1_3

.PHONY: handoff-release13

handoff-release13:
	test -s $(RELEASE13_CHECKS)/scan/pbuf_top_chains.rpt
	test -s $(RELEASE13_CHECKS)/scan/pbuf_bank_chains.rpt
	$(MAKE) -j1 HANDOFF_RELEASE=1.3 HANDOFF_DIR=$(RELEASE13_HANDOFF) HANDOFF_TOP_RESULTS=$(RELEASE13_RESULTS) \
	  HANDOFF_SIGNOFF=$(RELEASE13_CHECKS)/flat_signoff HANDOFF_FLAT=$(RELEASE13_CHECKS)/flat \
	  HANDOFF_SCAN=$(RELEASE13_CHECKS)/scan HANDOFF_MBIST_LOG=$(RELEASE13_CHECKS)/mbist/mbist.log handoff

# ---- Picture of the new top ------------------------------------------
# Generated by flow/scripts/layout_boxes.py and layout_picture.py, as the
# pictures of the earlier releases.
.PHONY: pictures-release13

pictures-release13:
	$(call top_picture,$(RELEASE13_RESULTS)/6_final.odb,pbuf_top_release13)

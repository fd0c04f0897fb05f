# ----------------------------------------------------------------------
# release12.mk
# Release 1.2 sources, top flow and checks
# ----------------------------------------------------------------------

# Included after flow/refused.mk. The patches in eco/release_1_2/ apply to
# release 1.1's patched copy, so rtl/ and tb/ keep release 1.0.

.PHONY: release12-src

# ====================================================================
# Patched sources
# ====================================================================

RELEASE12_SRC := $(PBUF_ROOT)/build/eco/release_1_2/src
RELEASE12_RTL := $(RELEASE12_SRC)/rtl/files.txt
RELEASE12_TB  := $(RELEASE12_SRC)/tb/files.txt

STAMP_release12_rtl = $(STAMP_refused_rtl) $(PBUF_ROOT)/eco/release_1_2/rtl.patch
STAMP_release12_tb  = $(STAMP_refused_tb) $(PBUF_ROOT)/eco/release_1_2/tb.patch

release12-src: $(RELEASE12_RTL) $(RELEASE12_TB)

.SECONDARY: $(call stamp,release12_rtl) $(call stamp,release12_tb)

$(RELEASE12_SRC)/%/files.txt: $(REFUSED_SRC)/%/files.txt $(call stamp,release12_%)
	rm -rf $(RELEASE12_SRC)/$*
	mkdir -p $(RELEASE12_SRC)
	cp -r $(REFUSED_SRC)/$* $(RELEASE12_SRC)/$*
	rm $(RELEASE12_SRC)/$*/files.txt
	patch -d $(RELEASE12_SRC) -p1 -F0 -N -s --no-backup-if-mismatch < $(PBUF_ROOT)/eco/release_1_2/$*.patch
	cd $(RELEASE12_SRC)/$* && find . -type f | sort > files.txt

# The patch changes files of rtl/ and adds none, so the list is rtl/'s.
RELEASE12_RTL_FILES = $(patsubst $(REFUSED_SRC)/%,$(RELEASE12_SRC)/%,$(REFUSED_RTL_FILES))

# ====================================================================
# Top flow of the patched sources
# ====================================================================

# The release 1.0 top flow, settings and views, run in a work folder and
# with stamps of its own on the patched RTL, to the ECO's final database.
# A second ECO round gives the far pair of partition clock buffers a feed
# buffer of its own (flow/scripts/eco_partition_clock.tcl).
RELEASE12_TOP_RUN     := pbuf_top_release12
RELEASE12_TOP_WORK    := $(PBUF_ROOT)/build/flow/$(RELEASE12_TOP_RUN)
RELEASE12_TOP_RESULTS := $(RELEASE12_TOP_WORK)/results/asap7/pbuf_top
RELEASE12_TOP_MAKE     = $(MAKE) TOP_RUN=$(RELEASE12_TOP_RUN) TOP_STAMP=release12_top \
                         TOP_RTL='$(RELEASE12_RTL_FILES)' TOP_ARGS="VERILOG_FILES='$(RELEASE12_RTL_FILES)'" \
                         TOP_ECO2_EDIT=$(PBUF_FLOW)/scripts/eco_partition_clock.tcl

.PHONY: release12-top-place release12-top-final release12-top-eco release12-top release12-top-check

release12-top-place: $(RELEASE12_RTL)
	$(RELEASE12_TOP_MAKE) top-place

release12-top-final: $(RELEASE12_RTL)
	$(RELEASE12_TOP_MAKE) top-final

release12-top-eco: $(RELEASE12_RTL)
	$(RELEASE12_TOP_MAKE) top-eco

release12-top: $(RELEASE12_RTL)
	$(RELEASE12_TOP_MAKE) top-eco2

release12-top-check: $(RELEASE12_RTL)
	$(RELEASE12_TOP_MAKE) top-check

# ====================================================================
# Sign-off and own checks
# ====================================================================

RELEASE12_RESULTS := $(RELEASE12_TOP_RESULTS)/eco2
RELEASE12_REPORTS := $(RELEASE12_TOP_WORK)/reports/asap7/pbuf_top/base
RELEASE12_SIGNOFF := $(PBUF_ROOT)/build/signoff/pbuf_top_release12
RELEASE12_CHECKS  := $(PBUF_ROOT)/build/release12_checks

.PHONY: release12-bench release12-signoff release12-checks

release12-bench: $(RELEASE12_RTL) $(RELEASE12_TB)
	$(SIGNOFF) run signoff/pbuf_top_release12.toml -j $(SIGNOFF_J) --only lock,design,bench \
	  --out build/signoff/pbuf_top_release12.bench

release12-signoff: $(RELEASE12_RTL) $(RELEASE12_TB)
	$(SIGNOFF) run signoff/pbuf_top_release12.toml -j $(SIGNOFF_TOP_J) $(SIGNOFF_RUN_FLAGS) --out $(RELEASE12_SIGNOFF)

# The checks of release 1.0 on the new top's database and sign-off run,
# with work folders of their own. The flat timing reads a sign-off folder
# whose top is release 1.2's.
release12-checks:
	$(RELEASE12_TOP_MAKE) -j1 top-check top-check-tests
	$(MAKE) -j1 FLAT_WORK=$(RELEASE12_CHECKS)/flat_cases flat-check-tests
	$(call release_checks,$(RELEASE12_RESULTS),$(RELEASE12_REPORTS),$(RELEASE12_SIGNOFF),$(RELEASE12_CHECKS),$(PBUF_ROOT)/signoff/designs/pbuf_top_release12.json)

# ---- Hand-off of release 1.2 ----------------------------------------
# The partition's files are release 1.0's; the top's are the second ECO
# round's, with its sign-off run and own checks, whose scan folder holds
# the chain reports of both levels.
RELEASE12_HANDOFF := $(PBUF_ROOT)/build/handoff_1_2

.PHONY: handoff-release12

handoff-release12:
	test -s $(RELEASE12_CHECKS)/scan/pbuf_top_chains.rpt
	test -s $(RELEASE12_CHECKS)/scan/pbuf_bank_chains.rpt
	$(MAKE) -j1 HANDOFF_RELEASE=1.2 HANDOFF_DIR=$(RELEASE12_HANDOFF) HANDOFF_TOP_RESULTS=$(RELEASE12_RESULTS) \
	  HANDOFF_SIGNOFF=$(RELEASE12_CHECKS)/flat_signoff HANDOFF_FLAT=$(RELEASE12_CHECKS)/flat \
	  HANDOFF_SCAN=$(RELEASE12_CHECKS)/scan HANDOFF_MBIST_LOG=$(RELEASE12_CHECKS)/mbist/mbist.log handoff

# ---- Picture of the new top ------------------------------------------
# Generated by flow/scripts/layout_boxes.py and layout_picture.py, as the
# pictures of the earlier releases.
.PHONY: pictures-release12

pictures-release12:
	$(call top_picture,$(RELEASE12_RESULTS)/6_final.odb,pbuf_top_release12)

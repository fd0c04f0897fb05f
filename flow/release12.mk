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
RELEASE12_TOP_RUN     := pbuf_top_release12
RELEASE12_TOP_WORK    := $(PBUF_ROOT)/build/flow/$(RELEASE12_TOP_RUN)
RELEASE12_TOP_RESULTS := $(RELEASE12_TOP_WORK)/results/asap7/pbuf_top
RELEASE12_TOP_MAKE     = $(MAKE) TOP_RUN=$(RELEASE12_TOP_RUN) TOP_STAMP=release12_top \
                         TOP_RTL='$(RELEASE12_RTL_FILES)' TOP_ARGS="VERILOG_FILES='$(RELEASE12_RTL_FILES)'"

.PHONY: release12-top-place release12-top release12-top-check

release12-top-place: $(RELEASE12_RTL)
	$(RELEASE12_TOP_MAKE) top-place

release12-top: $(RELEASE12_RTL)
	$(RELEASE12_TOP_MAKE) top-eco

release12-top-check: $(RELEASE12_RTL)
	$(RELEASE12_TOP_MAKE) top-check

# ====================================================================
# Sign-off and own checks
# ====================================================================

RELEASE12_RESULTS := $(RELEASE12_TOP_RESULTS)/eco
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
	$(call release_checks,$(RELEASE12_RESULTS),$(RELEASE12_REPORTS),$(RELEASE12_SIGNOFF),$(RELEASE12_CHECKS),$(PBUF_ROOT)/signoff/designs/pbuf_top_release12.json)

# ====================================================================
# Rebuild of release 1.2
# ====================================================================

# The partition flow and its sign-off (release 1.0's), the new top beside
# the partition's sign-off run, then the top's sign-off and own checks,
# with a table of each stage's wall time. SIGNOFF_RUN_FLAGS=--release
# makes both sign-off runs release runs.
RELEASE12_STAGE_LOG  = $(SIGNOFF_OUT)/stage_times_release12.tsv
RELEASE12_STAGE      = bash flow/scripts/stage_time.sh $(RELEASE12_STAGE_LOG)
RELEASE12_STAGES    := bank_flow signoff_bank top_flow signoff_top checks

.PHONY: signoff-release12 release12-beside release12-signoff-bank release12-top-stage

signoff-release12:
	mkdir -p $(SIGNOFF_OUT) && rm -f $(RELEASE12_STAGE_LOG)
	-$(RELEASE12_STAGE) bank_flow $(MAKE) -j1 bank-abstract
	-$(MAKE) -j 2 release12-beside
	-$(RELEASE12_STAGE) signoff_top $(MAKE) -j1 release12-signoff
	-$(RELEASE12_STAGE) checks $(MAKE) -j1 release12-checks
	$(PYTHON) flow/scripts/stage_times.py $(RELEASE12_STAGE_LOG) --expect $(RELEASE12_STAGES)

release12-beside: release12-signoff-bank release12-top-stage

release12-signoff-bank:
	-$(RELEASE12_STAGE) signoff_bank $(SIGNOFF) run signoff/pbuf_bank.toml -j $(SIGNOFF_BANK_J) $(SIGNOFF_RUN_FLAGS) \
	  --out $(SIGNOFF_OUT)/pbuf_bank

release12-top-stage:
	-$(RELEASE12_STAGE) top_flow $(MAKE) -j1 release12-top

# ---- Picture of the new top ------------------------------------------
# Generated by flow/scripts/layout_boxes.py and layout_picture.py, as the
# pictures of the earlier releases.
.PHONY: pictures-release12

pictures-release12:
	$(call top_picture,$(RELEASE12_RESULTS)/6_final.odb,pbuf_top_release12)

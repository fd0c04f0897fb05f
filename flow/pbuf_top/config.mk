# ----------------------------------------------------------------------
# config.mk
# ORFS settings for the pbuf_top slice
# ----------------------------------------------------------------------

export DESIGN_NAME     = pbuf_top
export DESIGN_NICKNAME = pbuf_top
export PLATFORM        = asap7

PBUF_FLOW := $(abspath $(dir $(DESIGN_CONFIG))/..)
PBUF_ROOT := $(abspath $(PBUF_FLOW)/..)

# ---- Sources ---------------------------------------------------------
# The partition's RTL stays in the list. Its Liberty view makes it a
# black box in synthesis.
export VERILOG_FILES      = $(PBUF_ROOT)/rtl/pbuf_pkg.sv \
                            $(filter-out %/pbuf_pkg.sv,$(sort $(wildcard $(PBUF_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
# Unpacked arrays stay registers with their own names. Inferred as
# memories, the crossbar's queue counts were widened into two words, and
# their flops no longer matched the RTL's in the rtl check.
export SYNTH_SLANG_ARGS   = --no-implicit-memories
export SYNTH_BLACKBOXES   = pbuf_bank
export SDC_FILE           = $(WORK_HOME)/pbuf_top_flow.sdc
export PBUF_FLOW_SDC      = $(SDC_FILE)
export PBUF_FLOW

# ---- Macros ----------------------------------------------------------
# The partition's RAM is listed too, because the front end elaborates the
# partition's RTL before it is replaced by the black box.
PBUF_ABSTRACT_DIR ?= $(PBUF_ROOT)/build/flow/pbuf_top_abstract
TOP_MACROS         = fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64

export ADDITIONAL_LEFS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
                         $(PBUF_ABSTRACT_DIR)/pbuf_bank.lef
TOP_MACRO_LIBS         = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LIBS = $(TOP_MACRO_LIBS) $(PBUF_ABSTRACT_DIR)/pbuf_bank_slow.lib

# ---- Flow checks -----------------------------------------------------
export PBUF_SDC_DIR          ?= $(PBUF_FLOW)/sdc
export PBUF_CHECK_MODES       = func shift mbist flow
export PBUF_SUPPLY_PIN_LAYER  = M9

# ---- Corners ---------------------------------------------------------
# Synthesis maps at the slow corner; the later stages repair both.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(PBUF_ABSTRACT_DIR)/pbuf_bank_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(PBUF_ABSTRACT_DIR)/pbuf_bank_fast.lib

# ---- Synthesis -------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export POST_SYNTH_TCL         = $(PBUF_FLOW)/scripts/post_synth.tcl

# ---- Floorplan -------------------------------------------------------
# DIE_AREA, CORE_AREA and every macro slot come from top_outline.py.
-include $(WORK_HOME)/outline.mk
export PBUF_OUTLINE_TCL     = $(WORK_HOME)/outline.tcl
export FOOTPRINT_TCL        = $(PBUF_FLOW)/pbuf_top/pins.tcl
export POST_FLOORPLAN_TCL   = $(PBUF_FLOW)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(PBUF_FLOW)/pbuf_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(PBUF_FLOW)/scripts/check_macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export PDN_TCL              = $(PBUF_FLOW)/pbuf_top/pdn.tcl
export POST_PDN_TCL         = $(PBUF_FLOW)/scripts/check_supply.tcl
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ---- Placement -------------------------------------------------------
# The top region is sparsely used, so the density keeps each unit close
# to the partition edges and ports that it serves.
export PLACE_DENSITY         = 0.50
export POST_GLOBAL_PLACE_TCL = $(PBUF_FLOW)/scripts/top_post_global_place.tcl
export PBUF_SCAN_CHAINS      = 8
export PBUF_SCAN_FIRST_PORT  = 32

# ---- Clock tree, routing, final report and GDS ------------------------
# Kept apart, so that a change there reruns the flow from the stage that
# reads it and not from synthesis.
include $(PBUF_FLOW)/pbuf_top/finish.mk
include $(PBUF_FLOW)/pbuf_top/final.mk

# ----------------------------------------------------------------------
# config.mk
# ORFS settings for the pbuf_bank partition
# ----------------------------------------------------------------------

export DESIGN_NAME     = pbuf_bank
export DESIGN_NICKNAME = pbuf_bank
export PLATFORM        = asap7

PBUF_FLOW := $(abspath $(dir $(DESIGN_CONFIG))/..)
PBUF_ROOT := $(abspath $(PBUF_FLOW)/..)

# ---- Sources ---------------------------------------------------------
PBUF_PKG      ?= $(PBUF_ROOT)/rtl/pbuf_pkg.sv
PBUF_BANK_RTL ?= $(sort $(wildcard $(PBUF_ROOT)/rtl/pbuf_bank*.sv)) \
                 $(PBUF_ROOT)/rtl/pbuf_hold_buffer.sv \
                 $(PBUF_ROOT)/rtl/pbuf_march.sv \
                 $(PBUF_ROOT)/rtl/pbuf_mem_256x64.sv \
                 $(PBUF_ROOT)/rtl/pbuf_collar_single_port.sv \
                 $(PBUF_ROOT)/rtl/pbuf_clock_gate.sv

export VERILOG_FILES      = $(PBUF_PKG) $(PBUF_BANK_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(WORK_HOME)/pbuf_bank_flow.sdc
export PBUF_FLOW_SDC      = $(SDC_FILE)
export PBUF_FLOW

# ---- Macros ----------------------------------------------------------
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ---- Corners ---------------------------------------------------------
# Synthesis maps at the slow corner, and the later stages repair both.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---- Flow checks -----------------------------------------------------
export PBUF_SDC_DIR          ?= $(PBUF_FLOW)/sdc
export PBUF_CHECK_MODES       = func shift mbist flow
export PBUF_SUPPLY_PIN_LAYER  = M6

# ---- Synthesis -------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export POST_SYNTH_TCL         = $(PBUF_FLOW)/scripts/post_synth.tcl

# ---- Floorplan -------------------------------------------------------
# DIE_AREA, CORE_AREA and the macro slots come from outline.py.
-include $(WORK_HOME)/outline.mk
export PBUF_OUTLINE_TCL     = $(WORK_HOME)/outline.tcl
export FOOTPRINT_TCL        = $(PBUF_FLOW)/pbuf_bank/pins.tcl
export POST_FLOORPLAN_TCL   = $(PBUF_FLOW)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(PBUF_FLOW)/pbuf_bank/macros.tcl
export POST_MACRO_PLACE_TCL = $(PBUF_FLOW)/scripts/check_macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export PDN_TCL              = $(PBUF_FLOW)/pbuf_bank/pdn.tcl
export POST_PDN_TCL         = $(PBUF_FLOW)/scripts/check_supply.tcl
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6

# ---- Placement -------------------------------------------------------
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(PBUF_FLOW)/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PBUF_FLOW)/scripts/post_detail_place.tcl
export PBUF_SCAN_CHAINS      = 8

# ---- Clock tree ------------------------------------------------------
export PRE_CTS_TCL            = $(PBUF_FLOW)/scripts/bank_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PBUF_FLOW)/scripts/post_cts.tcl

# Scan hops between neighbouring flops hold by 10 to 20 ps, so a 20 ps
# margin made about 2,100 of them repair targets. 10 ps covers the few
# picoseconds that flat timing reads worse than the partition alone.
export HOLD_SLACK_MARGIN      = 10

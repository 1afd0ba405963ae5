# ==============================================================================
# config.mk   Layout settings of bbrx for the asap7 flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and libraries
# ------------------------------------------------------------------------------

export DESIGN_NAME         = bbrx
export DESIGN_NICKNAME     = bbrx
export PLATFORM            = asap7

BBRX_ROOT                 := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR            = $(BBRX_ROOT)/flow

export SYNTH_NETLIST_FILES ?= $(BBRX_ROOT)/build/synth/bbrx.v
export SDC_FILE            ?= $(BBRX_ROOT)/constraints/bbrx_full.sdc

# Synthesis maps to all three threshold flavours; the flops, taps and clock
# cells take the first.
export ASAP7_USE_VT        ?= RVT LVT SLVT
export CORNER               = WC

BBRX_MACROS                = fakeram7_128x64 fakeram7_64x28 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS     += $(foreach macro,$(BBRX_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS     += $(foreach macro,$(BBRX_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The macros have a typical view only, so both corners read it.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core of 4,847 sites by 764 rows (261.738 x 206.280 um) inside a margin of
# 2.16 um, which is 8 rows and 45 M4 tracks. The plan derives it.
export DIE_AREA            = 0 0 266.058 210.600
export CORE_AREA           = 2.160 2.160 263.898 208.440

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY       = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

export NUM_CORES           = 8
export SKIP_REPORT_METRICS ?= 0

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

# The regfile's LEF leaves its M4 obstruction 100 nm short of the pin edge,
# and the router then ends pin stubs against it. The layout reads a copy with
# the obstruction over the whole macro, as the fakeram LEFs have it, which
# flow.mk writes into BBRX_LEF_DIR.
BBRX_MACROS                = fakeram7_128x64 fakeram7_64x28 fakeram_256x64 fakeregfile_128x64
BBRX_LEF_DIR              ?= $(BBRX_ROOT)/build/layout/lef
export ADDITIONAL_LEFS     += $(foreach macro,$(filter-out fakeregfile_128x64,$(BBRX_MACROS)),$(PLATFORM_DIR)/lef/$(macro).lef) \
                              $(BBRX_LEF_DIR)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS     += $(foreach macro,$(BBRX_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The macros have a typical view only, so both corners read it.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core of 4,873 sites by 768 rows (263.142 x 207.360 um) inside a margin of
# 2.16 um, which is 8 rows and 45 M4 tracks. The plan derives it.
export DIE_AREA            = 0 0 267.462 211.680
export CORE_AREA           = 2.160 2.160 265.302 209.520

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export BBRX_UNIT_AREAS    ?= $(BBRX_ROOT)/build/synth/units.txt
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/clock_mux.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Timing is repaired in the hook, after the SDC has been read again with the
# tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL          = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL         = $(FLOW_DIR)/cts_post.tcl
export BBRX_SDC            ?= $(SDC_FILE)

# LAYOUT_CTS_OPTIONS holds what the router's tree builder takes beyond these.
export CTS_ARGS             = -repair_clock_nets $(LAYOUT_CTS_OPTIONS) \
                              -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

export HOLD_SLACK_MARGIN    = 5
export SETUP_SLACK_MARGIN   = 0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/sdc_refresh.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The read enables keep 10 ps of setup and of hold, with setup counted 15 ps
# short: 6 ps for the extraction of the chain's new wires (run L22: 6.0 ps
# estimated, -0.1 ps extracted), and 8.8 ps by which the decoder budget
# starts later in the reduced mode, which the ECO stage does not time (run
# full8: ren_in reached at 1,109.2 ps in the full mode, 1,118.0 ps in the
# reduced mode). Once the design is routed and extracted again, the chains
# change flavours with setup counted short by the 8.8 ps alone and hold by
# the 5.2 ps that sign-off read below the flow's extraction (run full9). The other
# setup ends keep 5 ps after the extraction, and hold ends 10 ps at FF, for
# the chip's flat timing (plan section 9.7).
export ECO_READ_ENABLE_MARGIN = 10
export ECO_READ_ENABLE_SETUP_BIAS = 15
export ECO_READ_ENABLE_MODE_BIAS  = 8.8
export ECO_READ_ENABLE_HOLD_BIAS  = 5.2
export ECO_SETUP_MARGIN       = 5
export ECO_HOLD_MARGIN        = 10

# Nets are buffered above 290 ps of slew at SS, 30 ps inside the Liberty
# limit, for the extraction of the new wires.
export ECO_MAX_SLEW           = 290

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/sdc_refresh.tcl

# The regfile macros have no layout in the kit, like the fakerams.
export GDS_ALLOW_EMPTY      = fake.*

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

export NUM_CORES           = 8
export SKIP_REPORT_METRICS ?= 0

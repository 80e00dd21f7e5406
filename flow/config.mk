# DESIGN
export DESIGN_NAME     = scu
export DESIGN_NICKNAME = scu
export PLATFORM        = asap7

export SCU_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export SCU_ROOT := $(abspath $(SCU_FLOW)/..)

# The netlist and its SDC are copied in as 1_2_yosys.v and 1_2_yosys.sdc
# by flow/layout.mk, so the flow's own synthesis never runs.
export SDC_FILE ?= $(SCU_ROOT)/constraints/scu_func.sdc

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Outline at 54% utilization of the core by the synthesized cells and the
# macros, as derived in the plan (First floorplan):
#   cells 9,102 um2 + macros 11,204 um2 (8 x 702.2 + 2 x 2,793.0) = 20,306 um2
#   core at 54%                                                   = 37,604 um2
#   die width 16 x 8.64 = 138.24 um, core width 138.24 - 2 x 0.864 = 136.51 um
#   core height 37,604 / 136.51 = 275.5 um, rounded to a die of 129 x 2.16
#   die 138.24 x 278.64 um, core 136.51 x 274.32 um = 37,447 um2 (54.2%)
# The core margin keeps the rows on the site grid (0.054 um) and the
# M4 tracks (0.048 um) at both the south and north macro edges.
export DIE_AREA  = 0 0 138.24 278.64
export CORE_AREA = 0.864 2.16 137.376 276.48

export FOOTPRINT_TCL      = $(SCU_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SCU_FLOW)/scan_swap.tcl

export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export SCU_CHAIN_CHANNEL = 12.0

export PDN_TCL           = $(SCU_FLOW)/pdn.tcl
export POST_PDN_TCL      = $(SCU_FLOW)/floorplan_report.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCU_FLOW)/scan_stitch.tcl
export SCU_CORE_CHAINS = 8

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.64

export POST_RESIZE_TCL       = $(SCU_FLOW)/place.tcl
export POST_DETAIL_PLACE_TCL = $(SCU_FLOW)/place_report.tcl

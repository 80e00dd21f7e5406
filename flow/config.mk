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
# Outline of release 2.0, as derived in the plan (Floorplan), for COLS = 6:
#   cells 7,301 um2 + macros 11,204 um2 = 18,505 um2 at synthesis size
#   die 15 x 8.64 = 129.60 um by 28 x 8.64 = 241.92 um, 31,353 um2
#   core 127.87 x 237.60 um = 30,382 um2, 60.9% at the floorplan
# Release 2.2 keeps the outline; its single queue entry leaves cells of
# 6,954 um2, 59.8% at the floorplan.
# The columns and the accumulators keep their size, so the lower outline
# takes its height from the south band alone (47.6 um of core) and the
# narrower one its width from the gap between the accumulators (16.0 um
# placeable). The requantizer's row queue and result registers leave the
# gap for the lanes' region below it.
# The core margin keeps the rows on the site grid (0.054 um) and the
# M4 tracks (0.048 um) at both the south and north macro edges.
export DIE_AREA  = 0 0 129.6 241.92
export CORE_AREA = 0.864 2.16 128.736 239.76

include $(SCU_FLOW)/common.mk

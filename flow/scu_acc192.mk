# DESIGN
# The derivative of the macro with two SRAMs in each accumulator bank. Its
# RTL top and the flow's design stay scu; the hand-off views are renamed.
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
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Each accumulator bank stands as its 256x64 under its 256x128, both with
# their pins towards the scatter adders, 130 um tall with two halos between.
# The chain channel then lies one slot further south in the columns.
#   die 14 x 8.64 = 120.96 um by 28 x 8.64 = 241.92 um, 29,262 um2
#   core 119.23 x 237.60 um
# The core margins are those of release 2.2.
export SCU_ACCUMULATORS = stacked
export DIE_AREA  = 0 0 120.96 241.92
export CORE_AREA = 0.864 2.16 120.096 239.76

# BUMPS AND STRAPS
# Three pads per rail along a row stand 40.32 um apart, 4.67 pitches of
# release 2.2's straps, and no phase lets all three cover two straps of
# their rail. Two pads along leave the edge columns 30 um from one rail's
# nearest pad, and sign-off read 2.56% on VDD and 2.97% on VSS there.
# The M9 pairs therefore repeat every 8.064 um, a fifth of the pad pitch,
# 15 pairs as in release 2.2, with the spacing that keeps abutted copies'
# straps 2.03 um apart and each edge strap 1.02 um inside the outline.
export SCU_BUMPS_ALONG  = 3
export SCU_BUMPS_ACROSS = 5
export SCU_M9_STRAPS    = 2.0 2.032 8.064 1.152

include $(SCU_FLOW)/common.mk
